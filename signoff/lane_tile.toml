include = "signoff/lane_tile.limits.toml"
design = "designs/lane_tile.json"

[files]
synth = "build/lane_tile/synth/lane_tile.v"
def = "build/lane_tile/final/lane_tile.def"
gds = "build/lane_tile/final/lane_tile.gds"

# MACROS

[[macro]]
name = "fakeregfile_64x64"
model = ["model/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.v"]

# MODES

[[mode]]
name = "func"
sdc = ["constraints/lane_tile.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/lane_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lane_tile.sdc"]

# PORT BUDGETS

[[timing.port]]
name = ["*"]
modes = ["func", "bist"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# SCAN

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# POWER
# Release 3.1 may draw at most 2% above release 3.0's 61.72 mW on the sign-off workload.

[[goal]]
figure = "power_mw"
max = 62.95
