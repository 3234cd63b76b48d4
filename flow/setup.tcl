# Flow setup

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(FLOW_BUILD)
set design_root [file normalize [file dirname [info script]]/..]
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_256x32}
set_thread_count $::env(NUM_THREADS)

# Technology and cell views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
}

# Timing views at the slow and fast corners
# The macros have one typical view, which serves both corners under the wider derate of the constraints.
set corners [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : {ss ff}}]
define_corners {*}$corners
foreach corner $corners {
    set tag [string toupper $corner]
    foreach vt {L R SL} {
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
    }
    foreach macro $macro_masters {
        read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
}

# Settings that need a linked design
proc design_settings {} {
    # Cells kept out of repair
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* ICG*}

    # Layer and wire parasitics
    # The kit estimates clock wires at 51 ohm/um, while the trees are routed on M5 and above at about 19.
    source $::platform/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    set_wire_rc -clock -layer M5
}

# Read the functional constraints
# scan_en is released after reading, so the flow repairs hold on the scan paths that shift mode uses.
proc read_constraints {} {
    source $::design_root/constraints/iue_func.sdc
    unset_case_analysis [get_ports scan_en]
}

# Load a saved stage
proc load_stage {name} {
    read_db $::build/$name.odb
    design_settings
    set_routing_layers -signal M2-M7 -clock M2-M7
    read_constraints
}

# Save a stage as database and DEF
proc save_stage {name} {
    write_db $::build/$name.odb
    write_def $::build/$name.def
}

# Time the routed wires
# Extraction reaches the timer only through a SPEF, so the file is written and read back for each corner.
proc time_routed_wires {name} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $::build/$name.spef
    foreach corner $::corners {
        read_spef -corner $corner $::build/$name.spef
    }
}

# Append a line of figures to the stage summary
proc report_stage {name} {
    set setup_ss [sta::worst_slack -max -corner ss]
    set tns_ss [sta::total_negative_slack -max -corner ss]
    set hold_ss [sta::worst_slack -min -corner ss]
    set hold_ff [sta::worst_slack -min -corner ff]
    set cells 0
    set slvt 0
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
        incr cells
        if {[string match *_SL [$master getName]]} { incr slvt }
        set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    }
    set line [format "%s setup_ss_ps=%.1f tns_ss_ps=%.1f hold_ss_ps=%.1f hold_ff_ps=%.1f cells=%d slvt_pct=%.1f cell_area_um2=%.1f" \
        $name $setup_ss $tns_ss $hold_ss $hold_ff $cells [expr {100.0 * $slvt / max($cells, 1)}] $area]
    puts $line
    set handle [open $::build/figures.txt a]
    puts $handle "[clock format [clock seconds] -format {%Y-%m-%d %H:%M}] $line"
    close $handle

    # Refresh the status file from the figures so far
    set handle [open $::build/figures.txt]
    set figures [read $handle]
    close $handle
    set handle [open $::build/STATUS.txt w]
    puts $handle "Last stage finished: $name"
    puts -nonewline $handle $figures
    close $handle
}
