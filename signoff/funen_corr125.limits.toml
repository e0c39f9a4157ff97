kind = "block"
kit = "ihp-sg13g2"
cells = 20000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 8.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "dir_fclk"
modes = ["func"]
period_ns = 24.4379
uncertainty_ns = [0.05, 0.734]

[[timing.clock]]
name = "ref_fclk"
modes = ["func"]
period_ns = 24.4379
uncertainty_ns = [0.05, 0.734]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.60]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.20]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr", "reg_wdata"]
modes = ["func"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = ["reg_ack", "reg_rdata"]
modes = ["func"]
output_ns = [0.0, 9.0]

[[timing.port]]
name = ["wf_data", "wf_valid", "wf_last"]
modes = ["func"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["wf_ready", "epoch"]
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["dir_data", "ref_data"]
modes = ["func"]
input_ns = [4.0, 8.219]
both_edges = true
against = "pin"

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
optional = true
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]

[[goal]]
figure = "bench_channel_msps"
min = 40.9

[[goal]]
figure = "die_area_um2"
max = 7400000

[[goal]]
figure = "power_mw"
max = 62.0
