# Timing views read back at a top

set mode $::env(VIEWS_MODE)
set corner [string tolower $::env(VIEWS_CORNER)]
set views $::env(VIEWS_DIR)
set out $::env(VIEWS_READ)
set root [file normalize [file dirname [info script]]/..]
set platform $::env(FLOW_HOME)/platforms/asap7
set name "read_views_timing $mode [string toupper $corner]"
file mkdir $out

# Stop with FAIL when the views cannot be read
proc fail {message} {
    puts "$::name: $message"
    puts FAIL
    exit 1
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

# Copy the block's port declarations from its netlist
set handle [open $views/iue.v]
set declarations {}
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range port]} {
        lappend declarations [list $direction [string trim $range] $port]
    } elseif {[llength $declarations] > 0} {
        break
    }
}
close $handle
if {[llength $declarations] == 0} {
    fail "no port declarations in $views/iue.v"
}

if {$mode eq "model"} {
    # Read the Liberty view under a top that instantiates the block
    read_liberty $views/iue_$corner.lib
    set top [open $out/iue_top_$corner.v w]
    puts $top "module iue_top ([join [lmap declaration $declarations { lindex $declaration 2 }] {, }]);"
    foreach declaration $declarations {
        lassign $declaration direction range port
        puts $top "  $direction $range $port;"
    }
    puts $top "  iue u_iue ([join [lmap declaration $declarations { format {.%s(%s)} [lindex $declaration 2] [lindex $declaration 2] }] {, }]);"
    puts $top "endmodule"
    close $top
    read_verilog $out/iue_top_$corner.v
    link_design iue_top
    puts "$name: iue_top links the Liberty view with [llength $declarations] port declarations"
} elseif {$mode eq "flat"} {
    # Read the block's netlist with its parasitics
    read_verilog $views/iue.v
    link_design iue
    puts "$name: reading $views/iue_$corner.spef"
    read_spef $views/iue_$corner.spef
} else {
    fail "unknown mode $mode"
}
source $root/scripts/views_top.sdc

# Count the nets without parasitics
if {$mode eq "flat"} {
    report_parasitic_annotation -report_unannotated > $out/annotation_$corner.txt
    set handle [open $out/annotation_$corner.txt]
    set annotation [read $handle]
    close $handle
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
        ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        fail "cannot read the annotation report $out/annotation_$corner.txt"
    }
    puts "$name: $unannotated unannotated and $partial partially annotated drivers"

    # Tell the drivers that have loads from dangling outputs
    set loaded 0
    foreach line [lrange [split $annotation "\n"] 1 end] {
        set pin_name [string trim $line]
        if {$pin_name eq "" || [string match Found* $pin_name]} continue
        set net [get_nets -quiet -of_objects [get_pins $pin_name]]
        if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
            incr loaded
            puts "$name: $pin_name drives loads with no parasitics"
        }
    }
    puts "$name: [expr {$unannotated - $loaded}] of the unannotated drivers are dangling outputs, $loaded drive loads"
    if {$loaded > 0 || $partial > 0} {
        fail "the SPEF leaves nets with loads unannotated"
    }
}

# Measure the worst setup and hold slack of each port group
set handle [open $out/timing_${mode}_$corner.txt w]
if {$mode eq "flat"} {
    puts $handle "unannotated $unannotated partial $partial loaded $loaded"
}
foreach {label ports} [list stream_in $stream_inputs stream_out $stream_outputs lite_in $lite_inputs \
        lite_out $lite_outputs irq [get_ports irq] rst_n [get_ports rst_n] lite_rst_n [get_ports lite_rst_n]] {
    set direction [expr {[string match *_out $label] || $label eq "irq" ? "-to" : "-from"}]
    foreach delay {max min} {
        set paths [find_timing_paths $direction $ports -path_delay $delay -group_path_count 1]
        if {[llength $paths] == 0} {
            fail "no $delay path at the $label ports"
        }
        set path [lindex $paths 0]
        set line [format "%-10s %s %8.2f %s %s" $label $delay [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        puts $handle $line
        puts "$name: $line"
    }
}
close $handle

# Keep one setup and one hold path
report_checks -path_delay max -fields {slew cap} -digits 2 > $out/paths_${mode}_$corner.txt
report_checks -path_delay min -fields {slew cap} -digits 2 >> $out/paths_${mode}_$corner.txt
puts "$name: figures in $out/timing_${mode}_$corner.txt"
puts PASS
exit 0
