[tasks]
prove
bad

[options]
prove: mode prove
prove: depth 16
bad: mode bmc
bad: depth 120
bad: aigsmt z3
multiclock on
prove: timeout 600
bad: timeout 900

[engines]
prove: smtbmc z3
bad: abc bmc3

# The 1024x16 macros are cut and the shadow word stands in for their
# contents. The tracker is read only for the W-chip rule that the channel
# front binds into it.
[script]
read_verilog -formal clock_toggle.v
read_verilog -lib -DFUNCTIONAL RM_IHPSG13_1P_1024x16_c2_bm_bist.v
read_slang -j 1 --top held_estimate clock_gate.sv scan_cells.v code_nco.sv pcode_gen.sv w_integrator.sv ref_tracker.sv sram_1024x16.sv delay_line.sv channel_inputs.sv direct_path.sv read_spacing.sv write_rule.sv write_spacing.sv held_estimate.sv
prep -top held_estimate
cutpoint -blackbox
flatten
opt_clean

[files]
rtl/lib/clock_gate.sv
scripts/scan_cells.v
rtl/chan/code_nco.sv
rtl/chan/pcode_gen.sv
rtl/chan/w_integrator.sv
rtl/chan/ref_tracker.sv
rtl/chan/sram_1024x16.sv
rtl/chan/delay_line.sv
macros/RM_IHPSG13_1P_1024x16_c2_bm_bist.v
tests/formal/clock_toggle.v
tests/formal/channel_inputs.sv
tests/formal/direct_path.sv
tests/formal/read_spacing.sv
tests/formal/write_rule.sv
tests/formal/write_spacing.sv
tests/formal/held_estimate.sv
