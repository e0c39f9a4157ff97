# CLOCKS
create_clock -name core_clk -period 8.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.24 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

create_clock -name dir_fclk -period 24.4379 [get_ports dir_fclk]
create_clock -name ref_fclk -period 24.4379 [get_ports ref_fclk]
set_clock_uncertainty -setup 0.734 [get_clocks {dir_fclk ref_fclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {dir_fclk ref_fclk}]

create_clock -name reg_clk -period 20.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.60 [get_clocks reg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks reg_clk]

# Every clock pin, ports and tree cells included, is held to 0.15 ns. The
# slowest planned stage of the tree gives about 0.12 ns at the slow corner,
# and the rest is kept for routing detours.
set_max_transition -clock_path 0.15 [all_clocks]

# MODE
# Functional mode holds the scan controls low, so every clock mux passes its
# functional clock and every clock gate follows its functional enable.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ENVIRONMENT
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

source /opt/signoff/sdc.tcl

# SAMPLE LINKS
# Each lane is valid 4.0 ns either side of both edges of its forwarded clock,
# timed at the clock pin: I on the rising edge and Q on the falling edge.
foreach link {dir ref} {
    set lanes [get_ports ${link}_data*]
    set_input_delay -clock ${link}_fclk -max 8.219 $lanes
    set_input_delay -clock ${link}_fclk -min 4.0 $lanes
    set_input_delay -clock ${link}_fclk -clock_fall -add_delay -max 8.219 $lanes
    set_input_delay -clock ${link}_fclk -clock_fall -add_delay -min 4.0 $lanes
}

# REGISTER PORT
set bus [at_mean_arrival reg_clk]
set_input_delay {*}$bus -max 8.0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$bus -min 0.0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$bus -max 9.0 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$bus -min 0.0 [get_ports {reg_ack reg_rdata*}]

# WAVEFORM STREAM AND EPOCH
set core [at_mean_arrival core_clk]
set_output_delay {*}$core -max 4.5 [get_ports {wf_data* wf_valid wf_last}]
set_output_delay {*}$core -min 0.0 [get_ports {wf_data* wf_valid wf_last}]
set_input_delay {*}$core -max 5.0 [get_ports {wf_ready epoch}]
set_input_delay {*}$core -min 0.0 [get_ports {wf_ready epoch}]

# SCAN PORTS
# The chains are idle in this mode, and their ports get the budget of the
# clock that each chain end meets, so that no path through them stays untimed
# and none crosses clocks. Chains 0 to 9 run on the core clock. Chain 10
# starts in the zenith link segment and ends in the register bus segment.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 10} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 5.0 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0.0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 5.0 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0.0 [get_ports $core_scan_out]

set zenith [at_mean_arrival dir_fclk]
set_input_delay {*}$zenith -max 5.0 [get_ports "scan_in\[10\]"]
set_input_delay {*}$zenith -min 0.0 [get_ports "scan_in\[10\]"]
set_output_delay {*}$bus -max 5.0 [get_ports "scan_out\[10\]"]
set_output_delay {*}$bus -min 0.0 [get_ports "scan_out\[10\]"]

# RESETS
# Every reset is sampled by flops in the domain that it resets, and the bus
# side also samples the core reset. Every path from a reset pin ends at a
# synchroniser, so it is bounded in length and has no hold check. Each reset
# is given to its sampling clocks, which makes its path into each first flop a
# timed path under that bound.
set resets [get_ports {core_rst_n dir_rst_n ref_rst_n reg_rst_n}]
set_input_delay 0.0 -clock core_clk [get_ports {core_rst_n dir_rst_n ref_rst_n}]
set_input_delay 0.0 -clock reg_clk [get_ports reg_rst_n]
set_input_delay 0.0 -clock reg_clk -add_delay [get_ports core_rst_n]
set_max_delay 8.0 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# CROSSINGS
# Every crossing between the core clock and the link and bus clocks passes a
# two-flop synchroniser, a Gray pointer or a held word that a synchronised
# handshake qualifies, so each is bounded to one core period and has no hold
# check.
foreach other {dir_fclk ref_fclk reg_clk} {
    set_max_delay 8.0 -ignore_clock_latency -from [get_clocks $other] -to [get_clocks core_clk]
    set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks $other]
    set_false_path -hold -from [get_clocks $other] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks $other]
}

# The third scan chain passes from the zenith to the nadir segment and from the
# nadir to the register bus segment through lockup latches. Those paths carry
# only scan data, and are bounded as the other crossings are.
foreach {from to} {dir_fclk ref_fclk ref_fclk reg_clk} {
    set_max_delay 8.0 -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}
