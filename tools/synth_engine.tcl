# Trial synthesis of the engine alone

lassign $argv out_dir lanes threads
set platform $::env(FLOW_HOME)/platforms/asap7

# Read the slow corner in three Vt flavours, as the block does
foreach vt {L R SL} {
    foreach group {AO INVBUF OA SIMPLE} {
        set stamp [expr {$group eq "INVBUF" ? "220122" : "211120"}]
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_${stamp}.lib.gz]
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* ICG*}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $threads

# Time the core clock alone, with the block's uncertainty
# The memory ports leave the engine here, so only register-to-register paths are timed.
set sdc [file join $out_dir engine2.sdc]
set handle [open $sdc w]
puts $handle "create_clock -name clk -period 937.5 \[get_ports clk\]"
puts $handle "set_clock_uncertainty -setup 28 \[get_clocks clk\]"
puts $handle "set_case_analysis 0 \[get_ports scan_en\]"
puts $handle "set_max_fanout 24 \[current_design\]"
close $handle

# Read the engine
set top iue_engine
set rtl {
    rtl/iue_pkg.sv rtl/iue_engine_pkg.sv rtl/iue_engine.sv rtl/iue_seq.sv rtl/iue_lane.sv rtl/iue_xbar.sv
    rtl/iue_stream_table.sv rtl/iue_streamer.sv rtl/iue_ucode_rom.sv rtl/iue_ucode_skip.sv rtl/iue_frontend.sv
    rtl/iue_bank_split.sv rtl/iue_fma.sv rtl/iue_rcp.sv rtl/iue_rcp_table.sv rtl/iue_clock_gate.sv
}
read_rtl -top $top -parameter LANES=$lanes -ignore_assertions {*}$rtl
read_sdc $sdc

synthesize -stages $out_dir/stages
write_netlist $out_dir/$top.v

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 30 > $out_dir/paths.txt
report_checks -path_count 12000 -format end > $out_dir/endpoints.txt
