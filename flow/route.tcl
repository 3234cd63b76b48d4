# Routing

source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
load_stage 4_cts

# Global route with congestion report
# A smaller adjustment than the kit default of 0.25 lets the global router see the tracks that detailed routing was seen to fill.
# Over the SRAMs only M5 to M7 are free, and the wires that cross the Hessian row there overflowed M6 at 0.15 while
# the detailed router found the tracks. M6 and M7 carry few wires besides these, so they keep a smaller reserve.
set_global_routing_layer_adjustment M2-M5 0.15
set_global_routing_layer_adjustment M6-M7 0.05
global_route -congestion_iterations 100 -congestion_report_file $build/route_congestion.rpt -verbose

# Repair against global-route parasitics
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 3
detailed_placement

# Route again from scratch with the repaired cells
# The incremental router takes three passes and left overflow where repair had added cells, so detailed routing would have started from an overflowed route.
global_route -congestion_iterations 100 -congestion_report_file $build/route_congestion.rpt -verbose

# Fix antennas
repair_antennas
check_antennas

# Route the wires
detailed_route -output_drc $build/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 0

# Repair hold on extracted wires
time_routed_wires 5_route_first
report_checks -path_delay min -corner ff -group_path_count 5 -format end > $build/route_first_hold.txt
global_route -start_incremental
repair_timing -hold -hold_margin 3
repair_timing -setup -setup_margin 0
detailed_placement
global_route -end_incremental
detailed_route -output_drc $build/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 0

# Save before extraction, then time the final wires
save_stage 5_route
time_routed_wires 5_route
report_checks -path_delay max -corner ss -group_path_count 5 -format end > $build/route_paths.txt
report_checks -path_delay min -corner ff -group_path_count 5 -format end >> $build/route_paths.txt
report_stage route
