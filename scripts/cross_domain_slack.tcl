# Slack between clk and lite_clk

set corner [string tolower $::env(SKEW_CORNER)]
set netlist $::env(SKEW_NETLIST)
set spef $::env(SKEW_SPEF)
set root [file normalize [file dirname [info script]]/..]
set platform $::env(FLOW_HOME)/platforms/asap7
set tag [string toupper $corner]
set name "cross_domain_slack $tag"

# Stop with FAIL when a figure cannot be had
proc fail {message} {
    puts "$::name: $message"
    puts FAIL
    exit 1
}

# Read this corner alone
puts "$name: reading the cell libraries"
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
read_verilog $netlist
link_design iue
puts "$name: reading $spef"
read_spef $spef
set ::clock_tree_built 1
source $root/constraints/iue_func.sdc
set_propagated_clock [all_clocks]

# Worst slack of each direction
# A lite_clk pin that rises s ps after the clk pin adds s to the setup slack of clk to lite_clk paths and takes it
# from their hold slack, and the other way round for lite_clk to clk paths.
set figures {}
foreach {from to} {clk lite_clk lite_clk clk} {
    foreach check {max min} {
        set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $check -group_path_count 1]
        if {[llength $paths] == 0} {
            fail "no $check path from $from to $to"
        }
        set slack [get_property [lindex $paths 0] slack]
        dict set figures $from,$to,$check $slack
        puts [format "%s: %s to %s %s slack %.1f ps" $name $from $to [expr {$check eq "max" ? "setup" : "hold"}] $slack]
    }
}
set late [expr {min([dict get $figures clk,lite_clk,min], [dict get $figures lite_clk,clk,max])}]
set early [expr {min([dict get $figures clk,lite_clk,max], [dict get $figures lite_clk,clk,min])}]
puts [format "lite_clk_skew_ps %s late %.1f early %.1f" $tag $late $early]
puts PASS
