# CLOCKS
# The partition's only clock pin carries the scan clock in shift mode.
create_clock -name scan_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 1.20 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# Every clock pin, ports and tree cells included, is held to 0.15 ns. The
# slowest planned stage of the tree gives about 0.12 ns at the slow corner,
# and the rest is kept for routing detours.
set_max_transition -clock_path 0.15 [all_clocks]

# MODE
# Shift mode holds the scan controls high, so every flop takes its scan input
# and every clock gate stays open.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ENVIRONMENT
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# BOUNDARY
source /opt/signoff/sdc.tcl
set shift [at_mean_arrival scan_clk]
set inputs [get_ports {rst_n smp_* epoch cfg_sel cfg_write cfg_read cfg_addr* cfg_wdata* cfg_rdata_in* wf_ready scan_in*}]
set_input_delay {*}$shift -max 12.0 $inputs
set_input_delay {*}$shift -min 0.0 $inputs
set_output_delay {*}$shift -max 12.0 [all_outputs]
set_output_delay {*}$shift -min 0.0 [all_outputs]
