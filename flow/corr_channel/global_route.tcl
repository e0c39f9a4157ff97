source flow/common/stage.tcl
open_clocked_stage cts

# CAPACITY
# Metal2 carries most pin access and Metal3 the next, so their global
# capacity is cut hardest. Detailed routing then finds room where the
# guides send it and ends in far fewer rounds.
set_routing_layers -signal Metal1-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# GLOBAL ROUTE
# The route stops with an error on any overflow that is left.
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt -verbose

# REPAIR
# Timing on the routes, with hold again at 0.1 ns in hand. Setup is repaired
# to 0.6 ns, because this estimate read 0.17 ns better than sign-off on the
# first routed layout at 8 ns, and sign-off must keep 0.3 ns for a later ECO.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap -setup_margin 0.6
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental

# ANTENNAS
repair_antennas sg13g2_antennanp -ratio_margin 10
check_placement
check_antennas -report_file $::env(REPORTS_DIR)/antenna_global.rpt

# REPORTS
estimate_parasitics -global_routing
report_placement $::env(REPORTS_DIR)/global_route.rpt

save_stage global_route
