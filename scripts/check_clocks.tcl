# Clock skew and insertion delay check

source [file dirname [info script]]/check_design.tcl
set name check_clocks
set root [file normalize [file dirname [info script]]/..]

# Offset allowed between the mean insertion delays of lite_clk and clk
# Sign-off allows 5% of the period or 30 ps at the ports on ASAP7. The AXI4-Lite ports and every path between the
# two domains are timed from the mean arrivals, so the offset is held to 30 ps, which is also below 5% of the clk
# period (46.9 ps).
set offset_limit 30.0
if {[info exists ::env(CHECK_CLOCK_OFFSET)]} {
    set offset_limit $::env(CHECK_CLOCK_OFFSET)
}

# One corner a session
# With two corners loaded, the generated clock's latency would mix them, so each corner is read on its own.
set corner ss
if {[info exists ::env(CHECK_CORNER)]} {
    set corner [string tolower $::env(CHECK_CORNER)]
}
if {$corner ni {ss ff}} {
    check_error $name "unknown corner $corner"
}
set spef ""
foreach variable [list CHECK_SPEF_[string toupper $corner] CHECK_SPEF] {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        set spef $::env($variable)
        break
    }
}

# Read the layout with its tree
set def [check_input $name CHECK_DEF]
set sdc [check_input $name CHECK_SDC $root/constraints/iue_func.sdc]
read_views $corner
read_layout $name $def
if {![clock_tree_built]} {
    check_error $name "$def has no clock tree"
}
read_check_constraints $name $sdc 1
set wires [read_wires $name $spef]
puts "$name: corner [string toupper $corner], wires $wires"

# Measure the arrival at every register clock pin
# A sink's insertion delay is the mean of its early and late arrival of the rising edge. The SRAM clock pins hang on
# the register tree but are listed apart, and the means count flip-flops only.
proc clock_row {label pins} {
    set arrivals {}
    set earliest {}
    set latest {}
    foreach pin $pins {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
            check_error $::name "$label reaches [get_full_name $pin] with no arrival"
        }
        set arrival [expr {($early + $late) / 2.0}]
        lappend arrivals $arrival
        if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
            set earliest [list $arrival [get_full_name $pin]]
        }
        if {$latest eq "" || $arrival > [lindex $latest 0]} {
            set latest [list $arrival [get_full_name $pin]]
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    return [list $label [llength $pins] [lindex $earliest 0] $mean [lindex $latest 0] \
        [expr {[lindex $latest 0] - [lindex $earliest 0]}] [lindex $earliest 1] [lindex $latest 1]]
}

set rows {}
set means {}
foreach clock_name {clk lite_clk} {
    set clock [get_clocks -quiet $clock_name]
    if {$clock eq ""} {
        check_error $name "the constraints define no clock $clock_name"
    }
    set flops {}
    set macros {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
        if {[$master isBlock]} {
            lappend macros $pin
        } else {
            lappend flops $pin
        }
    }
    if {[llength $flops] == 0} {
        check_error $name "$clock_name has no register sinks"
    }
    set row [clock_row $clock_name $flops]
    lappend rows $row
    dict set means $clock_name [lindex $row 3]
    if {[llength $macros] > 0} {
        lappend rows [clock_row "$clock_name SRAM" $macros]
    }
}

# Report each clock
puts [format "%-13s %-6s %6s %9s %9s %9s %9s" clock corner sinks min_ps mean_ps max_ps skew_ps]
foreach row $rows {
    lassign $row label sinks minimum mean maximum skew early_pin late_pin
    puts [format "%-13s %-6s %6d %9.1f %9.1f %9.1f %9.1f" $label [string toupper $corner] $sinks $minimum $mean $maximum $skew]
}
foreach row $rows {
    lassign $row label sinks minimum mean maximum skew early_pin late_pin
    puts "$name: $label earliest $early_pin, latest $late_pin"
}

# Judge the offset of lite_clk from the clk mean
set offset [expr {[dict get $means lite_clk] - [dict get $means clk]}]
set passed [expr {abs($offset) <= $offset_limit}]
puts [format "lite_clk_offset_ps %s %.1f limit %.0f %s" [string toupper $corner] $offset $offset_limit [expr {$passed ? "PASS" : "FAIL"}]]
check_verdict $passed
