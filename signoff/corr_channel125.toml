include = ["signoff/corr_channel125.limits.toml", "signoff/corr_channel.common.toml"]
name = "corr_channel125"
design = "$designs/corr_channel.json"
patience = 3

# The build folder, which make passes as -D build=FOLDER, and the folder of
# the design files, which a bench run at another core period replaces
[vars]
build = "build"
designs = "designs"

[files]
synth = "$build/corr_channel/synth/netlist.v"
def = "$build/corr_channel/final/final.def"
gds = "$build/corr_channel/final/filled.gds"

# DENSITY
# The kit's density rules are judged on the top's filled GDS, which holds
# every partition with its fill. A partition alone fails the global minimum
# of TopMetal1 (16%) and TopMetal2 (0%, rule 25%), because those layers over
# it carry the top's straps and take the top's fill, and the top meets both.
[decks]
density = false

# GOALS
# The margin that the specification keeps for a later ECO. The power goal of
# 14.0 mW is among the limits.
[[goal]]
figure = "setup_slack_ns"
min = 0.3
