include = ["signoff/corr_channel.limits.toml", "signoff/corr_channel.common.toml"]
name = "corr_channel-eco"
design = "$build/eco_source/designs/corr_channel.json"
patience = 3

# The build folder, which make passes as -D build=FOLDER. The design files
# name the RTL and bench that make copies there with the patches of eco/.
[vars]
build = "build"

[files]
synth = "$build/corr_channel_eco/synth/netlist.v"
def = "$build/corr_channel_eco/final/final.def"
gds = "$build/corr_channel_eco/final/final.gds"

# DROP COUNT ECO
# New cells saturate the drop count in the released routed partition.
# Nothing else may change: the ports and their pins, the outline, every
# placed cell and the clock tree.
[frozen]
start = "$build/corr_channel/final/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# GOALS
# Power on the workload at the typical corner, as release 1.2's
[[goal]]
figure = "power_mw"
max = 16.5

# The ECO's size: at most 30 cells added and 5 resized, none moved or removed
[[goal]]
figure = "cells_added"
max = 30

[[goal]]
figure = "cells_resized"
max = 5

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0
