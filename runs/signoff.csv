name,figure,value
orford_rdo,bench_busy_end_ns,39164
orford_rdo,bench_busy_start_ns,20432
orford_rdo,bench_cycles,20608
orford_rdo,bench_idle_end_ns,42982
orford_rdo,bench_idle_start_ns,39346
orford_rdo,bench_samples_per_kcycle,7845
orford_rdo,cell_area_um2,6457.79
orford_rdo,core_area_um2,73476.8
orford_rdo,die_area_um2,73476.8
orford_rdo,excepted_endpoints,32
orford_rdo,exceptions,9
orford_rdo,hold_slack_ns,0.0029
orford_rdo,max_delays_ns,15.909
orford_rdo,period_ns,0.909
orford_rdo,power_mw,135.692
orford_rdo,setup_slack_ns,0.028218
orford_rdo,synth_cells,24689
orford_rdo,timed_endpoints,41312
orford_rdo,wire_length_um,320265
orford_rdo_g1250,bench_busy_end_ns,36918
orford_rdo_g1250,bench_busy_start_ns,20432
orford_rdo_g1250,bench_cycles,20608
orford_rdo_g1250,bench_idle_end_ns,40278
orford_rdo_g1250,bench_idle_start_ns,37078
orford_rdo_g1250,bench_samples_per_kcycle,7845
orford_rdo_g1250,cell_area_um2,6481.42
orford_rdo_g1250,core_area_um2,73476.8
orford_rdo_g1250,die_area_um2,73476.8
orford_rdo_g1250,excepted_endpoints,32
orford_rdo_g1250,exceptions,9
orford_rdo_g1250,hold_slack_ns,0.004508
orford_rdo_g1250,max_delays_ns,15.8
orford_rdo_g1250,period_ns,0.8
orford_rdo_g1250,power_mw,148.967
orford_rdo_g1250,setup_slack_ns,0.021316
orford_rdo_g1250,synth_cells,24873
orford_rdo_g1250,timed_endpoints,41312
orford_rdo_g1250,wire_length_um,340969
rdo_lane,bench_busy_end_ns,23290
rdo_lane,bench_busy_start_ns,19599
rdo_lane,bench_idle_end_ns,23627
rdo_lane,bench_idle_start_ns,23327
rdo_lane,cell_area_um2,3923.41
rdo_lane,core_area_um2,9856.08
rdo_lane,die_area_um2,9856.08
rdo_lane,excepted_endpoints,304
rdo_lane,exceptions,5
rdo_lane,hold_slack_ns,0.008076
rdo_lane,max_delays_ns,10.909
rdo_lane,period_ns,0.909
rdo_lane,power_mw,26.0471
rdo_lane,setup_slack_ns,0.01693
rdo_lane,synth_cells,21194
rdo_lane,timed_endpoints,22956
rdo_lane,wire_length_um,122946
rdo_lane_g1250,bench_busy_end_ns,22847
rdo_lane_g1250,bench_busy_start_ns,19598
rdo_lane_g1250,bench_idle_end_ns,23143
rdo_lane_g1250,bench_idle_start_ns,22879
rdo_lane_g1250,cell_area_um2,4014.25
rdo_lane_g1250,core_area_um2,9856.08
rdo_lane_g1250,die_area_um2,9856.08
rdo_lane_g1250,excepted_endpoints,304
rdo_lane_g1250,exceptions,5
rdo_lane_g1250,hold_slack_ns,0.006358
rdo_lane_g1250,max_delays_ns,10.8
rdo_lane_g1250,period_ns,0.8
rdo_lane_g1250,power_mw,28.8635
rdo_lane_g1250,setup_slack_ns,0.019124
rdo_lane_g1250,synth_cells,21867
rdo_lane_g1250,timed_endpoints,22956
rdo_lane_g1250,wire_length_um,123665
