[tasks]
prove
bad

[options]
prove: mode prove
prove: depth 8
bad: mode bmc
bad: depth 200
bad: aigsmt z3
multiclock on
timeout 600

[engines]
prove: smtbmc z3
bad: abc bmc3

[script]
read_verilog -formal clock_toggle.v
read_slang -j 1 --top edge_loop clock_gate.sv scan_cells.v edge_loop.sv edge_count.sv
prep -top edge_loop

[files]
rtl/lib/clock_gate.sv
scripts/scan_cells.v
rtl/chan/edge_loop.sv
tests/formal/clock_toggle.v
tests/formal/edge_count.sv
