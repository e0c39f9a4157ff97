source flow/common/stage.tcl
open_stage pdn

# GLOBAL PLACEMENT
global_placement -density 0.62 -pad_left 1 -pad_right 1

save_stage place_global
