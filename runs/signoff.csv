name,figure,value
iue,bench_iteration_cycles,910433
iue,bench_lanes,4
iue,cell_area_um2,16803.4
iue,core_area_um2,58126.8
iue,die_area_um2,59202.6
iue,excepted_endpoints,0
iue,exceptions,2
iue,hold_slack_ns,0.006264
iue,iteration_lane_cycles,3.64173e+06
iue,period_ns,0.9375
iue,power_mw,145.671
iue,setup_slack_ns,0.024477
iue,synth_cells,114423
iue,timed_endpoints,62282
iue,wire_length_um,1.43018e+06
