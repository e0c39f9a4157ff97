# CLOCKS
create_clock -name core_clk -period 8.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.24 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Every clock pin, ports and tree cells included, is held to 0.15 ns. The
# slowest planned stage of the tree gives about 0.12 ns at the slow corner,
# and the rest is kept for routing detours.
set_max_transition -clock_path 0.15 [all_clocks]

# MODE
# Functional mode holds the scan controls low, so every clock gate follows its
# functional enable.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ENVIRONMENT
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# BOUNDARY
# Both sides of every partition port are registered. The top delivers an input
# at the pin 4.8 ns after the mean clock arrival, and takes an output that is
# at the pin 2.4 ns after it, which leaves the top 5.6 ns of the period.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set inputs [get_ports {rst_n smp_* epoch cfg_sel cfg_write cfg_read cfg_addr* cfg_wdata* cfg_rdata_in* wf_ready scan_in*}]
set_input_delay {*}$core -max 4.8 $inputs
set_input_delay {*}$core -min 0.0 $inputs
set_output_delay {*}$core -max 5.6 [all_outputs]
set_output_delay {*}$core -min 0.0 [all_outputs]

# DELAY LINE READ
# The 1024x16's read output is taken by the estimate register at the second
# edge after the read, and its bank takes no access in the cycle between, as
# make prove-delay-read shows. Its paths therefore get two cycles for setup,
# and hold stays at the read's own edge.
set read_banks [get_cells -filter "ref_name == RM_IHPSG13_1P_1024x16_c2_bm_bist" *]
set_multicycle_path 2 -setup -from $read_banks
set_multicycle_path 1 -hold -from $read_banks
