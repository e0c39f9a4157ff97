source flow/common/stage.tcl
open_stage scan_stitch

# REPAIR
# Every port that switches gets a buffer of its own, since outputs straight
# from their flops failed sign-off's check of port buffers. Buffer trees for
# scan_en and the other wide nets come in here.
buffer_ports
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap

# LEGALIZE
detailed_placement
optimize_mirroring
check_placement -verbose
check_endpoints

# Cells that repair added take their supplies here.
global_connect
check_supplies {}

# REPORTS
estimate_parasitics -placement
report_placement $::env(REPORTS_DIR)/place.rpt

save_stage place
write_verilog $::env(RESULTS_DIR)/place.v
