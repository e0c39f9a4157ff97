source flow/common/stage.tcl
open_stage scan_swap

# PIN CORNER
# All ports lie in the macro-free south-east corner, which the four copies
# turn towards the centre of the array. The south edge faces the horizontal
# channel to the sample pairer (west) and the stream mux (east). The east edge
# faces the vertical channel to the register bank (north) and to the clock,
# reset and scan entry (south).
set die [[ord::get_db_block] getDieArea]
set width [microns [$die xMax]]

set_io_pin_constraint -region bottom:[expr {$width - 150}]-[expr {$width - 5}] \
    -pin_names [get_ports {smp_* epoch wf_*}]
set_io_pin_constraint -region right:5-300 \
    -pin_names [get_ports {rst_n cfg_* scan_* test_mode}]

# The clock pin sits next to the corner, where the top's trunk arrives. Its
# shape is that of the other pins, and lies wholly inside the die.
place_pin -pin_name core_clk -layer Metal3 -location [list [expr {$width - 0.36}] 6.30] -pin_size {0.72 0.2}

place_pins -hor_layers Metal3 -ver_layers Metal4 -min_distance 2 -min_distance_in_tracks

save_stage pins
