# Floorplan

source [file dirname [info script]]/setup.tcl

read_verilog $build/synth/iue.v
link_design iue
design_settings
read_constraints
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Sum cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Take the outline frozen at RTL freeze
# The die was sized once for 62% utilization at 1.6:1 with a margin of four rows round the core. It stays fixed, so utilization rises as cells are added.
set margin 1.08
set die_width 307.962
set die_height 192.240
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "Outline: cells %.1f um2, macros %.1f um2, die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" \
    $cell_area $macro_area $die_width $die_height $core_width $core_height [expr {100.0 * $utilization}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

# Keep-out for the process and voltage monitor
# Rows are cut at its edge as well, so no rail enters it and no filler or tap lands there.
set keepout [list [expr {$die_width - 40.0}] [expr {$die_height - 40.0}] $die_width $die_height]
lassign [lmap value $keepout { expr {round($value * $dbu)} }] kx1 ky1 kx2 ky2
odb::dbBlockage_create $block $kx1 $ky1 $kx2 $ky2
foreach layer {M1 M2 M3 M4} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $kx1 $ky1 $kx2 $ky2
}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $ky1 || [$box xMax] <= $kx1} continue
    set site [$row getSite]
    set sites [expr {($kx1 - [$box xMin]) / [$site getWidth]}]
    set name [$row getName]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
}

# Macros, pins, taps and power
source $design_root/flow/macros.tcl
source $design_root/flow/pins.tcl
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 1.0 -halo_width_y 1.0
source $design_root/flow/pdn.tcl

# Record the outline
set handle [open $build/outline.txt w]
puts $handle [format "die_width_um %.3f\ndie_height_um %.3f\ncore_width_um %.3f\ncore_height_um %.3f\ncell_area_um2 %.1f\nmacro_area_um2 %.1f" \
    $die_width $die_height $core_width $core_height $cell_area $macro_area]
close $handle

save_stage 2_floorplan
report_stage floorplan
