export DESIGN_NAME = flood_detector
export PLATFORM = asap7

# SOURCES
export VERILOG_FILES = $(sort $(wildcard $(DESIGN_DIR)/../../rtl/*.v))
export SDC_FILE = $(abspath $(DESIGN_DIR)/../../constraints/flood_detector.sdc)

# The clock tree step unsets SDC_FILE, and its hook reads the constraints again.
export TOP_SDC_FILE = $(SDC_FILE)
export LAYER_PARASITICS_FILE = $(DESIGN_DIR)/parasitics.tcl

# LIBRARIES
# LVT gives the flops, taps, ties and fill, and SLVT serves timing repair.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast

# The tiles are hardened: their abstract and timing views come from the tile's own flow.
TILE_VIEWS ?= $(abspath $(DESIGN_DIR)/../../build/lane_tile)
export MACRO_LIBS = $(LIB_DIR)/fakeregfile_64x64.lib $(LIB_DIR)/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(TILE_VIEWS)/lane_tile.lef
export ADDITIONAL_LIBS = $(TILE_VIEWS)/lane_tile_slow.lib $(MACRO_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_VIEWS)/lane_tile_slow.lib $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_VIEWS)/lane_tile_fast.lib $(MACRO_LIBS)

# The platform sets this list after the design does, so it takes override. DFFHQx4 has no scan twin. The
# weak fractional cells stay barred, but the HB delay cells, which share their names' pattern, are free for
# hold repair: every clocked port needs 30 to 60 ps of hold padding.
WEAK_CELLS = *xp2_ASAP7* *xp25_ASAP7* *xp33_ASAP7* *xp5_ASAP7* *xp75_ASAP7* AOI31xp67_* INVxp67_* NAND2xp67_* \
  NOR2xp67_* OAI31xp67_*
override export DONT_USE_CELLS = *x1p*_ASAP7* $(WEAK_CELLS) SDF* ICG* DFFHQx4_*

# FLOORPLAN
# The die of release 2.0, fixed by the block's place in the chip.
export TOP_DIE_WIDTH = 257.634
export TOP_DIE_HEIGHT = 198.180
export PRE_FLOORPLAN_TCL = $(DESIGN_DIR)/outline.tcl
export FOOTPRINT_TCL = $(DESIGN_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/scan_swap.tcl
# Rows keep 40 sites from the tiles' pin edges for the routes into their pins, but only 4 rows from their north and
# south edges, which have no pins, so that the stations' channel keeps most of its height.
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(DESIGN_DIR)/pdn.tcl
export POST_PDN_TCL = $(DESIGN_DIR)/pins.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY = 0.55
export DONT_BUFFER_PORTS = 1
export PRE_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/port_buffers.tcl
# Spare groups for metal-only changes go in after the chains (specification, section Spare cells). Those of the
# west channel join the station region.
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/global_place.tcl
export SCAN_STITCH_TCL       = $(DESIGN_DIR)/scan_stitch.tcl
export SPARES_TCL            = $(abspath $(DESIGN_DIR)/../common/spares.tcl)
export SPARE_REACH           = 20
export SPARE_MARGIN          = 1.5
export PRE_RESIZE_TCL = $(DESIGN_DIR)/release_port_buffers.tcl

# CLOCK TREE
# The hook builds the station leaves and the counters' branch root, and the tree builder then builds both clocks
# from their ports at the south end of the spine, the station leaves, the counter root and the tiles' clock pins
# among the sinks, and the counters' branch below its root.
export PRE_CTS_TCL            = $(DESIGN_DIR)/clock_tree.tcl
# The HB delay cells are free for hold repair, but the tree keeps to plain buffers.
CLOCK_BUFFERS = $(foreach drive,4 4f 6f 8 10 12 12f 16f 24,BUFx$(drive)_ASAP7_75t_L)
export CTS_ARGS               = -clk_nets {clk reg_clk clock_counter} -max_skew 20 -buf_list {$(CLOCK_BUFFERS)}
export SKIP_CTS_REPAIR_TIMING = 1
export SCAN_REORDER_TCL       = $(abspath $(DESIGN_DIR)/../common/scan_reorder.tcl)
export POST_CTS_TCL           = $(DESIGN_DIR)/clock_repair.tcl

# ROUTING
# No repair at global route: hold is repaired on extracted wires after detailed routing (clock_repair.tcl). Its
# margin is set against the worst flat hold, which read 2 ps under the repair's own figure (+8.0 ps flat at a
# margin of 10 ps), and each picosecond of margin costs hold cells on some 1,100 input port paths.
export ROUTED_HOLD_MARGIN     = 5
export SKIP_INCREMENTAL_REPAIR = 1
# The hooks of global and detailed routing hold commands of the layout tool's own, so they are set with
# the tool, in tools/.

# The register files inside the tiles ship no layout.
export ADDITIONAL_GDS   = $(TILE_VIEWS)/lane_tile.gds
export GDS_ALLOW_EMPTY  = fakeregfile.*

# REPORTS
export PRE_FINAL_REPORT_TCL = $(DESIGN_DIR)/layer_rc.tcl
