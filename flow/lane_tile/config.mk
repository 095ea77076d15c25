export DESIGN_NAME     = lane_tile
export DESIGN_NICKNAME = lane_tile
export PLATFORM        = asap7

# LIBRARIES AND CORNERS
# LVT comes first, so that it gives the flops, taps, ties and fill cells.
export ASAP7_USE_VT = LVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

export MACRO_LEFS     = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export MACRO_LIBS     = $(LIB_DIR)/fakeregfile_64x64.lib $(LIB_DIR)/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(MACRO_LEFS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# The platform sets this list after the design does, so it takes override. DFFHQx4 has no scan twin.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*

# The register files ship no layout.
export GDS_ALLOW_EMPTY = fakeregfile.*

export SDC_FILE = $(abspath $(DESIGN_DIR)/../../constraints/lane_tile.sdc)

# The clock tree step unsets SDC_FILE, and its hook reads the constraints again.
export TILE_SDC_FILE = $(SDC_FILE)
export LAYER_PARASITICS_FILE = $(DESIGN_DIR)/parasitics.tcl

# FLOORPLAN
# The die of release 2.0 (329 rows and 1,935 sites inside a margin of four rows), fixed in the top's
# floorplan. outline.tcl measures the starting utilization of cells and macros on its core, in percent, and
# stops outside 0.5 points of the figure.
export TILE_DIE_WIDTH       = 106.650
export TILE_DIE_HEIGHT      = 90.990
export TILE_UTILIZATION     = 54
export PRE_FLOORPLAN_TCL    = $(DESIGN_DIR)/outline.tcl
export POST_FLOORPLAN_TCL   = $(DESIGN_DIR)/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(DESIGN_DIR)/scan_swap.tcl
export MACRO_ROWS_HALO_X    = 1.0
export MACRO_ROWS_HALO_Y    = 1.0
export PDN_TCL              = $(DESIGN_DIR)/pdn.tcl

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M6
export MIN_CLK_ROUTING_LAYER = M4

# PLACEMENT
export PLACE_DENSITY         = 0.60
# The chains are stitched after global placement.
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/global_place.tcl
export SCAN_STITCH_TCL       = $(DESIGN_DIR)/scan_stitch.tcl
export SPARES_TCL            = $(abspath $(DESIGN_DIR)/../common/spares.tcl)
export SPARE_REACH           = 20
export SPARE_MARGIN          = 1.5
export TNS_END_PERCENT       = 100

# CLOCK TREE
# The hook splits the clock into a macro branch and a delayed register branch, and the tree builder then
# balances each one.
export PRE_CTS_TCL            = $(DESIGN_DIR)/clock_branches.tcl
export CTS_ARGS               = -clk_nets {clock_macro clock_register} -max_skew 30
export SKIP_CTS_REPAIR_TIMING = 1
export SCAN_REORDER_TCL       = $(abspath $(DESIGN_DIR)/../common/scan_reorder.tcl)
export POST_CTS_TCL           = $(DESIGN_DIR)/clock_repair.tcl
# Spare groups for metal-only changes go in at the end of that hook, at free runs of row in the legal layout,
# so that every standard cell, the tree's buffers among them, lies within SPARE_REACH um of a group
# (specification, section Spare cells). Chosen after placement, they left a buffer of the macro branch that
# the tree builder put at the top of a channel between two drop-table macros 20.39 um from the nearest
# group (run spares_tile_2).

# ROUTING
# No repair at global route: hold is repaired once, on extracted wires after detailed routing, by a hook set
# with the tool in tools/. On estimated wires, after the tree and again at global route, it left the input
# port paths about 9 ps over its margin at the fast corner. Sign-off picks its own reference register for the
# port budgets and has read a port path up to 5 ps below the repair's figure, so the margin is 5 ps.
export PRE_GLOBAL_ROUTE_TCL    = $(DESIGN_DIR)/macro_access.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export ROUTED_HOLD_MARGIN      = 5
