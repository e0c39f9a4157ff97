source flow/common/stage.tcl
source flow/common/scan.tcl
open_stage spares

# CHAINS
# The flops split into a west and an east half of equal count, and each half
# is walked from its scan input in the pin corner. The partition has no
# synchronisers, so any flop may end a chain.
set flops [lsort -command compare_x [instances_of sg13g2_sdfrbpq_1]]
set half [expr {([llength $flops] + 1) / 2}]
set west [lrange $flops 0 [expr {$half - 1}]]
set east [lrange $flops $half end]
stitch_chain [chain_order $west [port_location scan_in\[0\]]] scan_in\[0\] scan_out\[0\]
stitch_chain [chain_order $east [port_location scan_in\[1\]]] scan_in\[1\] scan_out\[1\]

check_endpoints
save_stage scan_stitch
write_verilog $::env(RESULTS_DIR)/scan_stitch.v
