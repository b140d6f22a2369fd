name,figure,value
carabid,bench_bist_cycles,5668
carabid,bench_cycles,74343
carabid,bench_lane_pixels_per_cycle,2
carabid,bench_pixels_per_cycle,8
carabid,cell_area_um2,224403
carabid,core_area_um2,6.39033e+06
carabid,die_area_um2,6.4745e+06
carabid,excepted_endpoints,2752
carabid,exceptions,10
carabid,hold_slack_ns,0.139599
carabid,max_delays_ns,68.695
carabid,period_ns,8.695
carabid,power_mw,102.901
carabid,setup_slack_ns,0.152801
carabid,synth_cells,7856
carabid,timed_endpoints,21747
carabid,wire_length_um,1.1527e+06
carabid_lane,bench_bist_cycles,5668
carabid_lane,bench_cycles,74343
carabid_lane,bench_lane_pixels_per_cycle,2
carabid_lane,bench_pixels_per_cycle,8
carabid_lane,cell_area_um2,413571
carabid_lane,core_area_um2,1.32731e+06
carabid_lane,die_area_um2,1.36586e+06
carabid_lane,excepted_endpoints,0
carabid_lane,exceptions,2
carabid_lane,hold_slack_ns,0.111152
carabid_lane,period_ns,8.695
carabid_lane,power_mw,22.7995
carabid_lane,setup_slack_ns,0.789239
carabid_lane,synth_cells,15896
carabid_lane,timed_endpoints,35160
carabid_lane,wire_length_um,1.41615e+06
