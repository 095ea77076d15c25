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

# POWER
# The supplies enter at bump sites on M9, not over every strap. Each rail's bumps stand on every other M9
# strap of that rail (43.2 um apart) in rows 40 um apart, and each bump feeds its strap at three points
# along its 16 um pad.

[power]
sources.VDD = [
  ["M9", 14.96, 7.94], ["M9", 14.96, 13.94], ["M9", 14.96, 19.94], ["M9", 58.16, 7.94], ["M9", 58.16, 13.94], ["M9", 58.16, 19.94],
  ["M9", 101.36, 7.94], ["M9", 101.36, 13.94], ["M9", 101.36, 19.94], ["M9", 144.56, 7.94], ["M9", 144.56, 13.94], ["M9", 144.56, 19.94],
  ["M9", 187.76, 7.94], ["M9", 187.76, 13.94], ["M9", 187.76, 19.94], ["M9", 230.96, 7.94], ["M9", 230.96, 13.94], ["M9", 230.96, 19.94],
  ["M9", 274.16, 7.94], ["M9", 274.16, 13.94], ["M9", 274.16, 19.94], ["M9", 14.96, 47.94], ["M9", 14.96, 53.94], ["M9", 14.96, 59.94],
  ["M9", 58.16, 47.94], ["M9", 58.16, 53.94], ["M9", 58.16, 59.94], ["M9", 101.36, 47.94], ["M9", 101.36, 53.94], ["M9", 101.36, 59.94],
  ["M9", 144.56, 47.94], ["M9", 144.56, 53.94], ["M9", 144.56, 59.94], ["M9", 187.76, 47.94], ["M9", 187.76, 53.94], ["M9", 187.76, 59.94],
  ["M9", 230.96, 47.94], ["M9", 230.96, 53.94], ["M9", 230.96, 59.94], ["M9", 274.16, 47.94], ["M9", 274.16, 53.94], ["M9", 274.16, 59.94],
  ["M9", 14.96, 87.94], ["M9", 14.96, 93.94], ["M9", 14.96, 99.94], ["M9", 58.16, 87.94], ["M9", 58.16, 93.94], ["M9", 58.16, 99.94],
  ["M9", 101.36, 87.94], ["M9", 101.36, 93.94], ["M9", 101.36, 99.94], ["M9", 144.56, 87.94], ["M9", 144.56, 93.94], ["M9", 144.56, 99.94],
  ["M9", 187.76, 87.94], ["M9", 187.76, 93.94], ["M9", 187.76, 99.94], ["M9", 230.96, 87.94], ["M9", 230.96, 93.94], ["M9", 230.96, 99.94],
  ["M9", 274.16, 87.94], ["M9", 274.16, 93.94], ["M9", 274.16, 99.94], ["M9", 14.96, 127.94], ["M9", 14.96, 133.94], ["M9", 14.96, 139.94],
  ["M9", 58.16, 127.94], ["M9", 58.16, 133.94], ["M9", 58.16, 139.94], ["M9", 101.36, 127.94], ["M9", 101.36, 133.94], ["M9", 101.36, 139.94],
  ["M9", 144.56, 127.94], ["M9", 144.56, 133.94], ["M9", 144.56, 139.94], ["M9", 187.76, 127.94], ["M9", 187.76, 133.94], ["M9", 187.76, 139.94],
  ["M9", 230.96, 127.94], ["M9", 230.96, 133.94], ["M9", 230.96, 139.94], ["M9", 274.16, 127.94], ["M9", 274.16, 133.94], ["M9", 274.16, 139.94],
  ["M9", 14.96, 167.94], ["M9", 14.96, 173.94], ["M9", 14.96, 179.94], ["M9", 58.16, 167.94], ["M9", 58.16, 173.94], ["M9", 58.16, 179.94],
  ["M9", 101.36, 167.94], ["M9", 101.36, 173.94], ["M9", 101.36, 179.94], ["M9", 144.56, 167.94], ["M9", 144.56, 173.94], ["M9", 144.56, 179.94],
  ["M9", 187.76, 167.94], ["M9", 187.76, 173.94], ["M9", 187.76, 179.94], ["M9", 230.96, 167.94], ["M9", 230.96, 173.94], ["M9", 230.96, 179.94],
  ["M9", 274.16, 167.94], ["M9", 274.16, 173.94], ["M9", 274.16, 179.94], ["M9", 14.96, 207.94], ["M9", 14.96, 213.94], ["M9", 14.96, 219.94],
  ["M9", 58.16, 207.94], ["M9", 58.16, 213.94], ["M9", 58.16, 219.94], ["M9", 101.36, 207.94], ["M9", 101.36, 213.94], ["M9", 101.36, 219.94],
  ["M9", 144.56, 207.94], ["M9", 144.56, 213.94], ["M9", 144.56, 219.94], ["M9", 187.76, 207.94], ["M9", 187.76, 213.94], ["M9", 187.76, 219.94],
  ["M9", 230.96, 207.94], ["M9", 230.96, 213.94], ["M9", 230.96, 219.94], ["M9", 274.16, 207.94], ["M9", 274.16, 213.94], ["M9", 274.16, 219.94],
]
sources.VSS = [
  ["M9", 25.76, 7.94], ["M9", 25.76, 13.94], ["M9", 25.76, 19.94], ["M9", 68.96, 7.94], ["M9", 68.96, 13.94], ["M9", 68.96, 19.94],
  ["M9", 112.16, 7.94], ["M9", 112.16, 13.94], ["M9", 112.16, 19.94], ["M9", 155.36, 7.94], ["M9", 155.36, 13.94], ["M9", 155.36, 19.94],
  ["M9", 198.56, 7.94], ["M9", 198.56, 13.94], ["M9", 198.56, 19.94], ["M9", 241.76, 7.94], ["M9", 241.76, 13.94], ["M9", 241.76, 19.94],
  ["M9", 284.96, 7.94], ["M9", 284.96, 13.94], ["M9", 284.96, 19.94], ["M9", 25.76, 47.94], ["M9", 25.76, 53.94], ["M9", 25.76, 59.94],
  ["M9", 68.96, 47.94], ["M9", 68.96, 53.94], ["M9", 68.96, 59.94], ["M9", 112.16, 47.94], ["M9", 112.16, 53.94], ["M9", 112.16, 59.94],
  ["M9", 155.36, 47.94], ["M9", 155.36, 53.94], ["M9", 155.36, 59.94], ["M9", 198.56, 47.94], ["M9", 198.56, 53.94], ["M9", 198.56, 59.94],
  ["M9", 241.76, 47.94], ["M9", 241.76, 53.94], ["M9", 241.76, 59.94], ["M9", 284.96, 47.94], ["M9", 284.96, 53.94], ["M9", 284.96, 59.94],
  ["M9", 25.76, 87.94], ["M9", 25.76, 93.94], ["M9", 25.76, 99.94], ["M9", 68.96, 87.94], ["M9", 68.96, 93.94], ["M9", 68.96, 99.94],
  ["M9", 112.16, 87.94], ["M9", 112.16, 93.94], ["M9", 112.16, 99.94], ["M9", 155.36, 87.94], ["M9", 155.36, 93.94], ["M9", 155.36, 99.94],
  ["M9", 198.56, 87.94], ["M9", 198.56, 93.94], ["M9", 198.56, 99.94], ["M9", 241.76, 87.94], ["M9", 241.76, 93.94], ["M9", 241.76, 99.94],
  ["M9", 284.96, 87.94], ["M9", 284.96, 93.94], ["M9", 284.96, 99.94], ["M9", 25.76, 127.94], ["M9", 25.76, 133.94], ["M9", 25.76, 139.94],
  ["M9", 68.96, 127.94], ["M9", 68.96, 133.94], ["M9", 68.96, 139.94], ["M9", 112.16, 127.94], ["M9", 112.16, 133.94], ["M9", 112.16, 139.94],
  ["M9", 155.36, 127.94], ["M9", 155.36, 133.94], ["M9", 155.36, 139.94], ["M9", 198.56, 127.94], ["M9", 198.56, 133.94], ["M9", 198.56, 139.94],
  ["M9", 241.76, 127.94], ["M9", 241.76, 133.94], ["M9", 241.76, 139.94], ["M9", 284.96, 127.94], ["M9", 284.96, 133.94], ["M9", 284.96, 139.94],
  ["M9", 25.76, 167.94], ["M9", 25.76, 173.94], ["M9", 25.76, 179.94], ["M9", 68.96, 167.94], ["M9", 68.96, 173.94], ["M9", 68.96, 179.94],
  ["M9", 112.16, 167.94], ["M9", 112.16, 173.94], ["M9", 112.16, 179.94], ["M9", 155.36, 167.94], ["M9", 155.36, 173.94], ["M9", 155.36, 179.94],
  ["M9", 198.56, 167.94], ["M9", 198.56, 173.94], ["M9", 198.56, 179.94], ["M9", 241.76, 167.94], ["M9", 241.76, 173.94], ["M9", 241.76, 179.94],
  ["M9", 284.96, 167.94], ["M9", 284.96, 173.94], ["M9", 284.96, 179.94], ["M9", 25.76, 207.94], ["M9", 25.76, 213.94], ["M9", 25.76, 219.94],
  ["M9", 68.96, 207.94], ["M9", 68.96, 213.94], ["M9", 68.96, 219.94], ["M9", 112.16, 207.94], ["M9", 112.16, 213.94], ["M9", 112.16, 219.94],
  ["M9", 155.36, 207.94], ["M9", 155.36, 213.94], ["M9", 155.36, 219.94], ["M9", 198.56, 207.94], ["M9", 198.56, 213.94], ["M9", 198.56, 219.94],
  ["M9", 241.76, 207.94], ["M9", 241.76, 213.94], ["M9", 241.76, 219.94], ["M9", 284.96, 207.94], ["M9", 284.96, 213.94], ["M9", 284.96, 219.94],
]

# SCAN

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the spine chains are stitched after global placement"

# CROSSINGS

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func", "bist"]
reason = "each port reset clears its own synchronizer asynchronously and is released through it"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "in test mode the port resets reach their domains past the synchronizers, so that scan controls them"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.request", "u_reg_bridge.acknowledge"]
reason = "the four-phase handshake of the register bridge: request into clk and acknowledge into reg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.access_address", "u_reg_bridge.access_write", "u_reg_bridge.access_wdata"]
reason = "held from the start of a request until its acknowledge is seen; the core samples them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.read_held"]
reason = "held until the next access; the register side samples it only after the synchronized acknowledge"

# STRUCTURE

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]", "reg_wdata"]
reason = "byte addresses of 32-bit registers ignore bits 1:0, and no register uses the upper bits of write data"
