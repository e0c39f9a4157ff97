source flow/common/stage.tcl
open_clocked_modes eco

# FILL
# Gaps that antenna repair left get fill too. Every new cell then takes its
# supplies.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
check_supplies {}

# FINAL DATABASE
# The database and the DEF are written ahead of extraction, which drops the
# router's patches.
set final [file dirname $::env(RESULTS_DIR)]/final
file mkdir $final
write_db $final/final.odb
write_def $final/final.def
write_verilog $final/final.v
write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_* sg13g2_antennanp} $final/final_pg.v

# CHECKS
detailed_route -check_only -output_drc $::env(REPORTS_DIR)/final_drc.rpt
check_antennas -report_file $::env(REPORTS_DIR)/final_antenna.rpt

# TIMING
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
report_clock_latency -clock core_clk -digits 3
report_placement $::env(REPORTS_DIR)/final.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/final_limits.rpt
