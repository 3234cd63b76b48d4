# Hand-off views, one corner a session

source [file dirname [info script]]/setup.tcl
set corner $::env(VIEW_CORNER)
set views $build/views
set ::clock_tree_built 1
file mkdir $views $build/views_raw
read_db $build/final/iue.odb
design_settings
set block [ord::get_db_block]

# Constraints without the slow driving cell
# write_timing_model counts the driving cell into every arc, so the views are written without one and the SoC's own
# drivers are timed at the top.
set source [open $design_root/constraints/iue_func.sdc]
set lines [lsearch -all -inline -not -glob [split [read $source] "\n"] {set_driving_cell *}]
close $source
set copy [open $build/views_raw/iue_views.sdc w]
puts $copy [join $lines "\n"]
close $copy
source $build/views_raw/iue_views.sdc
read_spef -corner $corner $build/final/iue_$corner.spef
puts "views: $corner constraints and parasitics read"

# Write the timing model of this corner
write_timing_model -corner $corner -library_name iue_$corner $build/views_raw/iue_$corner.lib

# Put the caveat into the Liberty header
set tag [string toupper $corner]
set caveat [format "Timing model of iue at %s from the routed block with extracted parasitics, functional mode\
    (scan_en at 0). The SRAM macros have typical views only, so every figure on an SRAM path is an estimate. The\
    block's port budgets count from its mean clock arrival, %.1f ps after the clk pin and %.1f ps after the\
    lite_clk pin at this corner." $tag [mean_clock_arrival clk] [mean_clock_arrival lite_clk]]
set handle [open $build/views_raw/iue_$corner.lib]
set text [read $handle]
close $handle
if {![regsub {comment : "";} $text "comment : \"$caveat\";" text]} {
    error "views: the timing model has no comment attribute"
}
set handle [open $views/iue_$corner.lib w]
puts $handle "/*\n * $caveat\n */"
puts -nonewline $handle $text
close $handle
puts "views: wrote $views/iue_$corner.lib"

# Write the abstract in the slow session only
if {$corner ne "ss"} {
    exit 0
}

# Write the abstract with every occupied layer closed
write_abstract_lef -bloat_occupied_layers $build/views_raw/iue_closed.lef
set handle [open $build/views_raw/iue_closed.lef]
set text [read $handle]
close $handle
set obs_start [string first "\n  OBS\n" $text]
set obs_end [string first "\n  END\n" $text $obs_start]
if {$obs_start < 0 || $obs_end < 0} {
    error "views: the abstract has no OBS section"
}
set layers [regexp -all -inline {LAYER (\S+) ;} [string range $text $obs_start $obs_end]]
set layers [lmap {match name} $layers { set name }]

# Find the keep-out and the layers that it opens
# The floorplan left a placement blockage over the keep-out and routing obstructions on M1 to M4. Those layers,
# and the implant layers under them, are opened there so the SoC can place and route its monitor.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set blockages [$block getBlockages]
if {[llength $blockages] != 1} {
    error "views: expected one placement blockage for the keep-out, found [llength $blockages]"
}
set box [[lindex $blockages 0] getBBox]
set keepout [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]
set open_layers {}
foreach obstruction [$block getObstructions] {
    set layer [[$obstruction getBBox] getTechLayer]
    lappend open_layers [$layer getName]
}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "IMPLANT"} {
        lappend open_layers [$layer getName]
    }
}
puts [format "views: keep-out %.3f %.3f %.3f %.3f open on %s" {*}$keepout [join [lsort -unique $open_layers] " "]]

# Cover the block, less the keep-out on the opened layers
set die [$block getDieArea]
lassign [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$value / double($dbu)} }] x1 y1 x2 y2
lassign $keepout kx1 ky1 kx2 ky2
set around [list \
    [list $x1 $y1 $x2 $ky1] [list $x1 $ky2 $x2 $y2] \
    [list $x1 $ky1 $kx1 $ky2] [list $kx2 $ky1 $x2 $ky2]]
set obs "\n  OBS\n"
foreach layer $layers {
    append obs "    LAYER $layer ;\n"
    set rects [list [list $x1 $y1 $x2 $y2]]
    if {$layer in $open_layers} {
        set rects {}
        foreach rect $around {
            lassign $rect ax1 ay1 ax2 ay2
            if {$ax2 > $ax1 && $ay2 > $ay1} {
                lappend rects $rect
            }
        }
    }
    foreach rect $rects {
        append obs [format "     RECT  %.3f %.3f %.3f %.3f ;\n" {*}$rect]
    }
}
append obs "  END"
set handle [open $views/iue.lef w]
puts -nonewline $handle [string range $text 0 [expr {$obs_start - 1}]]$obs[string range $text [expr {$obs_end + 6}] end]
close $handle
puts "views: wrote $views/iue.lef"
