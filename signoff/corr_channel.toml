include = ["signoff/corr_channel.limits.toml", "signoff/corr_channel.common.toml"]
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
# Power on the workload at the typical corner, 15% below release 1.1's 19.46 mW
[[goal]]
figure = "power_mw"
max = 16.5
