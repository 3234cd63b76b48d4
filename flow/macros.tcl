# Macro placement

set core [$block getCoreArea]
set core_x1 [expr {[$core xMin] / double($dbu)}]
set core_y1 [expr {[$core yMin] / double($dbu)}]
set core_x2 [expr {[$core xMax] / double($dbu)}]
set core_y2 [expr {[$core yMax] / double($dbu)}]

# Find the macros by master and index
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { dict set found [$inst getName] $inst }
    }
    lmap name [lsort -dictionary [dict keys $found]] { dict get $found $name }
}
set wide [macros_of fakeram_256x128]
set hessian {}
set tracks {}
foreach inst $wide {
    if {[regexp {hbank\\?\[(\d+)} [$inst getName] -> index]} {
        dict set hessian $index $inst
    } else {
        lappend tracks $inst
    }
}
set hessian [lmap index [lsort -integer [dict keys $hessian]] { dict get $hessian $index }]
set bearings [macros_of fakeram_256x64]
set poses [macros_of fakeram7_128x64]
set gradients [macros_of fakeram7_256x32]
if {[llength $hessian] != 12 || [llength $tracks] != 1 || [llength $bearings] != 4 || [llength $poses] != 1 || [llength $gradients] != 1} {
    error "macro plan: expected 12 Hessian banks, 1 track table, 4 bearing banks, 1 pose bank and 1 gradient bank"
}

# Macro sizes in um
proc size_of {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}
lassign [size_of [lindex $hessian 0]] bank_width bank_height
lassign [size_of [lindex $bearings 0]] bearing_width bearing_height
lassign [size_of [lindex $poses 0]] pose_width pose_height
lassign [size_of [lindex $gradients 0]] gradient_width gradient_height

# Place one macro on the track grid
# The grid of 0.432 x 2.16 um is common to the sites, the rows and the M4 and M5 tracks, so every macro pin lands on a track.
set grid_x 0.432
set grid_y 2.16
proc snap_up {value grid} { expr {ceil($value / $grid - 1e-9) * $grid} }
proc put_macro {inst x y {orient R0}} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set x [expr {floor($x / $::grid_x + 1e-9) * $::grid_x}]
    set y [expr {floor($y / $::grid_y + 1e-9) * $::grid_y}]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
}

# Channel widths
# Each column channel holds the pin registers of one macro, each pair channel those of two.
set column_channel 8.0
set column_pitch [snap_up [expr {$column_channel + $bank_width}] $grid_x]
set columns_x1 [expr {floor(($core_x2 - 3 * $column_pitch) / $grid_x) * $grid_x}]

# Fit the north row west of the east columns
# The pair channels share the whole room of the row. Room left over east of the row drew pin registers of the last pair across its east bank, and their wires overflowed M6 over it.
set row_room [expr {$columns_x1 - $core_x1}]
set pair_channel [expr {($row_room - 10 * $bank_width) / 5.0}]
if {$pair_channel < 6.0} {
    error [format "macro plan: the north row needs %.1f um and has %.1f um" [expr {10 * $bank_width + 30.0}] $row_room]
}
if {2 * $bank_height > $core_y2 - $core_y1} {
    error "macro plan: the core is lower than two Hessian banks"
}

# North row of five face-to-face pairs
set row_x1 [snap_up $core_x1 $grid_x]
set half_pitch [snap_up [expr {$bank_width + $pair_channel}] $grid_x]
set pair_pitch [snap_up [expr {$half_pitch + $bank_width}] $grid_x]
if {$row_x1 + 5 * $pair_pitch > $columns_x1} {
    set half_pitch [expr {$half_pitch - $grid_x}]
    set pair_pitch [snap_up [expr {$half_pitch + $bank_width}] $grid_x]
}
set y [expr {$core_y2 - $bank_height}]
for {set pair 0} {$pair < 5} {incr pair} {
    set x [expr {$row_x1 + $pair * $pair_pitch}]
    put_macro [lindex $hessian [expr {2 * $pair}]] $x $y MY
    put_macro [lindex $hessian [expr {2 * $pair + 1}]] [expr {$x + $half_pitch}] $y R0
}

# Stack macros downwards from a top edge
proc stack_down {insts x top} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    foreach inst $insts {
        lassign [size_of $inst] width height
        put_macro $inst $x [expr {$top - $height}]
        set top [expr {[[$inst getBBox] yMin] / double($dbu)}]
    }
    return $top
}

# East columns with pins facing west
set keepout_y1 [expr {$core_y2 + $margin - 40.0}]
set x [expr {$columns_x1 + $column_channel}]
stack_down [lrange $hessian 10 11] $x $core_y2
set x [expr {$columns_x1 + $column_pitch + $column_channel}]
set bottom_track [stack_down [list [lindex $tracks 0] [lindex $bearings 0]] $x [expr {$keepout_y1 - 1.0}]]
set x [expr {$columns_x1 + 2 * $column_pitch + $column_channel}]
set bottom_bearing [stack_down [lrange $bearings 1 3] $x [expr {$keepout_y1 - 1.0}]]
if {min($bottom_track, $bottom_bearing) < $core_y1} {
    error "macro plan: an east column reaches below the core"
}

# Gradient and pose banks at the south, west of the east columns
# Their read data joins that of the track table and the bearing banks in one select beside the east columns. From the south centre the 96 wires crossed the lane rows for 145 um and overflowed M4 and M6 there.
# The pose bank faces the gradient bank, and a channel twice the column channel is left between the gradient bank and the column channel of the east columns.
# The pair stands low in the core because M4 is blocked over a macro, so that east-west wires of the lane rows pass above it. A margin of 10.8 um under it is left for the wires of the south pins.
set south_margin 10.8
set y [snap_up [expr {$core_y1 + $south_margin}] $grid_y]
set gradient_x [expr {$columns_x1 - 2 * $column_channel - $gradient_width}]
put_macro [lindex $gradients 0] $gradient_x $y R0
put_macro [lindex $poses 0] [expr {$gradient_x - $column_channel - $pose_width}] [expr {$y + ($gradient_height - $pose_height) / 2.0}] MY

set pair_channel [expr {$half_pitch - $bank_width}]
puts [format "Macro plan: pair channel %.2f um, column channel %.2f um, columns from x %.2f um" $pair_channel $column_channel $columns_x1]
