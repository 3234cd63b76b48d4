# Hand-off views, one corner a session

source [file dirname [info script]]/setup.tcl
set corner $::env(VIEW_CORNER)
set ::clock_tree_built 1
read_db $build/final/iue.odb
design_settings

# Constraints without the slow driving cell
# A driving cell of the slow library would enter every arc of the fast view.
set source [open $design_root/constraints/iue_func.sdc]
set lines [lsearch -all -inline -not -glob [split [read $source] "\n"] {set_driving_cell *}]
close $source
set copy [open $build/views/iue_views.sdc w]
puts $copy [join $lines "\n"]
close $copy
source $build/views/iue_views.sdc
read_spef -corner $corner $build/final/iue_$corner.spef

# Timing model of this corner
write_timing_model -corner $corner $build/views/iue_$corner.lib
if {$corner eq "ss"} {
    write_abstract_lef $build/views/iue.lef
}
