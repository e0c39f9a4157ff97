[tasks]
prove
bad

[options]
prove: mode prove
prove: depth 2
bad: mode bmc
bad: depth 4
multiclock on
timeout 600

[engines]
smtbmc z3

[script]
read_verilog -formal clock_toggle.v
read_slang -j 1 --top delay_model clock_gate.sv scan_cells.v delay_model.sv delay_sum.sv
prep -top delay_model

[files]
rtl/lib/clock_gate.sv
scripts/scan_cells.v
rtl/top/delay_model.sv
tests/formal/clock_toggle.v
tests/formal/delay_sum.sv
