name,figure,value
iue,bench_iteration_cycles,449153
iue,bench_lanes,4
iue,cell_area_um2,18120.7
iue,core_area_um2,58126.8
iue,die_area_um2,59202.6
iue,excepted_endpoints,0
iue,exceptions,2
iue,hold_slack_ns,0.008056
iue,iteration_lane_cycles,1.79661e+06
iue,period_ns,0.9375
iue,power_mw,149.258
iue,setup_slack_ns,0.02186
iue,synth_cells,107787
iue,timed_endpoints,76150
iue,wire_length_um,1.6169e+06
