# Design reading for the checks

set platform $::env(FLOW_HOME)/platforms/asap7
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_256x32}
suppress_message STA 1212

# Stop with FAIL when a check cannot run
proc check_error {name message} {
    puts "$name: $message"
    puts FAIL
    exit 1
}

# Print the verdict and leave
proc check_verdict {passed} {
    if {$passed} {
        puts PASS
        exit 0
    }
    puts FAIL
    exit 1
}

# Read an input that the check needs
proc check_input {name variable {default ""}} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        set path $::env($variable)
    } else {
        set path $default
    }
    if {$path eq "" || ![file readable $path]} {
        check_error $name "missing input $variable ($path)"
    }
    return $path
}

# Read the technology, cell and macro abstracts
proc read_abstracts {} {
    read_lef $::platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $::platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $::macro_masters {
        read_lef $::platform/lef/$macro.lef
    }
}

# Read the abstracts and the timing views at the given corners
proc read_views {corners} {
    read_abstracts
    define_corners {*}$corners
    foreach corner $corners {
        set tag [string toupper $corner]
        foreach vt {L R SL} {
            read_liberty -corner $corner $::platform/lib/NLDM/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz
            read_liberty -corner $corner $::platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
            read_liberty -corner $corner $::platform/lib/NLDM/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz
            read_liberty -corner $corner $::platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz
            read_liberty -corner $corner $::platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
        }
        foreach macro $::macro_masters {
            read_liberty -corner $corner $::platform/lib/NLDM/$macro.lib
        }
    }
}

# Read the layout
proc read_layout {name path} {
    puts "$name: reading $path"
    if {[catch {read_def $path} message]} {
        check_error $name "cannot read $path: $message"
    }
    if {[ord::get_db_block] eq "NULL"} {
        check_error $name "$path holds no design"
    }
}

# Read the constraints, with propagated clocks once the tree is built
# The functional constraints source the sign-off procedures for port budgets, which read the clock tree's arrivals.
proc read_check_constraints {name path tree_built} {
    set ::clock_tree_built $tree_built
    if {[catch {uplevel #0 [list source $path]} message]} {
        check_error $name "cannot read $path: $message"
    }
}

# Give the layout wire parasitics
# A given SPEF comes first. Without one, a routed layout is extracted with the kit's rules, a placed one gets an
# estimate from placement, and an unplaced floorplan has no wires.
proc read_wires {name spef} {
    source $::platform/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    set_wire_rc -clock -layer M5
    if {$spef ne ""} {
        if {![file readable $spef]} {
            check_error $name "missing parasitics $spef"
        }
        puts "$name: reading parasitics $spef"
        read_spef $spef
        return "read from SPEF"
    }

    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    if {$routed} {
        puts "$name: extracting parasitics from the routed wires"
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
        return "extracted"
    }

    set placed 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst isPlaced] && ![$inst isFixed]} {
            set placed 1
            break
        }
    }
    if {$placed} {
        puts "$name: estimating parasitics from placement"
        estimate_parasitics -placement
        return "estimated from placement"
    }
    puts "$name: the layout is not placed, so wires are not counted"
    return "none"
}

# Tell whether the clock tree has been built
# Before the tree, the clock net from the port (or its port buffer) reaches thousands of sinks. After it,
# every net of the buffer tree under the port stays small.
proc clock_tree_built {} {
    if {[info exists ::env(CHECK_CLOCK_TREE)] && $::env(CHECK_CLOCK_TREE) ne ""} {
        return $::env(CHECK_CLOCK_TREE)
    }
    set nets [list [[[ord::get_db_block] findBTerm clk] getNet]]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set sinks [llength [$net getITerms]]
        if {$sinks > 200} {
            return 0
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return 1
}
