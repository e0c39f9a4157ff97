source flow/common/stage.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_libraries
read_verilog [file dirname $::env(RESULTS_DIR)]/synth/netlist.v
link_design $::env(DESIGN_NAME)
read_constraints $::env(SDC_FILE)

# OUTLINE
# The core is sized from the first synthesis at 64 lags for 54% utilization
# of the rows left beside the macros and their halos, at an aspect ratio of
# 1.30. The cells grow by a factor of 1.23 from synthesis to the routed
# partition (scan flops, repair buffers, clock tree and hold repair), as
# they did at 48 lags. That gave a core of 1380.00 x 1062.18 um, which is
# held since, as the top's floorplan and the partition's pins follow it. The
# size that the present netlist would give is printed beside it.
set growth 1.23
set utilization 0.54
set aspect 1.30
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}

# Every memory sits on the north or south edge, and the 64x64 and the
# 256x32 also on the west edge, so only the halos that face the logic take
# rows. A row that a halo touches is cut whole.
set halo 20.0
set row_height 3.78
set site_width 0.48
set coherent [lindex [instances_of RM_IHPSG13_1P_64x64_c2_bm_bist] 0]
set waveforms [lindex [instances_of RM_IHPSG13_2P_256x32_c2_bm_bist] 0]
lassign [instances_of RM_IHPSG13_1P_1024x16_c2_bm_bist] delay_north delay_south
set macro_area 0.0
foreach {inst halos_x} [list $coherent 1 $waveforms 1 $delay_north 2 $delay_south 2] {
    set master [$inst getMaster]
    set blocked_x [expr {[microns [$master getWidth]] + $halos_x * $halo}]
    set blocked_y [expr {ceil(([microns [$master getHeight]] + $halo) / $row_height) * $row_height}]
    set macro_area [expr {$macro_area + $blocked_x * $blocked_y}]
}
set core_area [expr {$cell_area * $growth / $utilization + $macro_area}]
set sized_height [expr {round(sqrt($core_area / $aspect) / $row_height) * $row_height}]
set sized_width [expr {ceil($core_area / $sized_height / $site_width) * $site_width}]
set core_width 1380.00
set core_height 1062.18
set margin_x [expr {10 * $site_width}]
set width [expr {$core_width + 2 * $margin_x}]
set height [expr {$core_height + 2 * $row_height}]
puts [format "Outline: cells %.0f um2, macros with halos %.0f um2, core sized %.2f x %.2f um, held %.2f x %.2f um, die %.2f x %.2f um" \
    $cell_area $macro_area $sized_width $sized_height $core_width $core_height $width $height]

# Synthesis buffers go, since repair after placement buffers by distance.
# Every tied pin gets its own tie cell, which also frees the tied scan
# outputs for stitching.
remove_buffers
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

# The core keeps one row and ten sites clear of each edge for the pins.
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $width $height] \
    -core_area [list $margin_x $row_height [expr {$width - $margin_x}] [expr {$height - $row_height}]]

# TRACKS
# Metal1 to Metal5 share one grid, which puts every cell pin on a track.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal Metal1-Metal5 -clock Metal2-Metal5

# MACROS
# The memories sit on the north and south edges with their pins, all on the
# bottom edge of the macro, turned towards the logic in the middle. The south
# row ends short of the pin corner at the south-east.
set core [[ord::get_db_block] getCoreArea]
set left [microns [$core xMin]]
set bottom [microns [$core yMin]]
set top [microns [$core yMax]]

proc place_memory {inst x y orientation} {
    set x [expr {ceil($x / 0.48) * 0.48}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    return [microns [[$inst getBBox] xMax]]
}

set right [place_memory $coherent $left [expr {$top - [microns [[$coherent getMaster] getHeight]]}] R0]
place_memory $delay_north [expr {$right + 2 * $halo}] [expr {$top - [microns [[$delay_north getMaster] getHeight]]}] R0
set right [place_memory $waveforms $left $bottom MX]
place_memory $delay_south [expr {$right + 2 * $halo}] $bottom MX
check_macros

# ROWS
cut_rows -halo_width_x $halo -halo_width_y $halo

save_stage floorplan
