# CLOCKS
# The clock mux at each clock's entry hands every domain the scan clock.
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.20 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# Every clock pin, ports and tree cells included, is held to 0.15 ns. The
# slowest planned stage of the tree gives about 0.12 ns at the slow corner,
# and the rest is kept for routing detours.
set_max_transition -clock_path 0.15 [all_clocks]

# MODE
# Shift mode holds the scan controls high, so every clock mux passes the scan
# clock, every reset synchroniser stays inactive, every clock gate stays open
# and every flop takes its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ENVIRONMENT
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# PORTS
source /opt/signoff/sdc.tcl
set shift [at_mean_arrival scan_clk]
set inputs [get_ports {dir_data* ref_data* dir_rst_n ref_rst_n reg_rst_n core_rst_n reg_req reg_write reg_addr* reg_wdata* wf_ready epoch scan_in*}]
set_input_delay {*}$shift -max 12.0 $inputs
set_input_delay {*}$shift -min 0.0 $inputs
set_output_delay {*}$shift -max 12.0 [all_outputs]
set_output_delay {*}$shift -min 0.0 [all_outputs]
