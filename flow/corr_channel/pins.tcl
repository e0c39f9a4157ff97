source flow/common/stage.tcl
open_stage scan_swap

# PIN CORNER
# All ports lie in the macro-free south-east corner, which the four copies
# turn towards the centre of the array. The south edge faces the horizontal
# channel to the sample pairer (west) and the stream mux (east). The east edge
# faces the vertical channel to the register bank (north) and to the clock,
# reset and scan entry (south). The clock pin sits next to the corner, where
# the top's trunk arrives.
#
# The pin placer put every pin in release 1.1 within those sides, and the top
# and its hand-off are built against those places. Each pin now goes back to
# its place in that release, since the placer moves pins whenever the netlist
# changes.
source flow/corr_channel/pin_places.tcl

save_stage pins
