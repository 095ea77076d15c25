export DESIGN_NAME = flood_detector
export PLATFORM = asap7

# SOURCES
export VERILOG_FILES = $(sort $(wildcard $(DESIGN_DIR)/../../rtl/*.v))
export SDC_FILE = $(abspath $(DESIGN_DIR)/../../constraints/flood_detector.sdc)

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

# The platform sets this list after the design does, so it takes override. DFFHQx4 has no scan twin.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*

# FLOORPLAN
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
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/scan_stitch.tcl
export PRE_RESIZE_TCL = $(DESIGN_DIR)/release_port_buffers.tcl

# REPORTS
export PRE_FINAL_REPORT_TCL = $(DESIGN_DIR)/layer_rc.tcl
