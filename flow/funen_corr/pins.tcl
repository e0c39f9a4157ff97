source flow/common/stage.tcl
open_stage scan_swap

lassign [instances_of corr_channel] chan0 chan1 chan2

# PIN SIDES
# Each interface lies on the side of the strip that serves it. The stream
# leaves the middle of the east edge, where the horizontal channel brings
# the partitions' waveform data, so that the stream mux stays near the
# channel's mouth. The core clock enters at the middle of the south edge,
# below the vertical channel that carries its trunk to the centre of the
# array.
set middle [expr {([microns [[$chan0 getBBox] yMin]] + [microns [[$chan2 getBBox] yMax]]) / 2}]
set stream_low [expr {round($middle - 150)}]
set stream_high [expr {round($middle + 150)}]

set_io_pin_constraint -region left:* -pin_names [get_ports {dir_* ref_*}]
set_io_pin_constraint -region top:* -pin_names [get_ports reg_*]
set_io_pin_constraint -region right:$stream_low-$stream_high -pin_names [get_ports {wf_* epoch}]
set_io_pin_constraint -region bottom:* -pin_names [get_ports {core_rst_n scan_* test_mode}]

set trunk [expr {([microns [[$chan0 getBBox] xMax]] + [microns [[$chan1 getBBox] xMin]]) / 2}]
place_pin -pin_name core_clk -layer Metal4 -location [list [expr {round($trunk / 0.48) * 0.48}] 0.36] -pin_size {0.2 0.72}

place_pins -hor_layers Metal3 -ver_layers Metal4 -min_distance 2 -min_distance_in_tracks

save_stage pins
