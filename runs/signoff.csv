name,figure,value
orford_rdo,bench_busy_end_ns,39164
orford_rdo,bench_busy_start_ns,20432
orford_rdo,bench_cycles,20608
orford_rdo,bench_idle_end_ns,42982
orford_rdo,bench_idle_start_ns,39346
orford_rdo,bench_samples_per_kcycle,7845
orford_rdo,cell_area_um2,6271.63
orford_rdo,core_area_um2,75513
orford_rdo,die_area_um2,75513
orford_rdo,excepted_endpoints,32
orford_rdo,exceptions,9
orford_rdo,hold_slack_ns,0.003707
orford_rdo,max_delays_ns,15.909
orford_rdo,period_ns,0.909
orford_rdo,power_mw,201.414
orford_rdo,setup_slack_ns,0.038075
orford_rdo,synth_cells,24345
orford_rdo,timed_endpoints,40352
orford_rdo,wire_length_um,312658
orford_rdo_g1250,bench_busy_end_ns,36918
orford_rdo_g1250,bench_busy_start_ns,20432
orford_rdo_g1250,bench_cycles,20608
orford_rdo_g1250,bench_idle_end_ns,40278
orford_rdo_g1250,bench_idle_start_ns,37078
orford_rdo_g1250,bench_samples_per_kcycle,7845
orford_rdo_g1250,cell_area_um2,5994.92
orford_rdo_g1250,core_area_um2,75513
orford_rdo_g1250,die_area_um2,75513
orford_rdo_g1250,excepted_endpoints,32
orford_rdo_g1250,exceptions,9
orford_rdo_g1250,hold_slack_ns,0.003897
orford_rdo_g1250,max_delays_ns,15.8
orford_rdo_g1250,period_ns,0.8
orford_rdo_g1250,power_mw,222.669
orford_rdo_g1250,setup_slack_ns,0.020009
orford_rdo_g1250,synth_cells,24456
orford_rdo_g1250,timed_endpoints,40352
orford_rdo_g1250,wire_length_um,316377
rdo_lane,bench_busy_end_ns,23290
rdo_lane,bench_busy_start_ns,19599
rdo_lane,bench_idle_end_ns,23627
rdo_lane,bench_idle_start_ns,23327
rdo_lane,cell_area_um2,4032.22
rdo_lane,core_area_um2,10161.7
rdo_lane,die_area_um2,10161.7
rdo_lane,excepted_endpoints,304
rdo_lane,exceptions,5
rdo_lane,hold_slack_ns,0.005745
rdo_lane,max_delays_ns,10.909
rdo_lane,period_ns,0.909
rdo_lane,power_mw,40.4651
rdo_lane,setup_slack_ns,0.018067
rdo_lane,synth_cells,22621
rdo_lane,timed_endpoints,22920
rdo_lane,wire_length_um,125530
rdo_lane_g1250,bench_busy_end_ns,22847
rdo_lane_g1250,bench_busy_start_ns,19598
rdo_lane_g1250,bench_idle_end_ns,23143
rdo_lane_g1250,bench_idle_start_ns,22879
rdo_lane_g1250,cell_area_um2,4106.15
rdo_lane_g1250,core_area_um2,10161.7
rdo_lane_g1250,die_area_um2,10161.7
rdo_lane_g1250,excepted_endpoints,304
rdo_lane_g1250,exceptions,5
rdo_lane_g1250,hold_slack_ns,0.007845
rdo_lane_g1250,max_delays_ns,10.8
rdo_lane_g1250,period_ns,0.8
rdo_lane_g1250,power_mw,45.1117
rdo_lane_g1250,setup_slack_ns,0.028086
rdo_lane_g1250,synth_cells,23117
rdo_lane_g1250,timed_endpoints,22920
rdo_lane_g1250,wire_length_um,129879
