# Register fanout check

source [file dirname [info script]]/check_design.tcl
set name check_fanout
set limit 24
if {[info exists ::env(CHECK_FANOUT_LIMIT)]} {
    set limit $::env(CHECK_FANOUT_LIMIT)
}

# Read the layout
set def [check_input $name CHECK_DEF]
read_views ss
read_layout $name $def
set block [ord::get_db_block]

# Count the loads on every register output
# A load is an input pin of a cell or macro, or an output port. Nets that reach a clock pin are clock nets
# (a divider, say) and are left out.
set registers [all_registers -edge_triggered -cells]
puts "$name: [llength $registers] registers"
if {[llength $registers] == 0} {
    check_error $name "no registers in $def"
}
set rows {}
set clock_nets 0
foreach cell $registers {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL"} {
        check_error $name "register [get_full_name $cell] is not in the layout"
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set loads 0
        set clock 0
        foreach sink [$net getITerms] {
            if {[$sink isOutputSignal]} continue
            incr loads
            if {[[$sink getMTerm] getSigType] eq "CLOCK"} {
                set clock 1
            }
        }
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "OUTPUT"} {
                incr loads
            }
        }
        if {$clock || [$net getSigType] eq "CLOCK"} {
            incr clock_nets
            continue
        }
        lappend rows [list $loads "[$inst getName]/[[$iterm getMTerm] getName]" [[$inst getMaster] getName] [$net getName]]
    }
}
puts "$name: [llength $rows] register outputs, $clock_nets clock nets left out"
if {[llength $rows] == 0} {
    check_error $name "no register outputs are connected"
}

# List the ten largest
set rows [lsort -integer -decreasing -index 0 $rows]
puts [format "%-4s %6s  %-24s %s" rank loads master pin]
set rank 0
foreach row [lrange $rows 0 9] {
    lassign $row loads pin master net
    incr rank
    puts [format "%-4d %6d  %-24s %s" $rank $loads $master $pin]
}

# Write the full list when asked
if {[info exists ::env(CHECK_FANOUT_LIST)] && $::env(CHECK_FANOUT_LIST) ne ""} {
    set handle [open $::env(CHECK_FANOUT_LIST) w]
    puts $handle [format "%-6s %6s  %-24s %-60s %s" rank loads master pin net]
    set rank 0
    foreach row $rows {
        lassign $row loads pin master net
        incr rank
        puts $handle [format "%-6d %6d  %-24s %-60s %s" $rank $loads $master $pin $net]
    }
    close $handle
    puts "$name: full list of [llength $rows] register outputs in $::env(CHECK_FANOUT_LIST)"
}

# Judge the largest
set worst [lindex $rows 0 0]
set passed [expr {$worst <= $limit}]
puts "register_fanout_max $worst limit $limit [expr {$passed ? "PASS" : "FAIL"}]"
check_verdict $passed
