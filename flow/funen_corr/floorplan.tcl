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
remove_buffers
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

# OUTLINE
# The four partitions form a 2x2 array with a strip of top logic on each
# side: the links, FIFOs and pairer on the west, the register port, bank and
# delay model on the north, the stream mux on the east, and clock entry,
# resets and scan ports on the south. The channels stay just under 40 um so
# that each copy's origin, and with it every mirrored pin, lies on the track
# grid. The east and north strips, at least 140 and 100 um, are widened to
# whole sites and rows.
set partition [[ord::get_db] findMaster corr_channel]
set block_width [microns [$partition getWidth]]
set block_height [microns [$partition getHeight]]
set west 120.00
set south 40.32
set channel_x 39.84
set channel_y 39.90
set site_width 0.48
set row_height 3.78
set width [expr {ceil(($west + 2 * $block_width + $channel_x + 140.0) / $site_width - 1e-6) * $site_width}]
set height [expr {ceil(($south + 2 * $block_height + $channel_y + 100.0) / $row_height - 1e-6) * $row_height}]
set east [expr {$width - $west - 2 * $block_width - $channel_x}]
set north [expr {$height - $south - 2 * $block_height - $channel_y}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $width $height] \
    -core_area [list 4.80 3.78 [expr {$width - 4.80}] [expr {$height - 3.78}]]

# TRACKS
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal Metal1-TopMetal1 -clock Metal2-TopMetal1

# PARTITIONS
# Each copy is turned so that its south-east pin corner faces the centre of
# the array, where the core clock trunk ends.
lassign [instances_of corr_channel] chan0 chan1 chan2 chan3
set left $west
set right [expr {$west + $block_width + $channel_x}]
set lower $south
set upper [expr {$south + $block_height + $channel_y}]
foreach {inst x y orientation} [list \
        $chan0 $left $upper R0 \
        $chan1 $right $upper MY \
        $chan2 $left $lower MX \
        $chan3 $right $lower R180] {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}
check_macros

# ROWS AND CHANNELS
# The channels take only the buffers that repair puts on the long nets to
# the partitions, so global placement keeps the logic in the strips.
cut_rows
set middle_x [expr {$west + $block_width}]
set middle_y [expr {$south + $block_height}]
create_blockage -soft -region [list $middle_x $south [expr {$middle_x + $channel_x}] [expr {$height - $north}]]
create_blockage -soft -region [list $west $middle_y [expr {$width - $east}] [expr {$middle_y + $channel_y}]]

# Legalization slid cells from the strips a micron into the channel mouths,
# since the rows run on. The first 5 um of each mouth is closed. The stream
# mux's registers crowd the east mouth, and a clock gate slid 13.4 um into it
# after the tree (run R37), so the first 25 um of that mouth is closed.
set mouth 5.0
set east_mouth 25.0
create_blockage -region [list $middle_x $south [expr {$middle_x + $channel_x}] [expr {$south + $mouth}]]
create_blockage -region [list $middle_x [expr {$height - $north - $mouth}] [expr {$middle_x + $channel_x}] [expr {$height - $north}]]
create_blockage -region [list $west $middle_y [expr {$west + $mouth}] [expr {$middle_y + $channel_y}]]
create_blockage -region [list [expr {$width - $east - $east_mouth}] $middle_y [expr {$width - $east}] [expr {$middle_y + $channel_y}]]

save_stage floorplan
