# ECO round on the routed database

source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
load_stage 5_route

# Time the routed wires
time_routed_wires 7_eco_before
report_checks -path_delay max -corner ss -group_path_count 5 -format end > $build/eco_before.txt
report_checks -path_delay min -corner ff -group_path_count 5 -format end >> $build/eco_before.txt

# Repair inside an incremental route
global_route -start_incremental
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 3
detailed_placement
global_route -end_incremental

# Reroute what moved
detailed_route -output_drc $build/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 0

save_stage 7_eco
time_routed_wires 7_eco
report_checks -path_delay max -corner ss -group_path_count 5 -format end > $build/eco_after.txt
report_checks -path_delay min -corner ff -group_path_count 5 -format end >> $build/eco_after.txt
report_stage eco
