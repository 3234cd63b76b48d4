# FMA stage balance and latency check

source [file dirname [info script]]/check_design.tcl
set name check_stage_balance
set root [file normalize [file dirname [info script]]/..]
set lower_pct 70.0
set upper_pct 100.0
set latency_limit 8

# Setup uncertainty of clk
# The specification fixes it at 28 ps, and the constraints apply that figure.
set uncertainty 28.0

# Read the layout, constraints and wires at the slow corner
set def [check_input $name CHECK_DEF]
set sdc [check_input $name CHECK_SDC $root/constraints/iue_func.sdc]
set spef ""
if {[info exists ::env(CHECK_SPEF)]} {
    set spef $::env(CHECK_SPEF)
}
read_views ss
read_layout $name $def
set tree [clock_tree_built]
puts "$name: clock tree [expr {$tree ? "built, clocks propagated" : "not built, clocks ideal"}]"
read_check_constraints $name $sdc $tree
set wires [read_wires $name $spef]

# Setup budget
set clock [get_clocks -quiet clk]
if {$clock eq ""} {
    check_error $name "the constraints define no clock clk"
}
set period [sta::clock_property $clock period]
set budget [expr {$period - $uncertainty}]
puts [format "%s: clk period %.1f ps, setup uncertainty %.1f ps, budget %.1f ps" $name $period $uncertainty $budget]

# Find the FMA lanes
set registers {}
set lanes {}
foreach cell [all_registers -edge_triggered -cells] {
    set full [get_full_name $cell]
    dict set registers $full $cell
    set index [string first ".u_fma." $full]
    if {$index > 0} {
        set lane [string range $full 0 [expr {$index - 1}]]
        if {[string match *lane* $lane] && $lane ni $lanes} {
            lappend lanes $lane
        }
    }
}
set lanes [lsort -dictionary $lanes]
puts "$name: [llength $lanes] FMA lanes"
if {[llength $lanes] == 0} {
    check_error $name "no registers under a lane's u_fma in $def"
}

# Name a register's group (mul_product for mul_product[12]$_DFFE_PP_)
proc group_name {lane full} {
    set short [string range $full [string length $lane] end]
    regsub {^\.(u_fma\.)?} $short {} short
    regsub {\$.*$} $short {} short
    regsub -all {\[[0-9]+\]} $short {} short
    return $short
}

# Data pins of registers
proc data_pins {cells} {
    set pins {}
    foreach cell $cells {
        lappend pins {*}[get_pins -of_objects $cell -filter "lib_pin_name == D"]
    }
    return $pins
}

# Walk back from the result register to the operand registers
# Level 0 is the result register. Each level holds the lane's registers that feed the level before it, and the
# first level with registers outside u_fma holds the operand registers, so its number is the latency.
proc lane_stages {lane} {
    set result {}
    dict for {full cell} $::registers {
        if {[string first "$lane.u_fma.out_result" $full] == 0} {
            lappend result $cell
        }
    }
    if {[llength $result] == 0} {
        check_error $::name "$lane has no result register out_result"
    }
    set levels [list $result]
    set visited {}
    foreach cell $result {
        dict set visited [get_full_name $cell] 1
    }
    set current $result
    for {set depth 1} {$depth <= 16} {incr depth} {
        set next {}
        set operand 0
        foreach cell [get_fanin -to [data_pins $current] -startpoints_only -flat -only_cells] {
            set full [get_full_name $cell]
            if {![dict exists $::registers $full] || [dict exists $visited $full]} continue
            if {[string first "$lane." $full] != 0} continue
            dict set visited $full 1
            lappend next $cell
            if {[string first "$lane.u_fma." $full] != 0} {
                set operand 1
            }
        }
        if {[llength $next] == 0} {
            check_error $::name "$lane: no operand register found behind level [expr {$depth - 1}]"
        }
        lappend levels $next
        if {$operand} {
            return $levels
        }
        set current $next
    }
    check_error $::name "$lane: no operand register within 16 stages"
}

# Measure every lane
set rows {}
set latencies {}
set first_groups {}
set passed 1
foreach lane $lanes {
    puts "$name: tracing $lane"
    set levels [lane_stages $lane]
    set latency [expr {[llength $levels] - 1}]
    lappend latencies $latency
    if {$lane eq [lindex $lanes 0]} {
        set operands [lsort -unique [lmap cell [lindex $levels end] { group_name $lane [get_full_name $cell] }]]
        lappend first_groups 0 $operands
    }
    for {set stage 1} {$stage <= $latency} {incr stage} {
        set cells [lindex $levels [expr {$latency - $stage}]]
        set groups [lsort -unique [lmap cell $cells { group_name $lane [get_full_name $cell] }]]
        if {$lane eq [lindex $lanes 0]} {
            lappend first_groups $stage $groups
        }
        set paths [find_timing_paths -to [data_pins $cells] -path_delay max -group_path_count 1]
        if {[llength $paths] == 0} {
            check_error $name "$lane stage $stage has no constrained path"
        }
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        set start [get_full_name [get_property $path startpoint]]
        set share [expr {100.0 * ($budget - $slack) / $budget}]
        set verdict [expr {$share >= $lower_pct && $share <= $upper_pct ? "PASS" : "FAIL"}]
        if {$verdict eq "FAIL"} {
            set passed 0
        }
        lappend rows [list $lane $stage [lindex [split [lindex $groups 0] _] 0] [llength $cells] $slack $share $verdict $start]
    }
}

# List the stage groups of the first lane
puts "$name: register groups by stage in [lindex $lanes 0]"
foreach {stage groups} $first_groups {
    puts "  stage $stage: [join $groups { }]"
}

# Report the stage shares
puts [format "%-34s %5s %-6s %9s %9s %8s  %s" lane stage group registers slack_ps share_% verdict]
foreach row $rows {
    lassign $row lane stage group count slack share verdict start
    puts [format "%-34s %5d %-6s %9d %9.1f %8.1f  %s" $lane $stage $group $count $slack $share $verdict]
}
set shares [lmap row $rows { lindex $row 5 }]
puts [format "stage_share_pct min %.1f max %.1f limits %.0f to %.0f (wires %s) %s" \
    [tcl::mathfunc::min {*}$shares] [tcl::mathfunc::max {*}$shares] $lower_pct $upper_pct $wires [expr {$passed ? "PASS" : "FAIL"}]]

# Judge the latency against the limit and the RTL parameter
set handle [open $root/rtl/iue_pkg.sv]
set package [read $handle]
close $handle
if {![regexp {parameter\s+int\s+FMA_LATENCY\s*=\s*(\d+)} $package -> rtl_latency]} {
    check_error $name "FMA_LATENCY not found in the RTL package"
}
set latency [tcl::mathfunc::max {*}$latencies]
set latency_passed [expr {$latency <= $latency_limit && [llength [lsort -unique $latencies]] == 1 && $latency == $rtl_latency}]
puts "fma_latency_cycles $latency (every lane: [lsort -unique $latencies], RTL FMA_LATENCY $rtl_latency) limit $latency_limit [expr {$latency_passed ? "PASS" : "FAIL"}]"
check_verdict [expr {$passed && $latency_passed}]
