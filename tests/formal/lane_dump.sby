[tasks]
prove
bad

[options]
prove: mode prove
prove: depth 12
bad: mode bmc
bad: depth 160
bad: aigsmt z3
multiclock on
timeout 600

[engines]
prove: smtbmc z3
bad: abc bmc3

# The lag sums hold only data, which no check looks at, so they are cut.
[script]
read_verilog -formal clock_toggle.v
read_slang -j 1 --top lane_cone clock_gate.sv scan_cells.v ref_tracker.sv lag_group.sv lag_bank.sv channel_inputs.sv lag_line.sv lane_dump.sv
prep -top lane_cone
flatten
cutpoint w:*u_group.sum_*
opt_clean

[files]
rtl/lib/clock_gate.sv
scripts/scan_cells.v
rtl/chan/ref_tracker.sv
rtl/chan/lag_group.sv
rtl/chan/lag_bank.sv
tests/formal/clock_toggle.v
tests/formal/channel_inputs.sv
tests/formal/lag_line.sv
tests/formal/lane_dump.sv
