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

# Synthesis buffers go, since repair after placement buffers by distance.
# Every tied pin gets its own tie cell, which also frees the tied scan
# outputs for stitching.
remove_buffers
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

# OUTLINE
# The die is redrawn from each synthesis for 54% utilization of the core
# less macros and halos. The core keeps one row and ten sites clear of the
# edge for the pins.
set width 1387.20
set height 1065.96
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $width $height] \
    -core_area [list 4.80 3.78 [expr {$width - 4.80}] [expr {$height - 3.78}]]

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
set halo 20.0

set coherent [lindex [instances_of RM_IHPSG13_1P_64x64_c2_bm_bist] 0]
set waveforms [lindex [instances_of RM_IHPSG13_2P_256x32_c2_bm_bist] 0]
lassign [instances_of RM_IHPSG13_1P_1024x16_c2_bm_bist] delay_north delay_south

proc place_memory {inst x y orientation} {
    set x [expr {ceil($x / 0.48) * 0.48}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    return [microns [[$inst getBBox] xMax]]
}

set right [place_memory $coherent $left [expr {$top - 64.36}] R0]
place_memory $delay_north [expr {$right + 2 * $halo}] [expr {$top - 336.46}] R0
set right [place_memory $waveforms $left $bottom MX]
place_memory $delay_south [expr {$right + 2 * $halo}] $bottom MX
check_macros

# ROWS
cut_rows -halo_width_x $halo -halo_width_y $halo

save_stage floorplan
