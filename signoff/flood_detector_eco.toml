include = ["signoff/flood_detector.limits.toml", "signoff/flood_detector.common.toml"]
design = "designs/flood_detector_eco.json"
patience = 3

[files]
synth = "build/flood_detector_eco/synth/flood_detector.v"
def = "build/flood_detector_eco/final/flood_detector.def"
gds = "build/flood_detector_eco/final/flood_detector.gds"

# METAL-ONLY CHANGE
# Release 2.2 is made on the routed 2.1 top in metal and vias alone, so the base layers and every mask from V6
# up are those of release 2.1. V6 is frozen with M7 because each V6 via carries an M7 landing.
[frozen]
start = "build/flood_detector/final/flood_detector.def"
keep = ["ports", "clock_tree", "base_layers", "pins", "pin_order", "outline"]
layers = ["V6", "M7", "V7", "M8", "V8", "M9"]
reason = "release 2.2 is a metal-only change on the routed 2.1 top: spare cells take the new logic, and only nets on M1 to M6 change"

# CHANGE TARGETS
# No cell is added, removed, moved or resized. The patch touches 15 nets: six new ones between the spares and
# the registers, the three registers' old D nets, the three nets it taps and the tie nets of the three spare
# groups it uses. Two more are allowed for a neighbour that the router moves aside on M1 to M6.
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

[[goal]]
figure = "nets_rerouted"
max = 17
