# TOOLS
GATESYN   ?= gatesyn
LAYPNR    ?= /usr/local/bin/laypnr
OPENROAD  ?= openroad
FLOW_HOME ?= /opt/orfs/flow
THREADS   ?= 6

# FLOOD DETECTOR
TOP_RTL     := $(sort $(wildcard rtl/*.v))
TOP_SDC     := constraints/flood_detector.sdc
TOP_BUILD   := $(CURDIR)/build/flood_detector
TOP_SYNTH   := $(TOP_BUILD)/synth
TOP_NETLIST := $(TOP_SYNTH)/flood_detector.v

# The tile's views come from its own flow, and each top run works on a copy of them, taken when synthesis starts.
# TILE_SOURCE may point elsewhere for floorplan work ahead of them.
TILE_SOURCE ?= $(CURDIR)/build/lane_tile
TILE_VIEWS  := $(TOP_BUILD)/tile_views
TILE_FILES  := lane_tile.lef lane_tile_slow.lib lane_tile_fast.lib lane_tile_typical.lib
TILE_LEF    := $(TILE_VIEWS)/lane_tile.lef

top_results = $(TOP_BUILD)/results/asap7/flood_detector/$(1)
top_logs = $(TOP_BUILD)/logs/asap7/flood_detector/$(1)
top_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/flood_detector/config.mk WORK_HOME=$(TOP_BUILD) FLOW_VARIANT=$(1) \
  SYNTH_NETLIST_FILES=$(TOP_NETLIST) TILE_VIEWS=$(TILE_VIEWS)
top_orfs = $(call top_flow,$(1)) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
  -o $(call top_results,$(1))/1_2_yosys.v -o $(call top_results,$(1))/1_2_yosys.sdc

.PHONY: synth-flood_detector floorplan-flood_detector place-flood_detector picture-flood_detector

synth-flood_detector: $(TOP_NETLIST)

$(TOP_NETLIST): $(TOP_RTL) $(TOP_SDC) $(addprefix $(TILE_SOURCE)/,$(TILE_FILES)) tools/synth_top.tcl
	rm -rf $(TOP_SYNTH) $(TILE_VIEWS)
	mkdir -p $(TOP_SYNTH) $(TILE_VIEWS)
	cp $(addprefix $(TILE_SOURCE)/,$(TILE_FILES)) $(TILE_VIEWS)
	SYNTH_TOP=flood_detector SYNTH_RTL="$(TOP_RTL)" SYNTH_SDC=$(TOP_SDC) SYNTH_TILE_LIB=$(TILE_VIEWS)/lane_tile_slow.lib \
	SYNTH_NETLIST=$@.tmp SYNTH_REPORTS=$(TOP_SYNTH)/reports SYNTH_STAGES=$(TOP_SYNTH)/stages \
	SYNTH_THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) $(GATESYN) tools/synth_top.tcl > $(TOP_SYNTH)/synth.log 2>&1 \
	  || (tail -20 $(TOP_SYNTH)/synth.log; exit 1)
	grep FLOW-040 $(TOP_SYNTH)/synth.log
	mv $@.tmp $@

# The flow copies the netlist in place of its own synthesis. Its copy is then marked old (-o above),
# or every call would redo every stage.
$(TOP_BUILD)/results/asap7/flood_detector/%/1_2_yosys.v: $(TOP_NETLIST) $(TOP_SDC)
	mkdir -p $(TOP_BUILD)
	$(call top_flow,$*) do-yosys > $(TOP_BUILD)/copy_$*.log 2>&1 || (tail -20 $(TOP_BUILD)/copy_$*.log; exit 1)
	rm -f $(dir $@)1_synth.*

# Each runs its stage again, from the saved database of the stage before.
floorplan-flood_detector: $(call top_results,base)/1_2_yosys.v
	$(call top_orfs,base) synth do-floorplan

place-flood_detector: $(call top_results,base)/1_2_yosys.v
	$(call top_orfs,base) floorplan do-place

# PICTURE
# The router's database goes out as DEF, which OpenROAD draws.
picture-flood_detector: $(TOP_BUILD)/placed.png

$(TOP_BUILD)/placed.def: $(call top_results,base)/3_place.odb
	PLACED_DB=$< PLACED_DEF=$@ $(LAYPNR) -exit flow/common/write_def.tcl > $(TOP_BUILD)/placed_def.log 2>&1 \
	  || (tail -20 $(TOP_BUILD)/placed_def.log; exit 1)

$(TOP_BUILD)/placed.png: $(TOP_BUILD)/placed.def
	QT_QPA_PLATFORM=offscreen PLACED_DEF=$< PICTURE=$@ TILE_LEF=$(TILE_LEF) \
	  $(OPENROAD) -exit flow/flood_detector/picture.tcl > $(TOP_BUILD)/picture.log 2>&1 \
	  || (tail -20 $(TOP_BUILD)/picture.log; exit 1)
