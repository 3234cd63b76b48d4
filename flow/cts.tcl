# Clock tree

source [file dirname [info script]]/setup.tcl
load_stage 3_place
set block [ord::get_db_block]

# Take the SRAM clock pins off the clock nets
# The tree builder would put the macros on a tree of their own and clock them apart from their pin registers.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lappend macro_clock_pins $pin
    $pin disconnect
}

# Build the trees
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_size 24 -sink_clustering_max_diameter 40

# Hang each SRAM on the leaf of its own pin registers
# The leaf is the one whose driver lies nearest the macro's clock pin, among the nets that clock the wrapper's registers.
foreach pin $macro_clock_pins {
    set inst [$pin getInst]
    set prefix [string range [$inst getName] 0 end-[string length u_macro]]
    lassign [$pin getAvgXY] found px py
    set best ""
    set best_distance 1e30
    foreach other [$block getInsts] {
        if {[string first $prefix [$other getName]] != 0 || $other eq $inst} continue
        set clock [$other findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
        set net [$clock getNet]
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            lassign [$iterm getAvgXY] found dx dy
            set distance [expr {abs($dx - $px) + abs($dy - $py)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $net
            }
        }
    }
    if {$best eq ""} { error "cts: no register clock net found for [$inst getName]" }
    $pin connect $best
}

# Re-read the constraints against the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Balance lite_clk to the clk insertion delay
# Buffers go in at the lite_clk root until its mean arrival is within one buffer delay of the clk tree.
set lite_root [[$block findBTerm lite_clk] getNet]
for {set step 0} {$step < 12} {incr step} {
    set core_latency [mean_clock_arrival clk ss]
    set lite_latency [mean_clock_arrival lite_clk ss]
    puts [format "Insertion delay at SS: clk %.1f ps, lite_clk %.1f ps" $core_latency $lite_latency]
    if {$core_latency - $lite_latency < 15.0} break
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [$lite_root getName]] -buffer_name lite_balance
    estimate_parasitics -placement
}

# Timing repair at both corners
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 5
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew > $build/cts_skew.txt
report_checks -path_delay max -corner ss -group_path_count 5 -format end > $build/cts_paths.txt
report_checks -path_delay min -corner ff -group_path_count 5 -format end >> $build/cts_paths.txt
save_stage 4_cts
report_stage cts
