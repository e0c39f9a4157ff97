include = ["signoff/corr_channel64.limits.toml", "signoff/corr_channel.common.toml"]
name = "corr_channel64-eco"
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

# RATE WRITE ECO
# A spare NAND2 and inverter of release 2.0's routed partition take the
# CODE_STEP write into the double of the reflected code, and the gate that
# builds the double again for the spacing count reads the NAND2. Only metal
# may change, so every cell keeps its master and place, and the ports, pins
# and outline stay as they are. The rewired spares change nothing that these
# items compare, and none is excepted, since the check fails an exception
# that matches no change.
[frozen]
start = "$build/corr_channel/final/final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports"]

# GOALS
# Power on the workload at the typical corner, release 1.2's 9.40 mW
# scaled by 64/48 lags
[[goal]]
figure = "power_mw"
max = 12.5

# A metal-only change
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The new gates lengthen the double's path, and 0.3 ns of setup stays in hand.
[[goal]]
figure = "setup_slack_ns"
min = 0.3
