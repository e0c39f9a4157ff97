source flow/common/stage.tcl
open_stage pdn

# GLOBAL PLACEMENT
# The target density sits a little above the 54% utilization, so that the
# clusters of the lag bank spread into the halo-free middle.
global_placement -density 0.62 -pad_left 1 -pad_right 1

save_stage place_global
