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
check_antennas -report_file $::env(REPORTS_DIR)/antenna.rpt

save_stage detailed_route
