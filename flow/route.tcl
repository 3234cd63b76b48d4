# Routing

source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
load_stage 4_cts

# Global route with congestion report
# A smaller adjustment than the kit default of 0.25 lets the global router see the tracks that detailed routing was seen to fill.
set_global_routing_layer_adjustment M2-M7 0.15
global_route -congestion_iterations 100 -congestion_report_file $build/route_congestion.rpt -verbose

# Repair against global-route parasitics
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 3
detailed_placement
global_route -start_incremental
global_route -end_incremental

# Antennas
repair_antennas
check_antennas

# Detailed route
detailed_route -output_drc $build/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 0

# Hold repair on extracted wires
# Extraction shows hold misses of up to 24 ps at the macro data pins that the global-route estimate did not, so one repair round follows.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
global_route -start_incremental
repair_timing -hold -hold_margin 3
repair_timing -setup -setup_margin 0
detailed_placement
global_route -end_incremental
detailed_route -output_drc $build/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 0
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

save_stage 5_route
report_stage route
