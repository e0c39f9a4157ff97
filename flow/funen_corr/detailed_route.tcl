source flow/common/stage.tcl
open_clocked_modes global_route

# FILL
# Plain fill cells go in before the wires. The kit's decap cells are left
# out, because beside some cells they break its Metal1 spacing rule M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# DETAILED ROUTE
set_routing_layers -signal Metal1-TopMetal1 -clock Metal2-TopMetal1
detailed_route -output_drc $::env(REPORTS_DIR)/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer TopMetal1 \
    -droute_end_iter 64 -verbose 1

# ROUTED BUDGETS
# The port budgets count from the mean clock arrival as it stood when the
# constraints were read, which on opening this stage came from unrouted
# wires and chose another reference flop than sign-off does. They are read
# again on the extracted layout. Without this a scan input path kept 0.105 ns
# of hold here and missed by 0.008 ns at sign-off (run R19a).
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
set_mode shift
read_constraints $::env(SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]
set_mode func
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# ROUTED REPAIR
# Long nets along the strips are judged again on extracted wires, with the
# same 15% in hand for slew and load, and the changed nets are routed anew.
# Setup keeps 0.8 ns in hand, because sign-off extracts the slow corner about
# 11% higher. A scan output path of 4.9 ns of buffered wire met by 0.72 ns here
# and missed by 0.15 ns at sign-off (run R10d), and at 64 lags a delay model
# path met by 0.54 ns here kept only 0.29 ns there, under the 0.3 ns that the
# specification keeps for ECOs. Hold keeps 0.1 ns, because
# sign-off's fast corner extracts lower, and a scan input path kept 0.05 ns
# here and missed by 0.007 ns there (run R17).
repair_routed_timing -extract_args [list -ext_model_file $::env(RCX_RULES)] -setup_margin 0.8 \
    -design_args {-slew_margin 15 -cap_margin 15 -max_wire_length 500} -hold_args {-hold_margin 0.1}
check_antennas -report_file $::env(REPORTS_DIR)/antenna.rpt

save_stage detailed_route
