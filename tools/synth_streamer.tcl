# Trial synthesis of the streamer

lassign $argv out_dir lanes threads
set platform $::env(FLOW_HOME)/platforms/asap7

# Read the slow corner in three Vt flavours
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

# Bar the cells and keep the registers as the block's synthesis does
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* ICG*}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $threads

# Read the streamer with its table
read_rtl -top iue_streamer -parameter LANES=$lanes rtl/iue_engine_pkg.sv rtl/iue_stream_table.sv rtl/iue_streamer.sv
read_sdc constraints/iue_streamer.sdc

# Build and report
synthesize
write_netlist $out_dir/iue_streamer.v
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 10 > $out_dir/paths.txt
report_checks -from [all_registers] -to [all_registers] -path_count 10 > $out_dir/paths_internal.txt
