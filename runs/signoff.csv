name,figure,value
iue,bench_iteration_cycles,449627
iue,bench_lanes,4
iue,cell_area_um2,18157.7
iue,core_area_um2,58126.8
iue,die_area_um2,59202.6
iue,excepted_endpoints,0
iue,exceptions,2
iue,hold_slack_ns,0.007718
iue,iteration_lane_cycles,1.79851e+06
iue,period_ns,0.9375
iue,power_mw,148.321
iue,setup_slack_ns,0.026164
iue,synth_cells,107094
iue,timed_endpoints,75806
iue,wire_length_um,1.53351e+06
