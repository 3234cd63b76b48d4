# Hand-off views, one corner a session

source [file dirname [info script]]/setup.tcl
set corner $::env(VIEW_CORNER)
set views $build/views
set ::clock_tree_built 1
file mkdir $views $build/views_raw
read_db $build/final/iue.odb
design_settings
set block [ord::get_db_block]

# Time the block as the SoC's timer will
# The router's own timing terms that the SoC's timer lacks are switched off by the settings that make passes
# in, so that the models match the flat netlist with its SPEF.
source $::env(VIEW_TIMER_SETTINGS)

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

# Mean clock arrival of each clock at this corner, in ps to one decimal
set arrivals {}
foreach clock {clk lite_clk} {
    dict set arrivals $clock [format %.1f [mean_clock_arrival $clock]]
}

# Put the caveat into the Liberty header
set tag [string toupper $corner]
set caveat [format "Timing model of iue at %s from the routed block with extracted parasitics, functional mode\
    (scan_en at 0). The SRAM macros have typical views only, so every figure on an SRAM path is an estimate. The\
    block's port budgets count from its mean clock arrival, %s ps after the clk pin and %s ps after the\
    lite_clk pin at this corner." $tag [dict get $arrivals clk] [dict get $arrivals lite_clk]]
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

# Write the constraints of both modes at this corner
# The sign-off constraints source the sign-off command's SDC procedures and take each port's clock from the
# register nearest the mean arrival of the session they run in, which at an SoC top would be the SoC's own mean.
# Each copy therefore counts its port delays from this corner's mean arrivals, given as numbers, and sources
# nothing. The copies also leave out the driving cell, because the arrivals were measured without it and a driver
# on the clock pins would add its own delay to every register's clock.
foreach mode {func shift} {
    set handle [open $design_root/constraints/iue_$mode.sdc]
    set text [read $handle]
    close $handle

    # Name the corner in the title and drop the source line and the driving cell
    regsub {^(# [^\n]*)} $text "\\1 at $tag" text
    regsub -all -line {^source .*\n\n?} $text {} text
    regsub {# Drivers and loads\n} $text "# Loads\n" text
    regsub -all -line {^set_driving_cell .*\n} $text {} text

    # Propagate the built tree's clocks unconditionally
    regsub {# Propagate clocks once the tree is built\nif \{[^\n]*\} \{\n\s*(set_propagated_clock [^\n]*)\n\}} \
        $text "# Propagated clocks of the built tree\n\\1" text

    # Replace each measured arrival by its number
    # The SoC's port registers are clocked that late, so an input delay adds the arrival to its budget and an
    # output delay takes it off.
    foreach {line variable clock} [regexp -all -inline -line {^set (\w+) \[at_mean_arrival (\w+)\]$} $text] {
        if {![dict exists $arrivals $clock]} {
            error "views: iue_$mode.sdc measures the arrival of $clock, which has no figure"
        }
        set text [string map [list $line "set ${clock}_arrival [dict get $arrivals $clock]"] $text]
        regsub -all [format {(set_input_delay )\{\*\}\$%s -(max|min) (\S+)} $variable] $text \
            [format {\1-clock %s -\2 [expr {\3 + $%s_arrival}]} $clock $clock] text
        regsub -all [format {(set_output_delay )\{\*\}\$%s -(max|min) (\S+)} $variable] $text \
            [format {\1-clock %s -\2 [expr {\3 - $%s_arrival}]} $clock $clock] text
    }
    regsub {# Port budgets count from the mean clock arrival at the registers} $text \
        "# Mean clock arrival at the registers, ps after the clock pin at $tag\n# The port budgets count from it,\
        so each input delay adds it and each output delay takes it off." text

    # Refuse a copy that still needs the sign-off procedures
    foreach pattern {{^\s*source\s} at_mean_arrival mean_clock_arrival clock_tree_built {\{\*\}} set_driving_cell} {
        if {[regexp -line $pattern $text]} {
            error "views: the $mode constraints at $tag still match '$pattern'"
        }
    }
    set handle [open $views/iue_${mode}_$corner.sdc w]
    puts -nonewline $handle $text
    close $handle
    puts "views: wrote $views/iue_${mode}_$corner.sdc with clk at [dict get $arrivals clk] ps and lite_clk at\
        [dict get $arrivals lite_clk] ps"
}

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
