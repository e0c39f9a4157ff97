[tasks]
prove
bad
seventy

[options]
prove: mode prove
prove: depth 2
bad: mode bmc
bad: depth 400
bad: aigsmt z3
seventy: mode bmc
seventy: depth 780
seventy: aigsmt z3
multiclock on
prove: timeout 300
bad: timeout 900
seventy: timeout 3600

[engines]
prove: smtbmc z3
bad: abc bmc3
seventy: abc bmc3

[script]
read_verilog -formal clock_toggle.v
prove: read_slang -j 1 --top code_cone clock_gate.sv scan_cells.v code_nco.sv pcode_gen.sv ref_tracker.sv w_chip_pairs.sv
bad: read_slang -j 1 -D STEADY_PAIRS --top code_cone clock_gate.sv scan_cells.v code_nco.sv pcode_gen.sv ref_tracker.sv w_chip_pairs.sv
seventy: read_slang -j 1 -D STEADY_PAIRS -G REFLECTED_PAIRS=70 -G CLOSE_BY_DOUBLE=1 --top code_cone clock_gate.sv scan_cells.v code_nco.sv pcode_gen.sv ref_tracker.sv w_chip_pairs.sv
prep -top code_cone

[files]
rtl/lib/clock_gate.sv
scripts/scan_cells.v
rtl/chan/code_nco.sv
rtl/chan/pcode_gen.sv
rtl/chan/ref_tracker.sv
tests/formal/clock_toggle.v
tests/formal/w_chip_pairs.sv
