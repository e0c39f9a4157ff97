include = ["signoff/funen_corr125.limits.toml", "signoff/funen_corr.power.toml", "signoff/funen_corr.$rules.toml"]
name = "funen_corr125"
design = "designs/funen_corr.json"
patience = 4

# The build folder, which make passes as -D build=FOLDER, and the DRC rule
# set. The release bars leave the kit's extra rules out above 10,000 cells,
# and make signoff then runs DRC alone again with them.
[vars]
build = "build"
rules = "extra_rules"

[files]
synth = "$build/funen_corr/synth/netlist.v"
def = "$build/funen_corr/final/final.def"
gds = "$build/funen_corr/final/filled.gds"

# The kit's density rules, on the filled GDS
[decks]
density = true

[[mode]]
name = "func"
sdc = ["constraints/funen_corr.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/funen_corr.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "corr_channel"
lef = "$build/corr_channel/views/corr_channel.lef"
gds = "$build/corr_channel/final/filled.gds"
lib = { slow = "$build/corr_channel/views/corr_channel_slow.lib", typical = "$build/corr_channel/views/corr_channel_typ.lib", fast = "$build/corr_channel/views/corr_channel_fast.lib" }
report = "$build/signoff/corr_channel125/report.json"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, lockup latches and chains are inserted after synthesis"

# CROSSINGS
# Every reset is sampled at the clock edges of the logic that it resets, so
# that logic enters reset only at an edge. The link writers are reset through
# the read sides' ready (below), and the bus side samples the core reset too.
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "dir_rst_n", "ref_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "core, link and bus resets, each sampled by flops at the clock edges of the logic that it resets (a link writer follows its read side, listed below), and the core reset also by two flops on the bus side that hold off the acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_dir_rx.write_gray", "u_ref_rx.write_gray", "u_reg_bank.link_start", "u_reg_port.core_done", "u_reg_port.core_idle", "u_reg_port.request"]
reason = "Gray write pointers, the link start level and the register handshake flags, each into a two-flop synchroniser"

[[crossing]]
scheme = "reset"
from = ["u_dir_fifo.ready", "u_ref_fifo.ready"]
modes = ["func"]
reason = "a FIFO read side's ready falls in its reset and resets the writer at once, while the read side stays in reset and, with its occupancy at 0, lets the pairer take no entry. The link's synchroniser releases the writer"

[[crossing]]
scheme = "qualified"
from = ["u_dir_rx.entries", "u_ref_rx.entries"]
to = ["u_pairer.smp_dir_i", "u_pairer.smp_dir_q", "u_pairer.smp_ref_i", "u_pairer.smp_ref_q"]
reason = "FIFO words, read only below the synchronised Gray write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.held_write", "u_reg_port.held_wdata", "u_reg_port.held_address"]
to = ["u_reg_port.access_write", "u_reg_port.access_wdata", "u_reg_port.access_address"]
reason = "held request, loaded at the edge that raises the request flag and taken only after the flag's two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.core_rdata"]
to = ["u_reg_port.reg_rdata"]
reason = "held read data, loaded with the done flag, kept through a core reset and taken after the done flag's synchroniser"

[[allow]]
what = "latch"
names = ["scan_lockup_0", "scan_lockup_1"]
reason = "lockup latches between the clock segments of the third scan chain"

# POWER
# The supply sources and each partition's power are in funen_corr.power.toml,
# written by scripts/power_setup.py from the routed top and the partition's
# own sign-off report. We take the chip's grid to join the TopMetal2 straps at
# the west and east edges of the die, and feed each strap at the ends that
# reach them. A partition draws what its own run measured, because its timing
# view carries no power.

# GOALS
# The margin that the specification keeps for a later ECO. The power goal of
# 62.0 mW is among the limits.
[[goal]]
figure = "setup_slack_ns"
min = 0.3
