# Finishing

source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
load_stage $::env(FINISH_FROM)

# Fill the rows
# Each Vt flavour needs its own fillers, since the placer fills a gap with cells of its neighbours' implant.
set fillers {}
foreach vt {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
global_connect
check_placement

# Write database, DEF and netlist
file mkdir $build/final
write_db $build/final/iue.odb
write_def $build/final/iue.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/final/iue.v

# Extract the parasitics
# The kit has one set of extraction rules, so both corners read the same SPEF.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final/iue_ss.spef
file copy -force $build/final/iue_ss.spef $build/final/iue_ff.spef
foreach corner $corners {
    read_spef -corner $corner $build/final/iue_$corner.spef
}

report_checks -path_delay max -corner ss -group_path_count 5 -format end > $build/final_paths.txt
report_checks -path_delay min -corner ff -group_path_count 5 -format end >> $build/final_paths.txt
report_stage finish
