[tasks]
prove
bad

[options]
prove: mode prove
prove: depth 10
bad: mode bmc
bad: depth 60
bad: aigsmt z3
multiclock on
timeout 600

[engines]
prove: smtbmc z3
bad: abc bmc3

# The channel front binds its W-chip rule into the tracker, so the tracker is
# read although the direct path does not use it.
[script]
read_verilog -formal clock_toggle.v
read_slang -j 1 --top direct_path clock_gate.sv scan_cells.v code_nco.sv pcode_gen.sv w_integrator.sv ref_tracker.sv channel_inputs.sv direct_path.sv write_rule.sv write_spacing.sv
prep -top direct_path

[files]
rtl/lib/clock_gate.sv
scripts/scan_cells.v
rtl/chan/code_nco.sv
rtl/chan/pcode_gen.sv
rtl/chan/w_integrator.sv
rtl/chan/ref_tracker.sv
tests/formal/clock_toggle.v
tests/formal/channel_inputs.sv
tests/formal/direct_path.sv
tests/formal/write_rule.sv
tests/formal/write_spacing.sv
