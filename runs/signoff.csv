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
berkane3,bench_lanes,3
berkane3,bench_pixel_cycles,9
berkane3,cell_area_um2,1.4766e+06
berkane3,core_area_um2,6.65696e+06
berkane3,die_area_um2,1.09261e+07
berkane3,excepted_endpoints,35309
berkane3,exceptions,39
berkane3,hold_slack_ns,-0.188897
berkane3,lane_cycles_over_first,24
berkane3,max_delays_ns,8
berkane3,multicycles,3
berkane3,period_ns,8.695
berkane3,pixel_rate_mpix,12.7787
berkane3,power_mw,132.352
berkane3,setup_slack_ns,-0.234975
berkane3,synth_cells,66121
berkane3,timed_endpoints,58222
berkane3,wire_length_um,6.24911e+06
berkane3_eco,bench_lanes,3
berkane3_eco,bench_pixel_cycles,9
berkane3_eco,cell_area_um2,1.4766e+06
berkane3_eco,core_area_um2,6.65696e+06
berkane3_eco,die_area_um2,1.09261e+07
berkane3_eco,excepted_endpoints,35309
berkane3_eco,exceptions,39
berkane3_eco,hold_slack_ns,-0.188897
berkane3_eco,lane_cycles_over_first,24
berkane3_eco,max_delays_ns,8
berkane3_eco,multicycles,3
berkane3_eco,period_ns,8.695
berkane3_eco,pixel_rate_mpix,12.7787
berkane3_eco,power_mw,132.354
berkane3_eco,setup_slack_ns,-0.234975
berkane3_eco,synth_cells,65748
berkane3_eco,timed_endpoints,58222
berkane3_eco,wire_length_um,6.25372e+06
berkane3_lp,bench_lanes,3
berkane3_lp,bench_pixel_cycles,9
berkane3_lp,cell_area_um2,1.44453e+06
berkane3_lp,core_area_um2,6.65696e+06
berkane3_lp,die_area_um2,1.09261e+07
berkane3_lp,excepted_endpoints,34582
berkane3_lp,exceptions,39
berkane3_lp,hold_slack_ns,-0.187162
berkane3_lp,lane_cycles_over_first,24
berkane3_lp,max_delays_ns,8
berkane3_lp,multicycles,3
berkane3_lp,period_ns,8.695
berkane3_lp,pixel_rate_mpix,12.7787
berkane3_lp,power_mw,114.465
berkane3_lp,setup_slack_ns,-0.23671
berkane3_lp,synth_cells,65059
berkane3_lp,timed_endpoints,58345
berkane3_lp,wire_length_um,6.24427e+06
berkane_eco,bench_lanes,2
berkane_eco,bench_pixel_cycles,13
berkane_eco,cell_area_um2,1.35787e+06
berkane_eco,core_area_um2,6.46645e+06
berkane_eco,die_area_um2,1.06762e+07
berkane_eco,excepted_endpoints,33928
berkane_eco,exceptions,39
berkane_eco,hold_slack_ns,-0.169281
berkane_eco,lane_cycles_over_first,24
berkane_eco,max_delays_ns,8
berkane_eco,multicycles,3
berkane_eco,period_ns,8.695
berkane_eco,pixel_rate_mpix,8.84682
berkane_eco,power_mw,108.257
berkane_eco,setup_slack_ns,-0.225485
berkane_eco,synth_cells,60309
berkane_eco,timed_endpoints,55477
berkane_eco,wire_length_um,5.63704e+06
