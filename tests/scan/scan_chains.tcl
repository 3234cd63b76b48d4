# Scan chain trace

source [file dirname [info script]]/../../scripts/check_design.tcl
set name scan_chains
set chain_count 16

# Read the stitched layout
set def [check_input $name CHECK_DEF]
if {![info exists ::env(SCAN_BUILD)] || $::env(SCAN_BUILD) eq ""} {
    check_error $name "SCAN_BUILD is not set"
}
set out_dir $::env(SCAN_BUILD)
file mkdir $out_dir
read_abstracts
read_layout $name $def
set block [ord::get_db_block]

# Follow a net through buffers and inverters
# Hold repair puts buffers on the chain nets, so a chain link is a tree of buffers ending on one SI pin or port.
# Returns {kind name inversions} for every scan input, scan enable, other input pin and output port reached.
proc net_targets {net} {
    set targets {}
    set pending [list [list $net 0]]
    while {[llength $pending] > 0} {
        lassign [lindex $pending 0] net inversions
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[regexp {^(BUF|HB|INV|CKINV)} $master -> kind]} {
                set inverting [expr {$kind in {INV CKINV}}]
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [list [$output getNet] [expr {$inversions + $inverting}]]
                    }
                }
            } elseif {$pin eq "SI"} {
                lappend targets [list si $inst $inversions]
            } elseif {$pin eq "SE"} {
                lappend targets [list se $inst $inversions]
            } else {
                lappend targets [list other "[$inst getName]/$pin" $inversions]
            }
        }
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "OUTPUT"} {
                lappend targets [list port [$port getName] $inversions]
            }
        }
    }
    return $targets
}

# Count the scan flops
set scan_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL"} {
        incr scan_flops
    }
}
puts "$name: $scan_flops scan flops"
if {$scan_flops == 0} {
    check_error $name "$def has no scan flops"
}

# Trace every chain from its input port
set rows {}
set stitched 0
set seen {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        check_error $name "scan_in\[$chain\] is missing or unconnected"
    }
    set net [$input getNet]
    set length 0
    set inversions 0
    set first ""
    set last ""
    while {1} {
        set links {}
        foreach target [net_targets $net] {
            lassign $target kind object
            if {$kind eq "si" || ($kind eq "port" && [string match "scan_out*" $object])} {
                lappend links $target
            }
        }
        if {[llength $links] != 1} {
            check_error $name "chain $chain breaks after [expr {$last eq "" ? "scan_in\[$chain\]" : $last}]: [llength $links] scan links"
        }
        lassign [lindex $links 0] kind object link_inversions
        incr inversions $link_inversions
        if {$kind eq "port"} {
            if {$object ne "scan_out\[$chain\]"} {
                check_error $name "chain $chain ends on $object"
            }
            break
        }
        set flop [$object getName]
        if {[dict exists $seen $flop]} {
            check_error $name "chain $chain meets $flop a second time"
        }
        dict set seen $flop $chain
        if {$first eq ""} {
            set first $flop
        }
        set last $flop
        incr length
        set output [$object findITerm QN]
        if {$output ne "NULL"} {
            incr inversions
        } else {
            set output [$object findITerm Q]
        }
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            check_error $name "chain $chain stops at $flop, whose output is unconnected"
        }
        set net [$output getNet]
    }
    incr stitched $length
    lappend rows [list $chain $length [expr {$inversions % 2}] $first $last]
}

# Report the chains and write them for the testbench
set handle [open $out_dir/chains.txt w]
puts [format "%-6s %7s %9s  %s" chain length inverted "first flop ... last flop"]
foreach row $rows {
    lassign $row chain length inverted first last
    puts [format "%-6d %7d %9d  %s ... %s" $chain $length $inverted $first $last]
    puts $handle "$chain $length $inverted"
}
close $handle
puts "$name: $stitched of $scan_flops scan flops in $chain_count chains"
set passed [expr {$stitched == $scan_flops}]
if {!$passed} {
    puts "$name: [expr {$scan_flops - $stitched}] scan flops are in no chain"
}

# Check that scan_en reaches only scan enables
# A register on scan_en would turn the first shift into a capture, so every pin behind its buffers must be an SE pin.
set enable [$block findBTerm scan_en]
if {$enable eq "NULL" || [$enable getNet] eq "NULL"} {
    check_error $name "scan_en is missing or unconnected"
}
set flop_enables 0
set gate_enables 0
set others {}
foreach target [net_targets [$enable getNet]] {
    lassign $target kind object inversions
    if {$kind eq "se" && $inversions % 2 == 0} {
        if {[$object findITerm SI] ne "NULL"} {
            incr flop_enables
        } else {
            incr gate_enables
        }
    } else {
        lappend others [expr {$kind eq "se" ? "[$object getName]/SE inverted" : $object}]
    }
}
puts "$name: scan_en reaches $flop_enables scan flops and $gate_enables clock gates"
if {[llength $others] > 0} {
    puts "$name: scan_en also reaches [llength $others] other pins, such as [join [lrange $others 0 4] {, }]"
    set passed 0
}
if {$flop_enables != $scan_flops} {
    puts "$name: [expr {$scan_flops - $flop_enables}] scan flops do not get scan_en"
    set passed 0
}

# Write the netlist for the simulation
write_verilog $out_dir/iue.v
puts "$name: wrote $out_dir/iue.v and $out_dir/chains.txt"
check_verdict $passed
