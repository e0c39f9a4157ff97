source flow/common/stage.tcl
open_stage scan_swap

# PIN SIDES
# Each interface lies on the side of the strip that serves it. The links
# enter on the west, the register port on the north, and the stream leaves
# the middle of the east edge, where the horizontal channel brings the
# partitions' waveform data, so that the stream mux stays near the channel's
# mouth. The core clock enters at the middle of the south edge, below the
# vertical channel that carries its trunk to the centre of the array, beside
# the reset, scan and test pins.
#
# The pin placer put every pin in release 1.1 within those sides, and the
# chip is built against those places. Each pin now goes back to its place in
# that release, since the placer moves pins whenever the netlist changes.
source flow/funen_corr/pin_places.tcl

save_stage pins
