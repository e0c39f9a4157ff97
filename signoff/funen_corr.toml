include = "signoff/funen_corr.limits.toml"
design = "designs/funen_corr.json"
patience = 4

[files]
synth = "build/funen_corr/synth/netlist.v"
def = "build/funen_corr/final/final.def"
gds = "build/funen_corr/final/final.gds"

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
lef = "build/corr_channel/views/corr_channel.lef"
gds = "build/corr_channel/final/final.gds"
lib = { slow = "build/corr_channel/views/corr_channel_slow.lib", typical = "build/corr_channel/views/corr_channel_typ.lib", fast = "build/corr_channel/views/corr_channel_fast.lib" }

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
