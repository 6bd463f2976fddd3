name,figure,value
orford_rdo,bench_busy_end_ns,39164
orford_rdo,bench_busy_start_ns,20432
orford_rdo,bench_cycles,20608
orford_rdo,bench_idle_end_ns,42982
orford_rdo,bench_idle_start_ns,39346
orford_rdo,bench_samples_per_kcycle,7845
orford_rdo,cell_area_um2,6173.64
orford_rdo,core_area_um2,75513
orford_rdo,die_area_um2,75513
orford_rdo,excepted_endpoints,32
orford_rdo,exceptions,9
orford_rdo,hold_slack_ns,0.003399
orford_rdo,max_delays_ns,15.909
orford_rdo,period_ns,0.909
orford_rdo,power_mw,135.623
orford_rdo,setup_slack_ns,0.046276
orford_rdo,synth_cells,24373
orford_rdo,timed_endpoints,40360
orford_rdo,wire_length_um,291920
orford_rdo_g1250,bench_busy_end_ns,36918
orford_rdo_g1250,bench_busy_start_ns,20432
orford_rdo_g1250,bench_cycles,20608
orford_rdo_g1250,bench_idle_end_ns,40278
orford_rdo_g1250,bench_idle_start_ns,37078
orford_rdo_g1250,bench_samples_per_kcycle,7845
orford_rdo_g1250,cell_area_um2,6295.63
orford_rdo_g1250,core_area_um2,75513
orford_rdo_g1250,die_area_um2,75513
orford_rdo_g1250,excepted_endpoints,32
orford_rdo_g1250,exceptions,9
orford_rdo_g1250,hold_slack_ns,0.002798
orford_rdo_g1250,max_delays_ns,15.8
orford_rdo_g1250,period_ns,0.8
orford_rdo_g1250,power_mw,147.416
orford_rdo_g1250,setup_slack_ns,0.021934
orford_rdo_g1250,synth_cells,24473
orford_rdo_g1250,timed_endpoints,40360
orford_rdo_g1250,wire_length_um,306846
rdo_lane,bench_busy_end_ns,23290
rdo_lane,bench_busy_start_ns,19599
rdo_lane,bench_idle_end_ns,23627
rdo_lane,bench_idle_start_ns,23327
rdo_lane,cell_area_um2,3925.21
rdo_lane,core_area_um2,10161.7
rdo_lane,die_area_um2,10161.7
rdo_lane,excepted_endpoints,304
rdo_lane,exceptions,5
rdo_lane,hold_slack_ns,0.007699
rdo_lane,max_delays_ns,10.909
rdo_lane,period_ns,0.909
rdo_lane,power_mw,26.1492
rdo_lane,setup_slack_ns,0.030219
rdo_lane,synth_cells,21194
rdo_lane,timed_endpoints,22956
rdo_lane,wire_length_um,123104
rdo_lane_g1250,bench_busy_end_ns,22847
rdo_lane_g1250,bench_busy_start_ns,19598
rdo_lane_g1250,bench_idle_end_ns,23143
rdo_lane_g1250,bench_idle_start_ns,22879
rdo_lane_g1250,cell_area_um2,3996.04
rdo_lane_g1250,core_area_um2,10161.7
rdo_lane_g1250,die_area_um2,10161.7
rdo_lane_g1250,excepted_endpoints,304
rdo_lane_g1250,exceptions,5
rdo_lane_g1250,hold_slack_ns,0.008041
rdo_lane_g1250,max_delays_ns,10.8
rdo_lane_g1250,period_ns,0.8
rdo_lane_g1250,power_mw,28.4911
rdo_lane_g1250,setup_slack_ns,0.022251
rdo_lane_g1250,synth_cells,21867
rdo_lane_g1250,timed_endpoints,22956
rdo_lane_g1250,wire_length_um,122148
