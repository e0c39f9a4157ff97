include = "signoff/funen_corr.limits.toml"
design = "designs/funen_corr.json"
patience = 4

# The build folder, which make passes as -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/funen_corr/synth/netlist.v"
def = "$build/funen_corr/final/final.def"
gds = "$build/funen_corr/final/final.gds"

# The kit's extra rules took over 90 minutes on this die, as a release of over
# 10,000 cells leaves them out. The partition's runs keep them.
[decks]
extra_rules = false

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
gds = "$build/corr_channel/final/final.gds"
lib = { slow = "$build/corr_channel/views/corr_channel_slow.lib", typical = "$build/corr_channel/views/corr_channel_typ.lib", fast = "$build/corr_channel/views/corr_channel_fast.lib" }
report = "$build/signoff/corr_channel/report.json"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, lockup latches and chains are inserted after synthesis"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "dir_rst_n", "ref_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each released by its own domain's synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_dir_rx.write_gray", "u_ref_rx.write_gray", "u_reg_bank.link_start", "u_reg_port.core_done", "u_reg_port.core_idle", "u_reg_port.request"]
reason = "Gray write pointers, the link start level and the register handshake flags, each into a two-flop synchroniser"

[[crossing]]
scheme = "reset"
from = ["u_dir_fifo.ready", "u_ref_fifo.ready"]
modes = ["func"]
reason = "a FIFO read side's ready resets its writer at once and is released by the link's reset synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_dir_rx.entries", "u_ref_rx.entries"]
to = ["u_pairer.smp_dir_i", "u_pairer.smp_dir_q", "u_pairer.smp_ref_i", "u_pairer.smp_ref_q"]
reason = "FIFO words, read only below the synchronised Gray write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.held_write", "u_reg_port.held_wdata", "u_reg_port.held_address"]
to = ["u_reg_port.access_write", "u_reg_port.access_wdata", "u_reg_port.access_address"]
reason = "held request, loaded before the request flag and taken after its synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.core_rdata"]
to = ["u_reg_port.reg_rdata"]
reason = "held read data, loaded before the done flag and taken after its synchroniser"

[[allow]]
what = "latch"
names = ["scan_lockup_0", "scan_lockup_1"]
reason = "lockup latches between the clock segments of the third scan chain"

# POWER
# The chip's grid is taken to join the TopMetal2 straps at the west and east
# edges of the die, so each strap is fed at both ends. VDD straps lie every
# 58.205 um from y = 55.78 um and VSS straps from y = 43.78 um. Each partition
# draws what its own sign-off run measured (22.58 mW in R8), because its
# timing view carries no power.
[power]
macro_mw.corr_channel = 22.6
sources.VDD = [
    ["TopMetal2", 10.0, 55.78], ["TopMetal2", 3064.0, 55.78], ["TopMetal2", 10.0, 113.985], ["TopMetal2", 3064.0, 113.985],
    ["TopMetal2", 10.0, 172.19], ["TopMetal2", 3064.0, 172.19], ["TopMetal2", 10.0, 230.395], ["TopMetal2", 3064.0, 230.395],
    ["TopMetal2", 10.0, 288.6], ["TopMetal2", 3064.0, 288.6], ["TopMetal2", 10.0, 346.805], ["TopMetal2", 3064.0, 346.805],
    ["TopMetal2", 10.0, 405.01], ["TopMetal2", 3064.0, 405.01], ["TopMetal2", 10.0, 463.215], ["TopMetal2", 3064.0, 463.215],
    ["TopMetal2", 10.0, 521.42], ["TopMetal2", 3064.0, 521.42], ["TopMetal2", 10.0, 579.625], ["TopMetal2", 3064.0, 579.625],
    ["TopMetal2", 10.0, 637.83], ["TopMetal2", 3064.0, 637.83], ["TopMetal2", 10.0, 696.035], ["TopMetal2", 3064.0, 696.035],
    ["TopMetal2", 10.0, 754.24], ["TopMetal2", 3064.0, 754.24], ["TopMetal2", 10.0, 812.445], ["TopMetal2", 3064.0, 812.445],
    ["TopMetal2", 10.0, 870.65], ["TopMetal2", 3064.0, 870.65], ["TopMetal2", 10.0, 928.855], ["TopMetal2", 3064.0, 928.855],
    ["TopMetal2", 10.0, 987.06], ["TopMetal2", 3064.0, 987.06], ["TopMetal2", 10.0, 1045.265], ["TopMetal2", 3064.0, 1045.265],
    ["TopMetal2", 10.0, 1103.47], ["TopMetal2", 3064.0, 1103.47], ["TopMetal2", 10.0, 1161.675], ["TopMetal2", 3064.0, 1161.675],
    ["TopMetal2", 10.0, 1219.88], ["TopMetal2", 3064.0, 1219.88], ["TopMetal2", 10.0, 1278.085], ["TopMetal2", 3064.0, 1278.085],
    ["TopMetal2", 10.0, 1336.29], ["TopMetal2", 3064.0, 1336.29], ["TopMetal2", 10.0, 1394.495], ["TopMetal2", 3064.0, 1394.495],
    ["TopMetal2", 10.0, 1452.7], ["TopMetal2", 3064.0, 1452.7], ["TopMetal2", 10.0, 1510.905], ["TopMetal2", 3064.0, 1510.905],
    ["TopMetal2", 10.0, 1569.11], ["TopMetal2", 3064.0, 1569.11], ["TopMetal2", 10.0, 1627.315], ["TopMetal2", 3064.0, 1627.315],
    ["TopMetal2", 10.0, 1685.52], ["TopMetal2", 3064.0, 1685.52], ["TopMetal2", 10.0, 1743.725], ["TopMetal2", 3064.0, 1743.725],
    ["TopMetal2", 10.0, 1801.93], ["TopMetal2", 3064.0, 1801.93], ["TopMetal2", 10.0, 1860.135], ["TopMetal2", 3064.0, 1860.135],
    ["TopMetal2", 10.0, 1918.34], ["TopMetal2", 3064.0, 1918.34], ["TopMetal2", 10.0, 1976.545], ["TopMetal2", 3064.0, 1976.545],
    ["TopMetal2", 10.0, 2034.75], ["TopMetal2", 3064.0, 2034.75], ["TopMetal2", 10.0, 2092.955], ["TopMetal2", 3064.0, 2092.955],
    ["TopMetal2", 10.0, 2151.16], ["TopMetal2", 3064.0, 2151.16], ["TopMetal2", 10.0, 2209.365], ["TopMetal2", 3064.0, 2209.365],
    ["TopMetal2", 10.0, 2267.57], ["TopMetal2", 3064.0, 2267.57],
]
sources.VSS = [
    ["TopMetal2", 10.0, 43.78], ["TopMetal2", 3064.0, 43.78], ["TopMetal2", 10.0, 101.985], ["TopMetal2", 3064.0, 101.985],
    ["TopMetal2", 10.0, 160.19], ["TopMetal2", 3064.0, 160.19], ["TopMetal2", 10.0, 218.395], ["TopMetal2", 3064.0, 218.395],
    ["TopMetal2", 10.0, 276.6], ["TopMetal2", 3064.0, 276.6], ["TopMetal2", 10.0, 334.805], ["TopMetal2", 3064.0, 334.805],
    ["TopMetal2", 10.0, 393.01], ["TopMetal2", 3064.0, 393.01], ["TopMetal2", 10.0, 451.215], ["TopMetal2", 3064.0, 451.215],
    ["TopMetal2", 10.0, 509.42], ["TopMetal2", 3064.0, 509.42], ["TopMetal2", 10.0, 567.625], ["TopMetal2", 3064.0, 567.625],
    ["TopMetal2", 10.0, 625.83], ["TopMetal2", 3064.0, 625.83], ["TopMetal2", 10.0, 684.035], ["TopMetal2", 3064.0, 684.035],
    ["TopMetal2", 10.0, 742.24], ["TopMetal2", 3064.0, 742.24], ["TopMetal2", 10.0, 800.445], ["TopMetal2", 3064.0, 800.445],
    ["TopMetal2", 10.0, 858.65], ["TopMetal2", 3064.0, 858.65], ["TopMetal2", 10.0, 916.855], ["TopMetal2", 3064.0, 916.855],
    ["TopMetal2", 10.0, 975.06], ["TopMetal2", 3064.0, 975.06], ["TopMetal2", 10.0, 1033.265], ["TopMetal2", 3064.0, 1033.265],
    ["TopMetal2", 10.0, 1091.47], ["TopMetal2", 3064.0, 1091.47], ["TopMetal2", 10.0, 1149.675], ["TopMetal2", 3064.0, 1149.675],
    ["TopMetal2", 10.0, 1207.88], ["TopMetal2", 3064.0, 1207.88], ["TopMetal2", 10.0, 1266.085], ["TopMetal2", 3064.0, 1266.085],
    ["TopMetal2", 10.0, 1324.29], ["TopMetal2", 3064.0, 1324.29], ["TopMetal2", 10.0, 1382.495], ["TopMetal2", 3064.0, 1382.495],
    ["TopMetal2", 10.0, 1440.7], ["TopMetal2", 3064.0, 1440.7], ["TopMetal2", 10.0, 1498.905], ["TopMetal2", 3064.0, 1498.905],
    ["TopMetal2", 10.0, 1557.11], ["TopMetal2", 3064.0, 1557.11], ["TopMetal2", 10.0, 1615.315], ["TopMetal2", 3064.0, 1615.315],
    ["TopMetal2", 10.0, 1673.52], ["TopMetal2", 3064.0, 1673.52], ["TopMetal2", 10.0, 1731.725], ["TopMetal2", 3064.0, 1731.725],
    ["TopMetal2", 10.0, 1789.93], ["TopMetal2", 3064.0, 1789.93], ["TopMetal2", 10.0, 1848.135], ["TopMetal2", 3064.0, 1848.135],
    ["TopMetal2", 10.0, 1906.34], ["TopMetal2", 3064.0, 1906.34], ["TopMetal2", 10.0, 1964.545], ["TopMetal2", 3064.0, 1964.545],
    ["TopMetal2", 10.0, 2022.75], ["TopMetal2", 3064.0, 2022.75], ["TopMetal2", 10.0, 2080.955], ["TopMetal2", 3064.0, 2080.955],
    ["TopMetal2", 10.0, 2139.16], ["TopMetal2", 3064.0, 2139.16], ["TopMetal2", 10.0, 2197.365], ["TopMetal2", 3064.0, 2197.365],
    ["TopMetal2", 10.0, 2255.57], ["TopMetal2", 3064.0, 2255.57],
]
