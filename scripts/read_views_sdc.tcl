# Constraint views read back alone

set mode $::env(VIEWS_SDC_MODE)
set corner [string tolower $::env(VIEWS_CORNER)]
set views [file normalize $::env(VIEWS_DIR)]
set sdc $views/iue_${mode}_$corner.sdc
if {[info exists ::env(VIEWS_SDC)] && $::env(VIEWS_SDC) ne ""} {
    set sdc [file normalize $::env(VIEWS_SDC)]
}
set platform $::env(FLOW_HOME)/platforms/asap7
set name "read_views_sdc $mode [string toupper $corner]"

# Stop with FAIL when a view cannot stand alone
proc fail {message} {
    puts "$::name: $message"
    puts FAIL
    exit 1
}

# Commands that a constraint view may call
# These are the SDC commands and the three Tcl commands that SDC admits. Anything else, the sign-off command's
# at_mean_arrival among them, would only run where its definition happens to be loaded.
set sdc_commands {
    all_clocks all_inputs all_outputs all_registers current_design current_instance get_cells get_clocks
    get_lib_cells get_lib_pins get_libs get_nets get_pins get_ports
    create_clock create_generated_clock group_path set_clock_gating_check set_clock_groups set_clock_latency
    set_clock_sense set_sense set_clock_transition set_clock_uncertainty set_data_check set_disable_timing
    set_false_path set_ideal_latency set_ideal_network set_ideal_transition set_input_delay set_max_delay
    set_max_time_borrow set_min_delay set_min_pulse_width set_multicycle_path set_output_delay
    set_propagated_clock set_case_analysis set_drive set_driving_cell set_fanout_load set_input_transition
    set_load set_logic_dc set_logic_one set_logic_zero set_max_area set_max_capacitance set_max_fanout
    set_max_transition set_min_capacitance set_operating_conditions set_port_fanout_number set_resistance
    set_timing_derate set_voltage set_wire_load_min_block_size set_wire_load_mode set_wire_load_model
    set_wire_load_selection_group set_units set_hierarchy_separator sdc_version
    set expr list
}

# Scan the view for every command that it calls
puts "$name: scanning $sdc"
if {![file readable $sdc]} {
    fail "cannot read $sdc"
}
set handle [open $sdc]
set text [read $handle]
close $handle
set defined [regexp -all -inline -line {^\s*proc\s+(\S+)} $text]
set defined [lmap {match proc_name} $defined { set proc_name }]
set command ""
set line_number 0
set first_line 0
set called 0
set refused {}
foreach line [split $text "\n"] {
    incr line_number
    if {$command eq ""} {
        set first_line $line_number
    }
    append command $line "\n"
    if {![info complete $command] || [string index $line end] eq "\\"} {
        continue
    }
    if {![regexp {^\s*#} $command]} {
        # Bus bits such as scan_in[15] follow a name character, so they are not taken for calls
        set words [regexp -all -inline {(?:^|[^\w\\])\[\s*([^\s\[\]]+)|(?:^\s*|;\s*)([^\s;\[\]]+)} $command]
        set words [lmap {match nested first} $words { expr {$nested ne "" ? $nested : $first} }]
        foreach word $words {
            incr called
            if {$word ni $sdc_commands && $word ni $defined && $word ne "proc"} {
                lappend refused "$word (line $first_line)"
            }
        }
    }
    set command ""
}
if {$command ne ""} {
    fail "incomplete command from line $first_line"
}
puts "$name: $called calls, [llength $defined] procs defined in the file"
if {[llength $refused] > 0} {
    fail "calls outside SDC: [join [lsort -unique $refused] {, }]"
}

# Keep the sign-off procedures out of the timer and refuse every source
if {[llength [info commands at_mean_arrival]] || [llength [info commands mean_clock_arrival]]} {
    fail "the timer already holds the sign-off procedures"
}
rename source source_refused
proc source {args} {
    error "the view sources [lindex $args end]"
}

# Read the cell libraries of this corner
puts "$name: reading the cell libraries"
set tag [string toupper $corner]
foreach vt {L R SL} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_256x32} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# Read the block's netlist with its parasitics
read_verilog $views/iue.v
link_design iue
puts "$name: reading $views/iue_$corner.spef"
read_spef $views/iue_$corner.spef

# Read the view and refuse every error and warning
puts "$name: reading [file tail $sdc]"
with_output_to_variable messages { set ::status [catch {read_sdc $::sdc} ::result] }
set problems [regexp -all -inline -line {^(?:Error|Warning).*$} $messages]
foreach problem $problems {
    puts "$name: $problem"
}
if {$status != 0} {
    fail "the view stopped: $result"
}
if {[llength $problems] > 0} {
    fail "[llength $problems] errors and warnings while reading the view"
}

# Check the clocks of the view
foreach clock_name {clk lite_clk} {
    set clock [get_clocks -quiet $clock_name]
    if {$clock eq ""} {
        fail "the view defines no clock $clock_name"
    }
    if {![get_property $clock is_propagated]} {
        fail "$clock_name is not propagated"
    }
}

# Report the worst slack under the view
# The timer warns here that no path leads from clk to the lite_clk pin. The SoC divides lite_clk outside the
# block, so the warning is printed and not refused.
with_output_to_variable timing { report_worst_slack -max -digits 1; report_worst_slack -min -digits 1 }
foreach warning [regexp -all -inline -line {^Warning.*$} $timing] {
    puts "$name: timing $warning"
}
if {![regexp {worst slack max (\S+)} $timing -> setup] || ![regexp {worst slack min (\S+)} $timing -> hold]} {
    fail "no worst slack in the timing report"
}
puts "$name: worst slack setup $setup ps, hold $hold ps"
puts PASS
exit 0
