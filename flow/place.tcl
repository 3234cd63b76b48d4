# Placement

source [file dirname [info script]]/setup.tcl
source $design_root/flow/scan.tcl
source $design_root/flow/spares.tcl
load_stage 2_floorplan
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Scan flops in place of plain ones
scan_replace_flops
global_connect

# First global placement
# The density is the least that the padded cells allow, since the placer raises any lower figure to it.
global_placement -timing_driven -routability_driven -density 0.58 -pad_left 1 -pad_right 1

# Spare groups beside the logic of each unit, held in place through the second pass
place_spare_groups

# Chains by location, then a second pass with the new nets
scan_stitch_chains
global_placement -timing_driven -routability_driven -density uniform -pad_left 1 -pad_right 1 -incremental
release_spare_groups

# Buffer the ports beside their pins
buffer_ports

# Electrical repair and a buffer tree for scan_en
estimate_parasitics -placement
repair_design
report_net -digits 3 [[[ord::get_db_block] findBTerm scan_en] getNet]

# Setup repair before the clock tree
repair_timing -setup -setup_margin 0
detailed_placement
optimize_mirroring
check_placement

estimate_parasitics -placement
report_checks -path_delay max -corner ss -group_path_count 5 -format end > $build/place_paths.txt
report_checks -path_delay max -corner ss -fields {slew cap fanout} > $build/place_worst.txt
save_stage 3_place
report_stage place
