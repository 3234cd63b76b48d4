name,figure,value
iue,bench_iteration_cycles,451067
iue,bench_lanes,4
iue,cell_area_um2,18194.3
iue,core_area_um2,58126.8
iue,die_area_um2,59202.6
iue,excepted_endpoints,0
iue,exceptions,2
iue,hold_slack_ns,0.009846
iue,iteration_lane_cycles,1.80427e+06
iue,period_ns,0.9375
iue,power_mw,148.75
iue,setup_slack_ns,0.02387
iue,synth_cells,107496
iue,timed_endpoints,76150
iue,wire_length_um,1.52817e+06
