include = ["signoff/corr_channel64.limits.toml", "signoff/corr_channel.common.toml"]
name = "corr_channel64"
design = "designs/corr_channel.json"
patience = 3

# The build folder, which make passes as -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/corr_channel/synth/netlist.v"
def = "$build/corr_channel/final/final.def"
gds = "$build/corr_channel/final/final.gds"

# GOALS
# Power on the workload at the typical corner, release 1.2's 9.40 mW
# scaled by 64/48 lags
[[goal]]
figure = "power_mw"
max = 12.5
