source flow/common/stage.tcl
open_stage scan_stitch

# REPAIR
# Buffer trees for scan_en and the other wide nets come in here.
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
