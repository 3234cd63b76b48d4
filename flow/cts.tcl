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
# Clusters of 22 leave room for the SRAM clock pins under the fanout limit of 24.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_size 22 -sink_clustering_max_diameter 40

# Find the clock net of the register behind a data net
# Buffers and inverters between the register and the macro pin are passed through.
proc register_clock_net {net} {
    for {set depth 0} {$depth < 6 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set clock [$driver findITerm CLK]
        if {$clock ne "NULL"} { return [$clock getNet] }
        set inputs [lmap iterm [$driver getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $inputs] != 1} { return "" }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

# Find the net above a leaf
proc register_clock_net_above {leaf} {
    foreach iterm [$leaf getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inputs [lmap input [[$iterm getInst] getITerms] { expr {[$input isInputSignal] ? $input : [continue]} }]
        if {[llength $inputs] == 1 && [[lindex $inputs 0] getNet] ne "NULL"} { return [[lindex $inputs 0] getNet] }
    }
    return $leaf
}

# Find the clock nets of the registers next to the ports
# Buffers and inverters between a port and its register are passed through.
proc port_register_clock_nets {} {
    set nets {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] ne "SIGNAL"} continue
        set frontier [list [$bterm getNet]]
        for {set depth 0} {$depth < 4 && [llength $frontier] > 0} {incr depth} {
            set next {}
            foreach net $frontier {
                if {$net eq "NULL"} continue
                foreach iterm [$net getITerms] {
                    set inst [$iterm getInst]
                    set clock [$inst findITerm CLK]
                    if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
                        dict set nets [[$clock getNet] getName] 1
                        continue
                    }
                    set outputs [lmap other [$inst getITerms] { expr {[$other isOutputSignal] ? $other : [continue]} }]
                    set inputs [lmap other [$inst getITerms] { expr {[$other isInputSignal] ? $other : [continue]} }]
                    if {[llength $outputs] != 1 || [llength $inputs] != 1} continue
                    if {[$bterm getIoType] eq "OUTPUT"} {
                        lappend next [[lindex $inputs 0] getNet]
                    } else {
                        lappend next [[lindex $outputs 0] getNet]
                    }
                }
            }
            set frontier $next
        }
    }
    dict keys $nets
}

# Tell whether a branch drives a leaf that clocks a port register
proc branch_has_port_leaf {branch port_nets} {
    foreach iterm [$branch getITerms] {
        if {![$iterm isInputSignal]} continue
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [[$output getNet] getName] in $port_nets} {
                return 1
            }
        }
    }
    return 0
}
set port_nets [port_register_clock_nets]
puts "Port registers on [llength $port_nets] clock nets"

# Hang each SRAM on the branch of its own input registers
# The macro joins the net that drives the leaf clocking most of the registers on its address, data and control pins.
# It is clocked one buffer ahead of them, since its 50 ps of hold at every pin otherwise took several hold buffers an input in the pin channels.
foreach pin $macro_clock_pins {
    set inst [$pin getInst]
    set votes [dict create]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set leaf [register_clock_net [$iterm getNet]]
        if {$leaf ne ""} { dict incr votes $leaf }
    }
    if {[dict size $votes] == 0} { error "cts: no input register found for [$inst getName]" }
    set ranked [lsort -stride 2 -index 1 -integer -decreasing $votes]
    set leaf [lindex $ranked 0]
    set branch [register_clock_net_above $leaf]
    set loads [llength [lmap iterm [$branch getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]]
    # Take the leaf where the branch is full, or where it clocks a port register
    # A macro clock pin on the branch delays every leaf below it, and a scan chain end there arrived 59 ps after the
    # mean of the port registers, against 47 ps of allowed port skew.
    if {$loads >= 24 || [branch_has_port_leaf $branch $port_nets]} {
        set branch $leaf
    }
    $pin connect $branch

    # Upsize a leaf driver that takes a macro
    # The macro's clock pin on a leaf of 22 registers gave 63 ps of slew at TT, against 60.
    if {$branch eq $leaf} {
        foreach iterm [$leaf getITerms] {
            if {[$iterm isOutputSignal] && [regexp {^BUFx(4|8)_} [[[$iterm getInst] getMaster] getName]]} {
                [$iterm getInst] swapMaster [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
            }
        }
    }
    puts [format "Macro clock: %s on %s above %s (%d of %d input registers, %d leaves)" [$inst getName] [$branch getName] \
        [$leaf getName] [lindex $ranked 1] [tcl::mathop::+ {*}[dict values $votes]] [dict size $votes]]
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
