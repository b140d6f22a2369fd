name,figure,value
carabid,bench_bist_cycles,5668
carabid,bench_bist_end_ns,59649.8
carabid,bench_bist_start_ns,14872.8
carabid,bench_cycles,106550
carabid,bench_lane_pixels_per_cycle,2
carabid,bench_pixels_per_cycle,8
carabid,bench_workload_end_ns,580570
carabid,bench_workload_start_ns,9060.19
carabid,cell_area_um2,223661
carabid,core_area_um2,6.93539e+06
carabid,die_area_um2,7.02316e+06
carabid,excepted_endpoints,2784
carabid,exceptions,10
carabid,hold_slack_ns,0.134712
carabid,max_delays_ns,68.695
carabid,period_ns,8.695
carabid,power_mw,155.177
carabid,setup_slack_ns,0.508864
carabid,synth_cells,8216
carabid,timed_endpoints,21631
carabid,wire_length_um,1.05868e+06
carabid_lane,bench_bist_cycles,5668
carabid_lane,bench_bist_end_ns,59649.8
carabid_lane,bench_bist_start_ns,14872.8
carabid_lane,bench_cycles,106550
carabid_lane,bench_lane_pixels_per_cycle,2
carabid_lane,bench_pixels_per_cycle,8
carabid_lane,bench_workload_end_ns,580570
carabid_lane,bench_workload_start_ns,9060.19
carabid_lane,cell_area_um2,430782
carabid_lane,core_area_um2,1.45149e+06
carabid_lane,die_area_um2,1.49233e+06
carabid_lane,excepted_endpoints,0
carabid_lane,exceptions,2
carabid_lane,hold_slack_ns,0.146432
carabid_lane,period_ns,8.695
carabid_lane,power_mw,35.1908
carabid_lane,setup_slack_ns,0.99407
carabid_lane,synth_cells,16566
carabid_lane,timed_endpoints,37236
carabid_lane,wire_length_um,1.41197e+06
