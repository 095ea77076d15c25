include = ["signoff/flood_detector.limits.toml", "signoff/flood_detector.common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/flood_detector/synth/flood_detector.v"
def = "build/flood_detector/final/flood_detector.def"
gds = "build/flood_detector/final/flood_detector.gds"
