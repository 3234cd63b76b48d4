# Iteration interrupt on spare cells

source [file dirname [info script]]/../../flow/setup.tcl
set ::clock_tree_built 1
set eco_out $::env(ECO_OUT)
read_db $build/final/iue.odb
design_settings
set_routing_layers -signal M2-M7 -clock M2-M7
read_constraints
set block [ord::get_db_block]
set touched {}
set taken {}

# Find the one register whose name matches
proc register {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]] && [regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} { error "eco: [llength $found] registers match $pattern" }
    return [lindex $found 0]
}

# Net on a pin of an instance
proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: [$inst getName]/$pin is not connected" }
    return [$iterm getNet]
}

# Cell that drives a net
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    error "eco: [$net getName] has no driving cell"
}

# Check the master of a cell found by structure
proc expect {inst pattern} {
    if {![string match $pattern [[$inst getMaster] getName]]} {
        error "eco: [$inst getName] is a [[$inst getMaster] getName], expected $pattern"
    }
    return $inst
}

# Input pins of a cell as a dictionary of pin and net
proc inputs {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    return $pins
}

# Take an unused spare cell of a master from the groups that match
# A gate is unused while its output is open, a flop while its D input is tied. Flops are named by clock domain.
proc spare {group_pattern master {kind gate}} {
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![regexp "^spare_${group_pattern}_${kind}_\[0-9\]+$" $name]} continue
        if {[[$inst getMaster] getName] ne $master || $inst in $::taken} continue
        if {[string match SDFH* $master]} {
            if {![string match spare_*_tie* [[pin_net $inst D] getName]]} continue
        } else {
            set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
            if {[$output getNet] ne "NULL"} continue
        }
        $inst setDoNotTouch 0
        lappend ::taken $inst
        puts "eco: takes $name ($master)"
        return $inst
    }
    error "eco: no free $master in groups $group_pattern"
}

# Move a pin to another net and note both nets for rerouting
proc rewire {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend ::touched $old
        $iterm disconnect
    }
    $iterm connect $net
    lappend ::touched $net
}

# Connect a spare gate's inputs in pin order and give its output a new net
proc gate {group_pattern master name args} {
    set inst [spare $group_pattern $master]
    set net [odb::dbNet_create $::block eco_$name]
    foreach {pin input} $args {
        rewire $inst $pin $input
    }
    set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    $output connect $net
    lappend ::touched $net
    $inst setDoNotTouch 1
    return $net
}

# Registers and nets of the base
set seq_running [pin_net [register {^u_engine\.u_seq\.running\$}] QN]
foreach bit {9 10 11 12 13} {
    set commit_n($bit) [pin_net [register "^u_engine\\.u_seq\\.commit_pipe\\\\?\\\[1\\\\?\\\]\\\\?\\\[$bit\\\\?\\\]\\\$"] QN]
}
set core_reset_2_n [pin_net [register {^u_core_reset\.tree_q\\?\[2\\?\]\$}] QN]
set core_reset_5_n [pin_net [register {^u_core_reset\.tree_q\\?\[5\\?\]\$}] QN]
set lite_reset_1_n [pin_net [register {^u_lite_reset\.tree_q\\?\[1\\?\]\$}] QN]
set write_data_2_n [pin_net [register {^u_csr\.write_data\\?\[2\\?\]\$}] QN]

# Write decode of IRQ_ENABLE, with the lite reset folded in
# The enable register's D comes from an AO32 whose A1 is the load and whose B2 is its inverse.
set enable_gate [expect [driver [pin_net [register {^u_csr\.irq_enable\\?\[0\\?\]\$}] D]] AO32*]
set enable_load [pin_net $enable_gate A1]
set enable_hold [pin_net $enable_gate B2]
expect [driver $enable_hold] INV*
if {[pin_net [driver $enable_hold] A] ne $enable_load} { error "eco: the IRQ_ENABLE hold term is not the inverse of its load" }

# Write decode of IRQ_STATUS
# Bit 1 keeps its value through an OA21 whose A1 is the inverse of the status write select.
set status_gate [expect [driver [pin_net [register {^u_csr\.irq_status\\?\[1\\?\]\$}] D]] AO32*]
set status_keep [expect [driver [pin_net $status_gate B2]] OA21*]
set status_unselected [pin_net $status_keep A1]
if {[pin_net $status_keep A2] ne [pin_net [register {^u_csr\.write_data\\?\[1\\?\]\$}] QN]} {
    error "eco: the IRQ_STATUS keep term of bit 1 does not read write data bit 1"
}

# Read decode of IRQ_ENABLE and IRQ_STATUS
# The read data of bit 1 passes an OA332 in which each enable or status bit shares an OR with its word's inverted select.
set enable_1_n [pin_net [register {^u_csr\.irq_enable\\?\[1\\?\]\$}] QN]
set status_1_n [pin_net [register {^u_csr\.irq_status\\?\[1\\?\]\$}] QN]
set read_select_gate ""
foreach iterm [$enable_1_n getITerms] {
    if {[string match OA332* [[[$iterm getInst] getMaster] getName]]} { set read_select_gate [$iterm getInst] }
}
if {$read_select_gate eq ""} { error "eco: no OA332 reads IRQ_ENABLE bit 1" }
foreach {word bit_net} [list enable $enable_1_n status $status_1_n] {
    set group ""
    dict for {pin net} [inputs $read_select_gate] {
        if {$net eq $bit_net} { set group [string index $pin 0] }
    }
    if {$group eq ""} { error "eco: the OA332 does not read the $word bit" }
    set select ""
    dict for {pin net} [inputs $read_select_gate] {
        if {[string index $pin 0] eq $group && $net ne $bit_net} { set select $net }
    }
    if {$select eq ""} { error "eco: no select beside the $word bit" }
    set read_unselected($word) $select
}

# Read data register of bit 2 and its hold term
set read_data_2 [register {^u_csr\.s_axil_rdata\\?\[2\\?\]\$}]
set read_data_gate [expect [driver [pin_net $read_data_2 D]] AO21*]
set read_data_idle [pin_net $read_data_gate A2]
if {[pin_net [expect [driver [pin_net $read_data_gate A1]] INV*] A] ne [pin_net $read_data_2 QN]} {
    error "eco: the read data hold term of bit 2 does not read its own register"
}

# Load terms of CYCLES_LAST
# Most bits take D from an AO32 with the inverse of the hold term on A1 and the hold term on B2. A few take it
# through an inverter from an OA33 with the inverse of the hold term on A1 and the hold term on B1.
set cycles_last_terms {}
for {set bit 0} {$bit < 32} {incr bit} {
    set gate [driver [pin_net [register "^u_run_control\\.cycles_last\\\\?\\\[$bit\\\\?\\\]\\\$"] D]]
    if {[string match INV* [[$gate getMaster] getName]]} {
        lappend cycles_last_terms [expect [driver [pin_net $gate A]] OA33*] A1 B1
    } else {
        lappend cycles_last_terms [expect $gate AO32*] A1 B2
    }
}

# Iteration end in the sequencer
# engine_iteration_end takes running, valid and op 10 (bits 13, 12 and 10 set, 11 and 9 clear) under the sequencer's reset.
set core_reset_2 [gate sequencer_\[0-9\]+ INVx2_ASAP7_75t_R core_reset_2 A $core_reset_2_n]
set running_valid [gate sequencer_\[0-9\]+ NOR2xp33_ASAP7_75t_R running_valid A $seq_running B $commit_n(13)]
set op_high [gate sequencer_\[0-9\]+ NOR2xp33_ASAP7_75t_R op_high A $commit_n(12) B $commit_n(10)]
set op_low_n [gate sequencer_\[0-9\]+ NAND2xp5_ASAP7_75t_R op_low_n A $commit_n(11) B $commit_n(9)]
set op_ready_n [gate sequencer_\[0-9\]+ NAND2xp5_ASAP7_75t_R op_ready_n A $running_valid B $op_high]
set iteration_ending [gate sequencer_\[0-9\]+ NOR2xp33_ASAP7_75t_R iteration_ending A $op_ready_n B $op_low_n]
set iteration_end_d [gate sequencer_\[0-9\]+ AO22x1_ASAP7_75t_R iteration_end_d A1 $iteration_ending A2 $core_reset_2]
set iteration_end [spare sequencer_\[0-9\]+ SDFHx1_ASAP7_75t_R flop_clk]
rewire $iteration_end D $iteration_end_d
set iteration_end_n [pin_net $iteration_end QN]
lappend touched $iteration_end_n

# Iteration event in the run control
# The flag and the hold follow engine_iteration_end by one and two cycles under the run control's reset, and the
# event is high while either is.
set core_reset_5 [gate run_control_\[0-9\]+ INVx2_ASAP7_75t_R core_reset_5 A $core_reset_5_n]
set iteration_flag_d [gate run_control_\[0-9\]+ NOR2xp33_ASAP7_75t_R iteration_flag_d A $core_reset_5_n B $iteration_end_n]
set iteration_flag [spare run_control_\[0-9\]+ SDFHx1_ASAP7_75t_R flop_clk]
rewire $iteration_flag D $iteration_flag_d
set iteration_flag_n [pin_net $iteration_flag QN]
lappend touched $iteration_flag_n
set iteration_hold_d [gate run_control_\[0-9\]+ NOR2xp33_ASAP7_75t_R iteration_hold_d A $core_reset_5_n B $iteration_flag_n]
set iteration_hold [spare run_control_\[0-9\]+ SDFHx1_ASAP7_75t_R flop_clk]
rewire $iteration_hold D $iteration_hold_d
set iteration_hold_n [pin_net $iteration_hold QN]
lappend touched $iteration_hold_n
set iteration_event_near [gate run_control_\[0-9\]+ NAND2xp5_ASAP7_75t_R iteration_event_near A $iteration_flag_n B $iteration_hold_n]

# Carry the event to the register block
# The register block's group lies about 80 um away, and the NAND2 alone reached 410 ps of slew there at SS
# against 320, so an INVx2 in each group drives the wire and restores the polarity.
set iteration_event_n [gate run_control_\[0-9\]+ INVx2_ASAP7_75t_R iteration_event_n A $iteration_event_near]
set iteration_event [gate register_block_\[0-9\]+ INVx2_ASAP7_75t_R iteration_event A $iteration_event_n]

# Load CYCLES_LAST at every iteration end, and no longer at the run end
# The hold term becomes the reset released and no iteration end. Two copies of each term keep every new net within
# the fanout limit.
foreach half {0 1} {
    set hold($half) [gate run_control_\[0-9\]+ AO22x1_ASAP7_75t_R cycles_hold_$half A1 $core_reset_5 A2 $iteration_end_n]
    set load($half) [gate run_control_\[0-9\]+ NAND2xp5_ASAP7_75t_R cycles_load_$half A $core_reset_5 B $iteration_end_n]
}
set bit 0
foreach {cycles_gate load_pin hold_pin} $cycles_last_terms {
    set half [expr {$bit / 16}]
    rewire $cycles_gate $load_pin $load($half)
    rewire $cycles_gate $hold_pin $hold($half)
    incr bit
}

# Register block, lite_clk
set lite_reset [gate register_block_\[0-9\]+ INVx2_ASAP7_75t_R lite_reset A $lite_reset_1_n]
set enable_2 [spare register_block_\[0-9\]+ SDFHx1_ASAP7_75t_R flop_lite_clk]
set status_2 [spare register_block_\[0-9\]+ SDFHx1_ASAP7_75t_R flop_lite_clk]
set enable_2_n [pin_net $enable_2 QN]
set status_2_n [pin_net $status_2 QN]
lappend touched $enable_2_n $status_2_n

# IRQ_ENABLE bit 2
set enable_write [gate register_block_\[0-9\]+ NOR2xp33_ASAP7_75t_R enable_write A $enable_hold B $write_data_2_n]
set enable_keep [gate register_block_\[0-9\]+ NOR2xp33_ASAP7_75t_R enable_keep A $enable_2_n B $enable_load]
set enable_2_d [gate register_block_\[0-9\]+ AO22x1_ASAP7_75t_R enable_2_d A1 $enable_write A2 $lite_reset B1 $enable_keep B2 $enable_keep]
rewire $enable_2 D $enable_2_d

# IRQ_STATUS bit 2
# A clear and a set in one cycle leave the bit set, since the set term is ORed after the clear.
set status_clear [gate register_block_\[0-9\]+ NOR2xp33_ASAP7_75t_R status_clear A $status_unselected B $write_data_2_n]
set status_keep_2 [gate register_block_\[0-9\]+ NOR2xp33_ASAP7_75t_R status_keep A $status_2_n B $status_clear]
set status_2_d [gate register_block_\[0-9\]+ AO22x1_ASAP7_75t_R status_2_d A1 $lite_reset A2 $status_keep_2 B1 $lite_reset B2 $iteration_event]
rewire $status_2 D $status_2_d

# Interrupt level
set level [register {^u_csr\.irq_level\$}]
set level_old [pin_net $level D]
set level_both [gate register_block_\[0-9\]+ AOI21xp5_ASAP7_75t_R level_both A1 $enable_2_n A2 $enable_2_n B $status_2_n]
set level_d [gate register_block_\[0-9\]+ AO22x1_ASAP7_75t_R level_d A1 $level_both A2 $lite_reset B1 $level_old B2 $level_old]
rewire $level D $level_d

# Read data bit 2
set read_data_old [pin_net $read_data_2 D]
set read_enable [gate register_block_\[0-9\]+ AOI21xp5_ASAP7_75t_R read_enable A1 $read_unselected(enable) A2 $read_unselected(enable) B $enable_2_n]
set read_status [gate register_block_\[0-9\]+ AOI22xp5_ASAP7_75t_R read_status A1 $read_unselected(status) A2 $read_unselected(status) B1 $status_2_n B2 $status_2_n]
set read_none [gate register_block_\[0-9\]+ AOI22xp5_ASAP7_75t_R read_none A1 $read_enable A2 $read_enable B1 $read_status B2 $read_status]
set read_new [gate register_block_\[0-9\]+ NOR2xp33_ASAP7_75t_R read_new A $read_data_idle B $read_none]
set read_data_d [gate register_block_\[0-9\]+ AO22x1_ASAP7_75t_R read_data_d A1 $read_data_old A2 $read_data_old B1 $read_new B2 $read_new]
rewire $read_data_2 D $read_data_d

# Reroute the touched nets inside an incremental route
# Wires of every net whose pins changed are removed, so the router draws them again and leaves all other wires.
set touched [lsort -unique $touched]
global_route -start_incremental
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -output_drc $eco_out/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 0
puts "eco: [llength $taken] spare cells used, [llength $touched] nets touched"

# Write database, DEF and netlist
write_db $eco_out/iue.odb
write_def $eco_out/iue.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $eco_out/iue.v

# Time the new wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_out/iue_ss.spef
file copy -force $eco_out/iue_ss.spef $eco_out/iue_ff.spef
foreach corner $corners {
    read_spef -corner $corner $eco_out/iue_$corner.spef
}
report_checks -path_delay max -corner ss -through [get_nets eco_*] -format end > $eco_out/paths.txt
report_checks -path_delay max -corner ss -group_path_count 5 -format end >> $eco_out/paths.txt
report_checks -path_delay min -corner ff -group_path_count 5 -format end >> $eco_out/paths.txt
puts [format "eco: setup %.1f ps at SS, hold %.1f ps at FF" [sta::worst_slack -max -corner ss] [sta::worst_slack -min -corner ff]]

# Check the slew limit on the new wires
# The base meets it everywhere, so any pin over the limit at either corner comes from the change.
set slew_report $eco_out/slew.txt
file delete -force $slew_report
foreach corner $corners {
    report_check_types -max_slew -corner $corner -violators >> $slew_report
}
set handle [open $slew_report]
set slew_text [read $handle]
close $handle
set slew_over [regexp -all {VIOLATED} $slew_text]
if {$slew_over > 0} {
    puts $slew_text
    error "eco: $slew_over pins over the slew limit"
}
puts "eco: no pin over the slew limit at [join $corners { or }]"
