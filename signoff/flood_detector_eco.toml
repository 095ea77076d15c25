include = ["signoff/flood_detector.limits.toml", "signoff/flood_detector.common.toml"]
design = "designs/flood_detector_eco.json"
patience = 3

[files]
synth = "build/flood_detector_eco/synth/flood_detector.v"
def = "build/flood_detector_eco/final/flood_detector.def"
gds = "build/flood_detector_eco/final/flood_detector.gds"


# ECO
# The start is the routed and filled 1.0 top. The ECO removed fill where its cells stand and filled the rest
# of each stretch again. This check does not count fill among the placed cells, so the removed fill is not
# listed under except: listed there, its 35 names fail the check as names that match no change.
# eco/removed_fill.txt lists them, and make check-eco-fill holds that list to the ECO's report and fails on
# any removed cell that is not fill. No other exception is needed.
[frozen]
start = "build/flood_detector/final/flood_detector.def"
keep = ["pins", "pin_order", "outline", "placement"]
reason = "release 1.1 is an ECO on the routed 1.0 top, which keeps its pins, pin order, outline and the place of every cell"

# ECO TARGETS
# No cell of the 1.0 top moves, is removed or changes size; only fill gives way. The ECO adds 22 cells: the MODE
# flop, 19 gates, the scan inverter and the one delay cell that hold repair asked for.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 22
