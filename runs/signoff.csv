name,figure,value
berkane,bench_lanes,2
berkane,bench_pixel_cycles,13
berkane,cell_area_um2,1.3592e+06
berkane,core_area_um2,6.46645e+06
berkane,die_area_um2,1.06762e+07
berkane,excepted_endpoints,33911
berkane,exceptions,39
berkane,hold_slack_ns,-0.044123
berkane,lane_cycles_over_first,24
berkane,max_delays_ns,8
berkane,multicycles,3
berkane,period_ns,8.695
berkane,pixel_rate_mpix,8.84682
berkane,power_mw,108.424
berkane,setup_slack_ns,-0.706923
berkane,synth_cells,60101
berkane,timed_endpoints,55460
berkane,wire_length_um,5.6318e+06
