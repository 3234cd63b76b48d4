# Spare cells

# Units that get spare groups, as patterns of their register names
# The count of groups follows the unit's register count, one group for every 600 registers or part of it. The
# register block gets two groups with lite_clk flops, so that a change of a few registers fits beside it.
set spare_units {
    register_block {^u_(csr|lite_reset)\.}                    lite_clk
    run_control    {^u_(run_control|core_reset)\.}            clk
    sequencer      {^u_engine\.u_seq\.}                       clk
    crossbar       {^u_engine\.u_xbar\.}                      clk
    lane_0         {^u_engine\.g_lane\\?\[0\\?\]\.}          clk
    lane_1         {^u_engine\.g_lane\\?\[1\\?\]\.}          clk
    lane_2         {^u_engine\.g_lane\\?\[2\\?\]\.}          clk
    lane_3         {^u_engine\.g_lane\\?\[3\\?\]\.}          clk
    streamer       {^u_engine\.u_streamer\.}                  clk
    front_end      {^u_engine\.u_frontend\.}                  clk
    stream_in      {^u_stream_in\.}                           clk
    stream_out     {^u_stream_out\.}                          clk
    hessian_banks  {^u_hbank}                                 clk
    east_memories  {^u_(track|bearing_[0-9]|pose|gradient)\.} clk
}
set spare_registers_per_group 600

# Contents of one group
# The kit has no mux cell, so AO22 serves as a mux with an inverter on the select. Flops are scan flops of the
# group's clock domain, and a register block group adds two core clock flops.
set spare_gates {
    INVx2_ASAP7_75t_R 3
    NAND2xp5_ASAP7_75t_R 3
    NOR2xp33_ASAP7_75t_R 3
    AOI21xp5_ASAP7_75t_R 2
    AOI22xp5_ASAP7_75t_R 2
    AO22x1_ASAP7_75t_R 2
}
set spare_flop SDFHx1_ASAP7_75t_R
set spare_flops_per_group 4
set spare_tie TIELOx1_ASAP7_75t_R
set spare_tie_loads 16

# Registers of a unit with their locations
proc spare_unit_points {pattern} {
    set points {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {[regexp $pattern [$inst getName]]} {
            lassign [$inst getLocation] x y
            lappend points [list $x $y]
        }
    }
    return $points
}

# Split the points into groups along the longer side of their spread
# Each group is placed at the median register of its share, so the groups follow where the unit's logic lies.
proc spare_group_sites {points count} {
    set xs [lsort -integer [lmap point $points { lindex $point 0 }]]
    set ys [lsort -integer [lmap point $points { lindex $point 1 }]]
    set size [llength $points]
    set low [expr {$size / 10}]
    set high [expr {$size * 9 / 10}]
    set axis [expr {[lindex $xs $high] - [lindex $xs $low] >= [lindex $ys $high] - [lindex $ys $low] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $points]
    set sites {}
    for {set group 0} {$group < $count} {incr group} {
        set share [lrange $sorted [expr {$group * $size / $count}] [expr {($group + 1) * $size / $count - 1}]]
        set share_x [lsort -integer [lmap point $share { lindex $point 0 }]]
        set share_y [lsort -integer [lmap point $share { lindex $point 1 }]]
        set middle [expr {[llength $share] / 2}]
        lappend sites [list [lindex $share_x $middle] [lindex $share_y $middle]]
    }
    return $sites
}

# Find the row under a point, or the nearest one
proc spare_row_at {y} {
    set best ""
    set best_distance 0
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $row
            set best_distance $distance
        }
    }
    return $best
}

# Create one cell of a group on the row grid
proc spare_cell {name master_name x y} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    set row [spare_row_at $y]
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set x [expr {max([$box xMin], min([$box xMax] - [$master getWidth], $x))}]
    set x [expr {[$box xMin] + ($x - [$box xMin]) / $site_width * $site_width}]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus FIRM
    return $inst
}

# Tie every unconnected input of a group to its tie cells, a limited number of loads each
proc spare_tie_inputs {prefix cells x y} {
    set block [ord::get_db_block]
    set inputs {}
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL" && ![$iterm isClocked]} {
                if {[[$iterm getMTerm] getName] in {SI SE CLK}} continue
                lappend inputs $iterm
            }
        }
    }
    set ties {}
    set net ""
    set count 0
    foreach iterm $inputs {
        if {$net eq "" || $count == $::spare_tie_loads} {
            set tie [spare_cell ${prefix}_tie[llength $ties] $::spare_tie $x $y]
            lappend ties $tie
            set net [odb::dbNet_create $block ${prefix}_tie[expr {[llength $ties] - 1}]_low]
            [$tie findITerm L] connect $net
            set count 0
        }
        $iterm connect $net
        incr count
    }
    return $ties
}

# Place one group at a point
# Cells go side by side on two rows from the point, and the detailed placer takes them to free sites nearby.
proc spare_group {prefix x y domain} {
    set block [ord::get_db_block]
    set row_height [[lindex [$block getRows] 0] getBBox]
    set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set span [expr {round(7.0 * $dbu)}]
    set cursor 0
    set line 0
    set cells {}
    set flops {}
    set gates {}
    set masters {}
    dict for {master count} $::spare_gates {
        for {set index 0} {$index < $count} {incr index} { lappend masters $master }
    }
    set flop_domains [lrepeat $::spare_flops_per_group $domain]
    if {$domain eq "lite_clk"} {
        set flop_domains [concat $flop_domains {clk clk}]
    }
    foreach flop_domain $flop_domains { lappend masters [list $::spare_flop $flop_domain] }
    set index 0
    foreach entry $masters {
        lassign $entry master flop_domain
        set width [[[ord::get_db] findMaster $master] getWidth]
        if {$cursor + $width > $span} {
            set cursor 0
            incr line
        }
        set kind [expr {$flop_domain eq "" ? "gate" : "flop_$flop_domain"}]
        set inst [spare_cell ${prefix}_${kind}_$index $master [expr {$x + $cursor}] [expr {$y + $line * $row_height}]]
        incr cursor $width
        incr index
        if {$flop_domain eq ""} {
            lappend cells $inst
            lappend gates $inst
        } else {
            [$inst findITerm CLK] connect [[$block findBTerm $flop_domain] getNet]
            [$inst findITerm SE] connect [[$block findBTerm scan_en] getNet]
            lappend cells $inst
            lappend flops $inst
        }
    }
    set ties [spare_tie_inputs $prefix $cells $x [expr {$y - $row_height}]]

    # Keep repair off the gates and ties
    # The flops stay free, since the tree builder stops at a flop that it may not touch.
    foreach inst [concat $gates $ties] {
        $inst setDoNotTouch 1
    }
    return [list [llength $cells] [llength $flops] [llength $ties]]
}

# Place every group
proc place_spare_groups {} {
    set groups 0
    set totals {0 0 0}
    foreach {unit pattern domain} $::spare_units {
        set points [spare_unit_points $pattern]
        if {[llength $points] == 0} { error "spares: no register matches $pattern" }
        set count [expr {([llength $points] + $::spare_registers_per_group - 1) / $::spare_registers_per_group}]
        if {$domain eq "lite_clk"} { set count [expr {max(2, $count)}] }
        set index 0
        foreach site [spare_group_sites $points $count] {
            lassign $site x y
            set figures [spare_group spare_${unit}_$index $x $y $domain]
            set totals [lmap total $totals figure $figures { expr {$total + $figure} }]
            puts [format "Spares: group %s_%d at (%.1f, %.1f) um, %d cells, %d flops on %s" $unit $index \
                [expr {$x / 1000.0}] [expr {$y / 1000.0}] [lindex $figures 0] [lindex $figures 1] $domain]
            incr index
            incr groups
        }
    }
    lassign $totals cells flops ties
    puts "Spares: $groups groups, $cells cells of which $flops flops, and $ties tie cells"
}

# Release the groups to the detailed placer
proc release_spare_groups {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
            $inst setPlacementStatus PLACED
        }
    }
}
