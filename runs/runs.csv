run,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow_edges,drc,cell_area_um2
first_synthesis,synth,2,,,,,17550.7
first_layout,floorplan,-40.4,-56.1,-16.0,,,17550.7
first_layout,place,-4.9,-19.8,-9.1,,,20629.8
first_layout,cts,4.1,0.0,5.1,,,21409.9
first_layout,route,39.0,0.0,8.9,4075,0,21514.5
route_adjustment,route,10.2,0.0,7.7,185,0,21757.4
route_hold_round,route,4.6,0.0,6.2,185,0,21793.5
route_hold_round,finish,54.5,0.0,-23.8,,,21793.5
lanes4_first,floorplan,-9.7,-22.2,-16.0,,,11638.1
lanes4_first,place,11.2,0.0,-10.5,,,13637.8
lanes4_first,cts,27.8,0.0,5.9,,,14535.8
lanes4_first,route,29.1,0.0,6.8,77,0,14685.0
lanes4_south_pair,floorplan,13.0,0.0,-16.0,,,11642.0
lanes4_south_pair,place,7.9,0.0,-10.5,,,13547.2
lanes4_south_pair,cts,24.8,0.0,5.4,,,14384.4
lanes4_south_pair,route,31.0,0.0,5.7,3,0,14517.5
lanes4_south_pair,eco,31.0,0.0,5.7,,0,14518.0
lanes4_south_pair,finish,30.8,0.0,5.7,,,14518.0
lanes4_full_reroute,route,29.1,0.0,5.8,16,0,14517.5
lanes4_full_reroute,finish,28.9,0.0,5.8,,,14518.5
lanes4_halo,floorplan,-12.6,-22.3,-16.0,,,11696.7
lanes4_halo,place,12.2,0.0,-9.4,,,13651.7
lanes4_halo,cts,7.4,0.0,5.1,,,14582.6
lanes4_halo,route,32.0,0.0,6.2,55,0,14753.8
lanes4_macro_branch,floorplan,6.2,0.0,-16.0,,,11954.0
lanes4_macro_branch,place,13.3,0.0,-10.4,,,13954.1
lanes4_macro_branch,cts,14.4,0.0,5.0,,,14666.0
lanes4_macro_branch,route,19.1,0.0,6.9,86,0,14781.9
lanes4_macro_branch,finish,19.1,0.0,6.9,,,14782.7
flow_ci,floorplan,8.4,0.0,-16.0,,,11956.5
flow_ci,place,17.7,0.0,-8.9,,,13970.6
flow_ci,cts,8.5,0.0,5.1,,,14668.6
flow_ci,route,14.5,0.0,5.8,86,0,14753.1
flow_ci,finish,14.3,0.0,5.8,,,14753.7
signoff_first,floorplan,13.9,0.0,-16.0,,,12008.3
signoff_first,place,-7.1,-23.2,-11.5,,,13994.2
signoff_first,cts,12.7,0.0,5.3,,,14816.4
signoff_first,route,13.4,0.0,5.7,27,0,14901.4
signoff_first,eco,13.4,0.0,5.7,,0,14902.3
signoff_first,finish,13.3,0.0,5.7,,,14902.3
flow_final,finish,20.7,0.0,6.3,65,0,14944.4
signoff_second,floorplan,-20.8,-35.0,-16.0,,,14261.7
signoff_second,place,6.3,0.0,-5.6,,,16435.3
signoff_second,cts,27.8,0.0,5.2,,,17139.0
signoff_second,route,15.4,0.0,7.2,143,0,17216.8
signoff_second,eco,15.4,0.0,7.2,,0,17217.4
signoff_second,finish,15.0,0.0,7.2,,,17217.4
signoff_third,cts,12.7,0.0,5.2,,,17132.7
signoff_third,route,13.9,0.0,6.9,141,0,17206.1
signoff_third,eco,13.9,0.0,8.1,,0,17206.8
signoff_third,finish,13.7,0.0,8.1,,,17206.8
congestion_pairs,route,20.6,0.0,6.9,8,,17187.7
congestion_final,route,14.1,0.0,7.5,2,0,16841.4
congestion_final,eco,14.1,0.0,7.5,,0,16842.6
congestion_final,finish,13.6,0.0,7.5,,,16842.6
signoff_final,route,15.5,0.0,7.9,0,0,16803.1
signoff_final,eco,15.5,0.0,7.9,,0,16803.4
signoff_final,finish,15.3,0.0,7.9,,,16803.4
engine2_first_layout,place,14.2,0.0,-5.9,,,17057.2
engine2_first_layout,route,16.3,0.0,6.9,42,0,18157.5
engine2_first_layout,finish,16.1,0.0,6.9,,,18157.7
engine2_first_signoff,finish,16.1,0.0,6.9,42,0,18157.7
engine2_signoff,finish,16.1,0.0,6.9,42,0,18157.7
engine2_release,finish,16.1,0.0,6.9,42,0,18157.7
spare_first,finish,18.0,0.0,5.6,33,0,18033.5
spare_fence,route,,,,540,,
spare_base,place,15.4,0.0,-5.5,,,17151.4
spare_base,cts,7.3,0.0,5.1,,,17933.4
spare_base,route,16.1,0.0,5.0,2,0,18015.6
spare_base,finish,15.4,0.0,10.0,2,0,18049.8
spare_base_signoff,timing_layout,22.1,0.0,9.8,2,0,18049.8
eco1_layout,finish,15.4,0.0,10.0,2,0,18049.8
eco1_fix_timing,timing,22.1,0.0,9.8,2,0,18049.8
eco1_signoff,signoff_whole,22.1,0.0,9.8,2,0,18049.8
eco1_fix,frozen_equiv,,,,,,
eco1_fix_decks,routing_macros_lvs_drc,,,,,0,
eco1_fix_frozen,frozen,,,,,,
eco1_fix_gatesim,gatesim,,,,,,
eco1_views,views_handoff,,,,,,
release22_layout,floorplan,-55.8,-621.6,-16.0,,,14697.4
release22_layout,place,9.8,0.0,-5.8,,,17125.3
release22_layout,cts,17.0,0.0,5.0,,,17986.9
release22_layout,route,14.1,0.0,7.2,8,0,18156.2
release22_layout,finish,13.7,0.0,10.2,8,0,18194.3
release22_views,views_handoff,,,,,,
release22_views_timing,views_read,,,,,,
release22_signoff_first,stopped_locked_bench,,,,,,
release22_function,function_checks,,,,,,
release22_signoff,signoff_whole,23.9,0.0,9.8,8,,18194.3
release23_layout,floorplan,-61.9,-207.8,-16.0,,,14740.6
release23_layout,place,14.5,0.0,-5.6,,,17185.1
release23_layout,cts,23.6,0.0,5.4,,,17967.7
release23_layout,route,12.9,0.0,7.8,32,0,18089.2
release23_layout,finish,12.8,0.0,10.1,32,0,18120.7
release23_views,views_handoff,,,,,,
release23_signoff_first,stopped_no_lock,,,,,,
release23_signoff,signoff_whole,21.9,0.0,8.1,32,,18120.7
release23_locked_bench,lock_design_bench,,,,,,
release23_skew,cross_domain_slack,,,,,,
