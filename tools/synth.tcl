# Synthesis of the block

lassign $argv out_dir file_list sdc_file threads
set platform $::env(FLOW_HOME)/platforms/asap7

# Read the slow corner in three Vt flavours, macros last
foreach vt {L R SL} {
    foreach group {AO INVBUF OA SIMPLE} {
        set stamp [expr {$group eq "INVBUF" ? "220122" : "211120"}]
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_${stamp}.lib.gz]
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_256x32} {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Bar cells the flow cannot use
# DFFHQx4 has no scan twin, and the other flops and latches have none without an asynchronous pin or a falling edge.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* ICG*}

# Keep registers as written
# Registers that stay equal or constant from reset are kept, so the netlist pairs with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $threads

# Read the design
set sources {}
set handle [open $file_list]
foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} { lappend sources $line }
}
close $handle
read_rtl -top iue {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file

# Build the netlist
synthesize -stages $out_dir/stages
write_netlist $out_dir/iue.v

# Report
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
