# Scan insertion

# Replace every flop by its scan twin
# SDFH has the pins of DFFHQN plus SE and SI, and stores the same value, so only the master changes.
proc scan_replace_flops {} {
    set block [ord::get_db_block]
    set enable [[$block findBTerm scan_en] getNet]
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$} [$master getName] -> size vt]} continue
        set name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        set location [$inst getLocation]
        set status [$inst getPlacementStatus]
        set orient [$inst getOrient]
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
        }
        [$scan findITerm SE] connect $enable
        $scan setOrient $orient
        $scan setLocation {*}$location
        $scan setPlacementStatus $status
        incr count
    }
    puts "Scan: replaced $count flops"
}

# Clock domain of a scan flop
proc scan_domain {inst} {
    set clocks [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"] clocks]
    lsort -unique [lmap clock $clocks { get_name $clock }]
}

# Stitch the chains by location
# Chain 15 takes the lite_clk flops and chains 0 to 14 the clk flops, so no chain crosses between the clocks.
# Each chain covers one band of the die, west to east in its lower half and back in its upper half, so it starts and ends near the west pins.
# SDFH has only QN, so each chain inverts at every stage.
proc scan_stitch_chains {} {
    set block [ord::get_db_block]
    set domains {clk {} lite_clk {}}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set domain [scan_domain $inst]
        if {[llength $domain] != 1 || ![dict exists $domains $domain]} {
            error "scan: [$inst getName] is clocked by '$domain'"
        }
        dict lappend domains $domain $inst
    }
    set chains {}
    foreach {domain first count} {clk 0 15 lite_clk 15 1} {
        set flops [dict get $domains $domain]
        set flops [lsort -command {apply {{a b} {
            expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}
        }}} $flops]
        set length [expr {int(ceil([llength $flops] / double($count)))}]
        for {set chain 0} {$chain < $count} {incr chain} {
            set band [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
            set half [expr {[llength $band] / 2}]
            set by_x {apply {{a b} { expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]} }}}
            set outward [lsort -command $by_x [lrange $band 0 [expr {$half - 1}]]]
            set inward [lsort -decreasing -command $by_x [lrange $band $half end]]
            dict set chains [expr {$first + $chain}] [scan_ordinary_ends [concat $outward $inward]]
        }
    }
    dict for {chain flops} $chains {
        scan_connect_chain $chain $flops
    }
}

# Move ordinary flops to both ends of a chain
# The first and last flops are on port paths, and a register beside an SRAM sits on a branch that also drives the
# macro's clock pin, which put it 72 ps after the mean arrival of the port registers. Each chain therefore starts and
# ends on the flop nearest its end that is not an SRAM wrapper's register.
proc scan_sram_register {inst} {
    regexp {^u_(hbank\\?\[[0-9]+\\?\]\.u_sram|bearing_[0-9]+|track|pose|gradient)\.} [$inst getName]
}

proc scan_ordinary_ends {flops} {
    set head [lsearch -exact [lmap flop $flops { scan_sram_register $flop }] 0]
    if {$head > 0} {
        set flops [linsert [lreplace $flops $head $head] 0 [lindex $flops $head]]
    }
    set marks [lmap flop $flops { scan_sram_register $flop }]
    set tail [expr {[llength $marks] - 1 - [lsearch -exact [lreverse $marks] 0]}]
    if {$tail >= 0 && $tail < [llength $flops] - 1 && $tail > 0} {
        set flops [concat [lreplace $flops $tail $tail] [list [lindex $flops $tail]]]
    }
    return $flops
}

# Wire one chain between its ports
proc scan_connect_chain {chain flops} {
    set block [ord::get_db_block]
    set input [$block findBTerm "scan_in\[$chain\]"]
    set net [$input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_$chain"]
        $input connect $net
    }
    foreach flop $flops {
        [$flop findITerm SI] connect $net
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_[$flop getName]_QN"]
            [$flop findITerm QN] connect $net
        }
    }

    # Drive the output from the last flop
    set output [$block findBTerm "scan_out\[$chain\]"]
    set old [$output getNet]
    set driver ""
    foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
        [$driver findITerm A] connect $net
    } else {
        $output connect $net
    }
    puts "Scan: chain $chain has [llength $flops] flops"
}
