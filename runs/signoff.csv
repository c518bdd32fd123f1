name,figure,value
berkane,bench_lanes,2
berkane,bench_pixel_cycles,13
berkane,cell_area_um2,1.35758e+06
berkane,core_area_um2,6.46645e+06
berkane,die_area_um2,1.06762e+07
berkane,excepted_endpoints,33912
berkane,exceptions,39
berkane,hold_slack_ns,-0.169281
berkane,lane_cycles_over_first,24
berkane,max_delays_ns,8
berkane,multicycles,3
berkane,period_ns,8.695
berkane,pixel_rate_mpix,8.84682
berkane,power_mw,108.256
berkane,setup_slack_ns,-0.225485
berkane,synth_cells,60101
berkane,timed_endpoints,55461
berkane,wire_length_um,5.63569e+06
