[tasks]
prove
bad

[options]
prove: mode prove
prove: depth 20
bad: mode bmc
bad: depth 420
bad: aigsmt z3
multiclock on
prove: timeout 600
bad: timeout 900

[engines]
prove: smtbmc z3
bad: abc bmc3

# The delay-line macros hold only estimate values and the lag sums only
# data, which no check looks at, so both are cut.
[script]
read_verilog -formal clock_toggle.v
read_verilog -sv -lib sram_1024x16.sv
prove: read_slang -j 1 --top dump_cone clock_gate.sv scan_cells.v ref_tracker.sv delay_line.sv lag_group.sv lag_bank.sv dump_queue.sv coherent_sum.sv channel_inputs.sv lag_line.sv dump_pipeline.sv dump_cone.sv read_spacing.sv lag0_estimate.sv
bad: read_slang -j 1 -D STEADY_PAIRS --top dump_cone clock_gate.sv scan_cells.v ref_tracker.sv delay_line.sv lag_group.sv lag_bank.sv dump_queue.sv coherent_sum.sv channel_inputs.sv lag_line.sv dump_pipeline.sv dump_cone.sv read_spacing.sv lag0_estimate.sv
prep -top dump_cone
cutpoint -blackbox
flatten
cutpoint w:*u_group.sum_*
opt_clean

[files]
rtl/lib/clock_gate.sv
scripts/scan_cells.v
rtl/chan/sram_1024x16.sv
rtl/chan/ref_tracker.sv
rtl/chan/delay_line.sv
rtl/chan/lag_group.sv
rtl/chan/lag_bank.sv
rtl/chan/dump_queue.sv
rtl/chan/coherent_sum.sv
tests/formal/clock_toggle.v
tests/formal/channel_inputs.sv
tests/formal/lag_line.sv
tests/formal/dump_pipeline.sv
tests/formal/dump_cone.sv
tests/formal/read_spacing.sv
tests/formal/lag0_estimate.sv
