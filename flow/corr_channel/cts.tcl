source flow/common/stage.tcl
read_corners
read_db $::env(RESULTS_DIR)/place.odb
set_extraction_rules_file $::env(RCX_RULES)
read_constraints $::env(SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)

# CLOCK TREE
# The Liberty fanout limit of 8 holds on clock nets too, so no leaf buffer
# drives more than eight sinks. The skew bound keeps the tree builder from
# spending skew on data paths, which the top's balance could not follow.
# A limit on the distance between buffers is left out, because it made the
# tree three times deeper and 0.6 ns later.
# The builder aims at 0.12 ns, a fifth inside the constraints' clock-path
# limit. At the limit itself the worst clock pin came to 0.134 ns at
# sign-off, too close for a tree that the next placement can change. The
# constraints read again below restore the limit for the repairs.
estimate_parasitics -placement
set_max_transition -clock_path 0.12 [all_clocks]
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.15
report_cts -out_file $::env(REPORTS_DIR)/cts.rpt

# CONSTRAINTS AGAIN
# Port budgets now count from the mean arrival at the flops.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -clock core_clk -digits 3

# REPAIR
# Hold is repaired with 0.1 ns in hand, since the SRAM inputs need about
# that much more at sign-off than the placement estimate shows. Setup gets
# the margin of the global route's repair.
repair_design
repair_timing -setup -skip_pin_swap -setup_margin 0.6
repair_timing -hold -hold_margin 0.1

# LEGALIZE
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies {}

# REPORTS
estimate_parasitics -placement
report_clock_latency -clock core_clk -digits 3
report_placement $::env(REPORTS_DIR)/cts.rpt.summary

save_stage cts
