include = "signoff/flood_detector.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flood_detector/synth/flood_detector.v"
def = "build/flood_detector/final/flood_detector.def"
gds = "build/flood_detector/final/flood_detector.gds"

# MACROS

[[macro]]
name = "fakeregfile_64x64"
model = ["model/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.v"]

[[macro]]
name = "lane_tile"
lef = "build/flood_detector/tile_views/lane_tile.lef"
gds = "build/lane_tile/final/lane_tile.gds"
lib = { slow = "build/flood_detector/tile_views/lane_tile_slow.lib", typical = "build/flood_detector/tile_views/lane_tile_typical.lib", fast = "build/flood_detector/tile_views/lane_tile_fast.lib" }

# MODES

[[mode]]
name = "func"
sdc = ["constraints/flood_detector.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/flood_detector.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/flood_detector.sdc"]

# PORT DRIVERS, LOADS AND TEST BUDGETS

[[timing.port]]
name = ["*"]
modes = ["func", "bist"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.3556]
output_ns = [0.0, 0.3556]

# SCAN

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the spine chains are stitched after global placement"
