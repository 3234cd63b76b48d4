run,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow_edges,drc,cell_area_um2
first_synthesis,synth,2,,,,,17550.7
first_layout,floorplan,-40.4,-56.1,-16.0,,,17550.7
first_layout,place,-4.9,-19.8,-9.1,,,20629.8
first_layout,cts,4.1,0.0,5.1,,,21409.9
first_layout,route,39.0,0.0,8.9,4075,0,21514.5
route_adjustment,route,10.2,0.0,7.7,185,0,21757.4
route_hold_round,route,4.6,0.0,6.2,185,0,21793.5
route_hold_round,finish,54.5,0.0,-23.8,,,21793.5
