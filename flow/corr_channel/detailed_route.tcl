source flow/common/stage.tcl
open_clocked_stage global_route

# FILL
# Plain fill cells go in before the wires. The kit's decap cells are left
# out, because beside some cells they break its Metal1 spacing rule M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# DETAILED ROUTE
set_routing_layers -signal Metal1-Metal5 -clock Metal2-Metal5
detailed_route -output_drc $::env(REPORTS_DIR)/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
    -droute_end_iter 64 -verbose 1

# ROUTED REPAIR
# The port budgets are read again on the extracted layout, since they count
# from the mean clock arrival. Setup keeps 0.8 ns in hand, as in the top,
# because sign-off extracts the slow corner 12% higher. On the first routed
# layout at 8 ns a weak gate on a 230 um net of the power sum's shift met by
# 0.53 ns here and by 0.30 ns at sign-off, and the repair at global route,
# whose estimate gave 0.83 ns, had left it alone.
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
repair_routed_timing -extract_args [list -ext_model_file $::env(RCX_RULES)] -setup_margin 0.8 \
    -design_args {-slew_margin 15 -cap_margin 15} -hold_args {-hold_margin 0.1}
check_antennas -report_file $::env(REPORTS_DIR)/antenna.rpt

save_stage detailed_route
