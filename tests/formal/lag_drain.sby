[options]
mode prove
multiclock on
aigsmt z3
timeout 300

[engines]
abc pdr

# The groups run on latch-based clock gates, whose cell takes its model from
# the scan shift simulation.
[script]
read_slang -j 1 --top lag_bank clock_gate.sv scan_cells.v lag_group.sv lag_bank.sv lag_drain.sv
prep -top lag_bank

# Paths are from the repository root, where make runs the job.
[files]
rtl/lib/clock_gate.sv
scripts/scan_cells.v
rtl/chan/lag_group.sv
rtl/chan/lag_bank.sv
tests/formal/lag_drain.sv
