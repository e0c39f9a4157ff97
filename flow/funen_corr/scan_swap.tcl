source flow/common/stage.tcl
source flow/common/scan.tcl
open_stage floorplan

# SCAN FLOPS
# Every flop of the top becomes sg13g2_sdfrbpq_1 with its enable on scan_en.
# The scan inputs stay open until the chains are stitched by location after
# global placement.
swap_scan_flops sg13g2_dfrbpq_* sg13g2_sdfrbpq_1 scan_en

save_stage scan_swap
