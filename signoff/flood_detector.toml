include = ["signoff/flood_detector.limits.toml", "signoff/flood_detector.common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/flood_detector/synth/flood_detector.v"
def = "build/flood_detector/final/flood_detector.def"
gds = "build/flood_detector/final/flood_detector.gds"

# POWER
# Release 3.1 may draw at most 2% above release 3.0's 264.43 mW on the sign-off workload.

[[goal]]
figure = "power_mw"
max = 269.72
