[tasks]
prove
bad

[options]
prove: mode prove
prove: depth 16
bad: mode bmc
bad: depth 40
bad: aigsmt z3
multiclock on
timeout 300

[engines]
prove: smtbmc z3
bad: abc bmc3

# The 1024x16 macros are cut, so their read data is free in every step and
# the checks hold for any value that a bank returns.
[script]
read_verilog -formal clock_toggle.v
read_verilog -lib -DFUNCTIONAL RM_IHPSG13_1P_1024x16_c2_bm_bist.v
read_slang -j 1 --top delay_line clock_gate.sv scan_cells.v sram_1024x16.sv delay_line.sv read_spacing.sv write_rule.sv delay_read.sv
prep -top delay_line
cutpoint -blackbox
flatten
opt_clean

[files]
rtl/lib/clock_gate.sv
scripts/scan_cells.v
rtl/chan/sram_1024x16.sv
rtl/chan/delay_line.sv
macros/RM_IHPSG13_1P_1024x16_c2_bm_bist.v
tests/formal/clock_toggle.v
tests/formal/read_spacing.sv
tests/formal/write_rule.sv
tests/formal/delay_read.sv
