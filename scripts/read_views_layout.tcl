# LEF abstract read back at a top

set views $::env(VIEWS_DIR)
set out $::env(VIEWS_READ)
set platform $::env(FLOW_HOME)/platforms/asap7
set name read_views_layout
file mkdir $out
set_thread_count $::env(NUM_THREADS)

# Stop with FAIL when the abstract does not serve
proc fail {message} {
    puts "$::name: $message"
    puts FAIL
    exit 1
}

# Read the technology, the cells and the abstract
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $views/iue.lef
set master [[ord::get_db] findMaster iue]
if {$master eq "NULL"} {
    fail "$views/iue.lef holds no macro iue"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set block_width [expr {[$master getWidth] / double($dbu)}]
set block_height [expr {[$master getHeight] / double($dbu)}]
puts [format "%s: iue is %.3f x %.3f um with %d pins" $name $block_width $block_height [llength [$master getMTerms]]]

# List the obstructions by layer
set covered {}
foreach box [$master getObstructions] {
    dict lappend covered [[$box getTechLayer] getName] \
        [format "%.3f %.3f %.3f %.3f" {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]]
}
dict for {layer boxes} $covered {
    puts "$name: OBS $layer [join $boxes {, }]"
}

# Write a top with the block, a monitor in the keep-out and a net across
# The monitor stands in as two cells in the keep-out, fed from the north edge and read out at the east edge.
set top [open $out/views_top.v w]
puts $top "module views_top (clk, irq, monitor_in, monitor_out, across_in, across_out);
  input clk, monitor_in, across_in;
  output irq, monitor_out, across_out;
  wire block_clk, block_irq, monitor_mid, across_mid;
  BUFx2_ASAP7_75t_R u_clk_buffer (.A(clk), .Y(block_clk));
  BUFx2_ASAP7_75t_R u_irq_buffer (.A(block_irq), .Y(irq));
  iue u_iue (.clk(block_clk), .irq(block_irq));
  BUFx2_ASAP7_75t_R u_monitor (.A(monitor_in), .Y(monitor_mid));
  INVx1_ASAP7_75t_R u_monitor_sink (.A(monitor_mid), .Y(monitor_out));
  BUFx2_ASAP7_75t_R u_west (.A(across_in), .Y(across_mid));
  BUFx2_ASAP7_75t_R u_east (.A(across_mid), .Y(across_out));
endmodule"
close $top
read_verilog $out/views_top.v
link_design views_top
set block [ord::get_db_block]

# Floorplan with 21.6 um round the block
# The offset is a multiple of every track pitch, so the block's pins stay on the top's tracks.
set margin 21.6
set die_width [expr {ceil(($block_width + 2 * $margin) / 0.216) * 0.216}]
set die_height [expr {ceil(($block_height + 2 * $margin) / 0.27) * 0.27}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 1.08 1.08 [expr {$die_width - 1.08}] [expr {$die_height - 1.08}]]
source $platform/openRoad/make_tracks.tcl
puts [format "%s: top die %.3f x %.3f um" $name $die_width $die_height]

# Place the block
set iue [$block findInst u_iue]
$iue setOrient R0
$iue setLocation [expr {round($margin * $dbu)}] [expr {round($margin * $dbu)}]
$iue setPlacementStatus FIRM

# Find the keep-out as the part of the block open on M1 to M4
# The open region is the block outline less the M1 obstructions, found from the abstract alone.
set outline [odb::newSetFromRect 0 0 [$master getWidth] [$master getHeight]]
set closed {}
foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] eq "M1"} {
        lappend closed [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set open_region [odb::subtractSet $outline [odb::orSets $closed]]
set open_boxes [odb::getRectangles $open_region]
if {[llength $open_boxes] != 1} {
    fail "the abstract leaves [llength $open_boxes] open regions on M1, not one keep-out"
}
set open_box [lindex $open_boxes 0]
set kx1 [expr {[$open_box xMin] / double($dbu) + $margin}]
set ky1 [expr {[$open_box yMin] / double($dbu) + $margin}]
set kx2 [expr {[$open_box xMax] / double($dbu) + $margin}]
set ky2 [expr {[$open_box yMax] / double($dbu) + $margin}]
puts [format "%s: keep-out at %.3f %.3f %.3f %.3f in the top, %.1f x %.1f um" $name $kx1 $ky1 $kx2 $ky2 \
    [expr {$kx2 - $kx1}] [expr {$ky2 - $ky1}]]
foreach layer {M2 M3 M4} {
    set inside 0
    foreach box [$master getObstructions] {
        if {[[$box getTechLayer] getName] ne $layer} continue
        if {[$box xMax] > [$open_box xMin] && [$box xMin] < [$open_box xMax] &&
            [$box yMax] > [$open_box yMin] && [$box yMin] < [$open_box yMax]} {
            set inside 1
        }
    }
    if {$inside} {
        fail "$layer is obstructed in the keep-out"
    }
}
foreach layer {M5 M6 M7 M8 M9} {
    if {![dict exists $covered $layer]} {
        fail "$layer has no obstruction over the block"
    }
}

# Place a cell on a free row site at a point
proc put_cell {inst_name x y} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set inst [[ord::get_db_block] findInst $inst_name]
    set x [expr {round((1.08 + floor(($x - 1.08) / 0.054) * 0.054) * $dbu)}]
    set y [expr {round((1.08 + floor(($y - 1.08) / 0.27) * 0.27) * $dbu)}]
    foreach row [[ord::get_db_block] getRows] {
        if {[[$row getBBox] yMin] == $y} {
            $inst setOrient [$row getOrient]
        }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}

# Place the cells
set block_x2 [expr {$margin + $block_width}]
set block_y2 [expr {$margin + $block_height}]
set clk_pin [lindex [[$master findMTerm clk] getMPins] 0]
set clk_x [expr {$margin + [[$clk_pin getBBox] xCenter] / double($dbu)}]
set irq_pin [lindex [[$master findMTerm irq] getMPins] 0]
set irq_y [expr {$margin + [[$irq_pin getBBox] yCenter] / double($dbu)}]
put_cell u_clk_buffer [expr {$clk_x - 0.5}] [expr {$margin / 2.0}]
put_cell u_irq_buffer [expr {$margin / 2.0}] $irq_y
put_cell u_monitor [expr {($kx1 + $kx2) / 2.0 - 4.0}] [expr {($ky1 + $ky2) / 2.0}]
put_cell u_monitor_sink [expr {($kx1 + $kx2) / 2.0 + 4.0}] [expr {($ky1 + $ky2) / 2.0 - 3.0}]
put_cell u_west [expr {$margin / 2.0}] [expr {$die_height / 2.0}]
put_cell u_east [expr {$block_x2 + $margin / 2.0}] [expr {$die_height / 2.0}]

# Place the top pins
# The monitor's pins face the keep-out from the north and east edges on M3 and M4.
place_pin -pin_name clk -layer M5 -location [list $clk_x 0.1] -force_to_die_boundary
place_pin -pin_name irq -layer M4 -location [list 0.1 $irq_y] -force_to_die_boundary
place_pin -pin_name monitor_in -layer M3 -location [list [expr {($kx1 + $kx2) / 2.0}] [expr {$die_height - 0.1}]] -force_to_die_boundary
place_pin -pin_name monitor_out -layer M4 -location [list [expr {$die_width - 0.1}] [expr {($ky1 + $ky2) / 2.0}]] -force_to_die_boundary
place_pin -pin_name across_in -layer M4 -location [list 0.1 [expr {$die_height / 2.0 + 2.0}]] -force_to_die_boundary
place_pin -pin_name across_out -layer M4 -location [list [expr {$die_width - 0.1}] [expr {$die_height / 2.0 + 2.0}]] -force_to_die_boundary

# Check the placement
# The abstract's outline is the whole rectangle, and the kit has no OVERLAP layer to cut the keep-out from it, so
# check_placement reports the monitor cells as overlapping the block. Overlaps are judged here instead: a cell may
# overlap the block only when it lies wholly in the keep-out, and no other instances.
puts "$name: checking the placement"
if {[catch {check_placement -verbose} message]} {
    puts "$name: check_placement reports $message"
}
set placement_ok 1
set insts [$block getInsts]
foreach inst $insts {
    set box [$inst getBBox]
    foreach other $insts {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$box xMax] <= [$other_box xMin] || [$box xMin] >= [$other_box xMax] ||
            [$box yMax] <= [$other_box yMin] || [$box yMin] >= [$other_box yMax]} continue
        if {$other eq $iue && [$box xMin] >= round($kx1 * $dbu) && [$box xMax] <= round($kx2 * $dbu) &&
            [$box yMin] >= round($ky1 * $dbu) && [$box yMax] <= round($ky2 * $dbu)} {
            puts "$name: [$inst getName] lies in the keep-out"
            continue
        }
        if {$inst ne $iue} {
            puts "$name: [$inst getName] overlaps [$other getName]"
            set placement_ok 0
        }
    }
}

# Route the top
puts "$name: routing"
set_routing_layers -signal M2-M7
global_route -verbose
detailed_route -output_drc $out/views_top_drc.rpt -droute_end_iter 20 -verbose 1
write_def $out/views_top.def

# Count the violations the router left
set violations 0
if {[file exists $out/views_top_drc.rpt]} {
    set handle [open $out/views_top_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
}
puts "$name: $violations routing violations"

# Check the wires of each net against the keep-out and the block
# Inside the block outline a wire may only lie in the keep-out, and there only on M1 to M4. The outline is taken
# 0.1 um in from its edge, because the block's pins reach 0.084 um inwards and the wires end on them.
set inner_x1 [expr {$margin + 0.1}]
set inner_y1 [expr {$margin + 0.1}]
set inner_x2 [expr {$block_x2 - 0.1}]
set inner_y2 [expr {$block_y2 - 0.1}]
set handle [open $out/views_top.def]
set def [read $handle]
close $handle
set nets_start [string first "\nNETS " $def]
set nets_end [string first "\nEND NETS" $def]
set nets_text [string range $def $nets_start $nets_end]
set rows {}
set failed 0
foreach net_name {block_clk block_irq monitor_in monitor_mid monitor_out across_mid} {
    set start [string first "\n    - $net_name " $nets_text]
    if {$start < 0} {
        fail "net $net_name is not in the routed DEF"
    }
    set stop [string first ";\n" $nets_text $start]
    set text [string range $nets_text $start $stop]
    set layers {}
    set in_keepout {}
    set over_block 0
    set segments 0
    foreach {match layer points} [regexp -all -inline {(?:ROUTED|NEW) (M\d)\s+((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+\d+)?\s*\)\s*)+)} $text] {
        incr segments
        lappend layers $layer
        set previous {}
        set corners {}
        foreach {point x y} [regexp -all -inline {\(\s*([-\d*]+)\s+([-\d*]+)} $points] {
            if {$x eq "*"} { set x [lindex $previous 0] }
            if {$y eq "*"} { set y [lindex $previous 1] }
            set previous [list $x $y]
            lappend corners [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        }
        if {[llength $corners] == 1} {
            lappend corners [lindex $corners 0]
        }
        foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
            lassign $from ax ay
            lassign $to bx by
            set sx1 [expr {min($ax, $bx)}]
            set sx2 [expr {max($ax, $bx)}]
            set sy1 [expr {min($ay, $by)}]
            set sy2 [expr {max($ay, $by)}]
            if {$sx2 <= $inner_x1 || $sx1 >= $inner_x2 || $sy2 <= $inner_y1 || $sy1 >= $inner_y2} continue
            set sx1 [expr {max($sx1, $inner_x1)}]
            set sx2 [expr {min($sx2, $inner_x2)}]
            set sy1 [expr {max($sy1, $inner_y1)}]
            set sy2 [expr {min($sy2, $inner_y2)}]
            if {$sx1 >= $kx1 && $sx2 <= $kx2 && $sy1 >= $ky1 && $sy2 <= $ky2} {
                lappend in_keepout $layer
            } else {
                incr over_block
            }
        }
    }
    set in_keepout [lsort -unique $in_keepout]
    set good [expr {$segments > 0 && $over_block == 0 && [llength [lsearch -all -inline -not -regexp $in_keepout {^M[1-4]$}]] == 0}]
    if {!$good} {
        set failed 1
    }
    lappend rows [list $net_name $segments [join [lsort -unique $layers] ,] [expr {$in_keepout eq "" ? "-" : [join $in_keepout ,]}] $over_block [expr {$good ? "PASS" : "FAIL"}]]
}

# Report
set handle [open $out/layout.txt w]
foreach channel [list stdout $handle] {
    puts $channel [format "%-12s %8s %-18s %-14s %10s  %s" net segments layers keep-out_layers over_block verdict]
    foreach row $rows {
        puts $channel [format "%-12s %8d %-18s %-14s %10d  %s" {*}$row]
    }
    puts $channel [format "placement %s, routing violations %d" [expr {$placement_ok ? "legal" : "not legal"}] $violations]
}
close $handle
if {$failed || $violations > 0 || !$placement_ok} {
    puts FAIL
    exit 1
}
puts PASS
exit 0
