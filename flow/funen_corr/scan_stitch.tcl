source flow/common/stage.tcl
source flow/common/scan.tcl
open_stage spares

# CHAINS
# Chains 0 to 7 pass through the partitions as the RTL wires them. The top's
# core clock flops split into a west and an east half for chains 8 and 9.
# Chain 10 runs through the zenith, nadir and register bus segments in turn,
# with a lockup latch after each of the first two.
set core [clock_flops core_clk]
set flops [lsort -command compare_x $core]
set half [expr {([llength $flops] + 1) / 2}]
stitch_chain [chain_order [lrange $flops 0 [expr {$half - 1}]] [port_location scan_in\[8\]]] scan_in\[8\] scan_out\[8\]
stitch_chain [chain_order [lrange $flops $half end] [port_location scan_in\[9\]]] scan_in\[9\] scan_out\[9\]

set start [port_location scan_in\[10\]]
set segments {}
foreach clock {dir_fclk ref_fclk reg_clk} {
    set segment [chain_order [clock_flops $clock] $start]
    lappend segments $segment
    set start [location [lindex $segment end]]
}
stitch_segments $segments sg13g2_dllrq_1 scan_in\[10\] scan_out\[10\]

check_endpoints
save_stage scan_stitch
write_verilog $::env(RESULTS_DIR)/scan_stitch.v
