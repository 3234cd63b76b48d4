# ECO round on the routed database

source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
load_stage 5_route

# Time the routed wires
time_routed_wires 7_eco_before
report_checks -path_delay max -corner ss -group_path_count 5 -format end > $build/eco_before.txt
report_checks -path_delay min -corner ff -group_path_count 5 -format end >> $build/eco_before.txt

# Repair inside an incremental route
global_route -start_incremental

# Balance lite_clk to the clk insertion delay on the extracted wires
# The tree step balances on the placement estimate, and extraction moves the two trees apart by up to 90 ps, with
# lite_clk late. Buffers nearest the tree are taken out of the chain at the lite_clk root until the means agree
# within about half a buffer.
set block [ord::get_db_block]
set chain {}
set net [[$block findBTerm lite_clk] getNet]
while {1} {
    set next ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match lite_balance* [[$iterm getInst] getName]]} { set next [$iterm getInst] }
    }
    if {$next eq ""} break
    lappend chain $next
    set net [[$next findITerm Y] getNet]
}

# Measure the offset and the delay of one buffer
# The arrival properties give the slow corner, and the fast corner follows it in proportion.
set offset [expr {[mean_clock_arrival lite_clk ss] - [mean_clock_arrival clk ss]}]
set total 0.0
foreach buffer $chain {
    set name [$buffer getName]
    set total [expr {$total + [get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
}
set delay [expr {[llength $chain] ? $total / [llength $chain] : 0.0}]
set best [expr {$delay > 0.0 ? min([llength $chain], max(0, int(round($offset / $delay)))) : 0}]
puts [format "lite_clk balance at SS: offset %.1f ps, %d buffers of %.1f ps, removing %d" $offset [llength $chain] $delay $best]

# Splice the buffers out and reroute their nets
foreach buffer [lrange [lreverse $chain] 0 [expr {$best - 1}]] {
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $buffer} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    foreach bterm [$output getBTerms] {
        $bterm disconnect
        $bterm connect $input
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    set wire [$input getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
if {$best > 0} {
    read_constraints
}

# Repair timing
# Hold is repaired to 8 ps here, on the extracted wires, so that the block keeps the 7.7 ps of hold that release
# 2.0 signed off. A margin of 3 ps left the lite_clk port registers at 5.0 ps.
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 8
detailed_placement
global_route -end_incremental

# Reroute what moved
detailed_route -output_drc $build/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 0

save_stage 7_eco
time_routed_wires 7_eco
report_checks -path_delay max -corner ss -group_path_count 5 -format end > $build/eco_after.txt
report_checks -path_delay min -corner ff -group_path_count 5 -format end >> $build/eco_after.txt
report_stage eco
