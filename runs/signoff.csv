name,figure,value
carabid,bench_bist_cycles,5668
carabid,bench_bist_end_ns,59649.8
carabid,bench_bist_start_ns,14872.8
carabid,bench_cycles,106550
carabid,bench_lane_pixels_per_cycle,2
carabid,bench_pixels_per_cycle,8
carabid,bench_workload_end_ns,580570
carabid,bench_workload_start_ns,9060.19
carabid,cell_area_um2,240348
carabid,core_area_um2,7.05633e+06
carabid,die_area_um2,7.14486e+06
carabid,excepted_endpoints,3156
carabid,exceptions,8
carabid,hold_slack_ns,0.140661
carabid,max_delays_ns,28.695
carabid,period_ns,8.695
carabid,power_mw,156.865
carabid,setup_slack_ns,0.439567
carabid,synth_cells,8810
carabid,timed_endpoints,27148
carabid,wire_length_um,1.1172e+06
carabid_lane,bench_bist_cycles,5668
carabid_lane,bench_bist_end_ns,59649.8
carabid_lane,bench_bist_start_ns,14872.8
carabid_lane,bench_cycles,106550
carabid_lane,bench_lane_pixels_per_cycle,2
carabid_lane,bench_pixels_per_cycle,8
carabid_lane,bench_workload_end_ns,580570
carabid_lane,bench_workload_start_ns,9060.19
carabid_lane,cell_area_um2,438865
carabid_lane,core_area_um2,1.47924e+06
carabid_lane,die_area_um2,1.5183e+06
carabid_lane,excepted_endpoints,0
carabid_lane,exceptions,2
carabid_lane,hold_slack_ns,0.132974
carabid_lane,period_ns,8.695
carabid_lane,power_mw,35.4364
carabid_lane,setup_slack_ns,0.778329
carabid_lane,synth_cells,16864
carabid_lane,timed_endpoints,46234
carabid_lane,wire_length_um,1.41283e+06
