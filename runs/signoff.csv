name,figure,value
orford_rdo,bench_busy_end_ns,39164
orford_rdo,bench_busy_start_ns,20432
orford_rdo,bench_cycles,20608
orford_rdo,bench_idle_end_ns,42982
orford_rdo,bench_idle_start_ns,39346
orford_rdo,bench_samples_per_kcycle,7845
orford_rdo,cell_area_um2,6394.73
orford_rdo,core_area_um2,75513
orford_rdo,die_area_um2,75513
orford_rdo,excepted_endpoints,28
orford_rdo,exceptions,9
orford_rdo,hold_slack_ns,0.007937
orford_rdo,max_delays_ns,15.909
orford_rdo,period_ns,0.909
orford_rdo,power_mw,99.9878
orford_rdo,setup_slack_ns,0.04622
orford_rdo,synth_cells,24416
orford_rdo,timed_endpoints,40324
orford_rdo,wire_length_um,302145
rdo_lane,bench_idle_end_ns,23627
rdo_lane,bench_idle_start_ns,23327
rdo_lane,cell_area_um2,4023.76
rdo_lane,core_area_um2,10161.7
rdo_lane,die_area_um2,10161.7
rdo_lane,excepted_endpoints,304
rdo_lane,exceptions,5
rdo_lane,hold_slack_ns,0.009033
rdo_lane,max_delays_ns,10.909
rdo_lane,period_ns,0.909
rdo_lane,power_mw,15.0571
rdo_lane,setup_slack_ns,0.018072
rdo_lane,synth_cells,22621
rdo_lane,timed_endpoints,22920
rdo_lane,wire_length_um,126739
