# TOOLS
GATESYN   ?= gatesyn
LAYPNR    ?= /usr/local/bin/laypnr
OPENROAD  ?= openroad
FLOW_HOME ?= /opt/orfs/flow
THREADS   ?= 6

# FLOOD DETECTOR
TOP_RTL     := $(sort $(wildcard rtl/*.v))
TOP_SDC     := constraints/flood_detector.sdc
TOP_FLOW    := flow/flood_detector
TOP_BUILD   := $(CURDIR)/build/flood_detector
TOP_SYNTH   := $(TOP_BUILD)/synth
TOP_NETLIST := $(TOP_SYNTH)/flood_detector.v
TOP_FINAL   := $(TOP_BUILD)/final

# The tile's views come from its own flow, and each top run works on a copy of them, taken when synthesis starts.
# TILE_SOURCE may point elsewhere for floorplan work ahead of them.
TILE_SOURCE ?= $(CURDIR)/build/lane_tile
TILE_VIEWS  := $(TOP_BUILD)/tile_views
TILE_FILES  := lane_tile.lef lane_tile_slow.lib lane_tile_fast.lib lane_tile_typical.lib lane_tile.gds lane_tile.v \
  lane_tile.spef
TILE_LEF    := $(TILE_VIEWS)/lane_tile.lef

top_results = $(TOP_BUILD)/results/asap7/flood_detector/$(1)
top_logs = $(TOP_BUILD)/logs/asap7/flood_detector/$(1)
top_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(TOP_FLOW)/config.mk WORK_HOME=$(TOP_BUILD) FLOW_VARIANT=$(1) \
  SYNTH_NETLIST_FILES=$(TOP_NETLIST) TILE_VIEWS=$(TILE_VIEWS)
TOP_HOOKS := $(CURDIR)/tools/hooks
top_orfs = $(call top_flow,$(1)) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
  PRE_GLOBAL_ROUTE_TCL=$(TOP_HOOKS)/flood_detector_global_route.tcl \
  POST_DETAIL_ROUTE_TCL=$(TOP_HOOKS)/flood_detector_route_repair.tcl \
  -o $(call top_results,$(1))/1_2_yosys.v -o $(call top_results,$(1))/1_2_yosys.sdc
TOP_RESULTS := $(call top_results,base)
TOP_LOGS    := $(call top_logs,base)

.PHONY: synth-flood_detector floorplan-flood_detector place-flood_detector cts-flood_detector \
  route-flood_detector gds-flood_detector views-flood_detector flat-timing \
  top-inputs-changed

# INPUT DIGESTS
# As for the tile: a stage runs again when the content of its inputs changes, not their date alone.
TOP_DIGESTS := $(TOP_BUILD)/inputs
top_digest = $(TOP_DIGESTS)/$(1).sha256

$(TOP_DIGESTS)/%.sha256: top-inputs-changed
	@mkdir -p $(@D)
	@sha256sum $(filter-out top-inputs-changed,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of flood_detector $* changed"; fi

top-inputs-changed: ;

# SYNTHESIS
synth-flood_detector: $(TOP_NETLIST)

$(call top_digest,synth): $(TOP_RTL) $(TOP_SDC) $(addprefix $(TILE_SOURCE)/,$(TILE_FILES)) tools/synth_top.tcl

$(TOP_NETLIST): $(call top_digest,synth)
	rm -rf $(TOP_SYNTH) $(TILE_VIEWS)
	mkdir -p $(TOP_SYNTH) $(TILE_VIEWS)
	cp $(addprefix $(TILE_SOURCE)/,$(TILE_FILES)) $(TILE_VIEWS)
	SYNTH_TOP=flood_detector SYNTH_RTL="$(TOP_RTL)" SYNTH_SDC=$(TOP_SDC) SYNTH_TILE_LIB=$(TILE_VIEWS)/lane_tile_slow.lib \
	SYNTH_NETLIST=$@.tmp SYNTH_REPORTS=$(TOP_SYNTH)/reports SYNTH_STAGES=$(TOP_SYNTH)/stages \
	SYNTH_THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) $(GATESYN) tools/synth_top.tcl > $(TOP_SYNTH)/synth.log 2>&1 \
	  || (tail -20 $(TOP_SYNTH)/synth.log; exit 1)
	grep FLOW-040 $(TOP_SYNTH)/synth.log
	mv $@.tmp $@

$(addprefix $(TILE_VIEWS)/,$(TILE_FILES)): $(TOP_NETLIST) ;

# The flow copies the netlist in place of its own synthesis. Its copy is then marked old (-o above),
# or every call would redo every stage.
$(TOP_BUILD)/results/asap7/flood_detector/%/1_2_yosys.v: $(TOP_NETLIST) $(TOP_SDC)
	mkdir -p $(TOP_BUILD)
	$(call top_flow,$*) do-yosys > $(TOP_BUILD)/copy_$*.log 2>&1 || (tail -20 $(TOP_BUILD)/copy_$*.log; exit 1)
	rm -f $(dir $@)1_synth.*

# LAYOUT
# Every stage reads the settings and the parasitics file. floorplan-flood_detector runs the floorplan again
# whatever has changed; the other targets run their stage when its inputs have changed.
TOP_SETTINGS := $(TOP_FLOW)/config.mk $(TOP_FLOW)/parasitics.tcl $(TOP_SDC)

floorplan-flood_detector: $(TOP_RESULTS)/1_2_yosys.v
	$(call top_orfs,base) synth do-floorplan

place-flood_detector: $(TOP_RESULTS)/3_place.odb
cts-flood_detector: $(TOP_RESULTS)/4_cts.odb
route-flood_detector: $(TOP_RESULTS)/5_route.odb
gds-flood_detector: $(TOP_FINAL)/flood_detector.gds $(TOP_FINAL)/flood_detector.def

$(call top_digest,place): $(TOP_NETLIST) $(TOP_SETTINGS) $(addprefix $(TOP_FLOW)/,outline.tcl floorplan.tcl \
  pdn.tcl pins.tcl scan_swap.tcl port_buffers.tcl scan_stitch.tcl global_place.tcl release_port_buffers.tcl) \
  flow/common/spares.tcl

$(TOP_RESULTS)/3_place.odb: $(call top_digest,place) | $(TOP_RESULTS)/1_2_yosys.v
	rm -f $(TOP_RESULTS)/[2-6]_* $(TOP_RESULTS)/*.gds
	$(call top_orfs,base) synth do-floorplan do-place > $(TOP_BUILD)/place.log 2>&1 \
	  || (tail -30 $(TOP_BUILD)/place.log; exit 1)

$(call top_digest,cts): $(TOP_RESULTS)/3_place.odb $(TOP_SETTINGS) \
  $(addprefix $(TOP_FLOW)/,clock_tree.tcl clock_repair.tcl) flow/common/scan_reorder.tcl

$(TOP_RESULTS)/4_cts.odb: $(call top_digest,cts)
	$(call top_orfs,base) do-cts > $(TOP_BUILD)/cts.log 2>&1 || (tail -30 $(TOP_BUILD)/cts.log; exit 1)
	grep -h 'Clock tree:\|CTS-0901\|RSZ-0032' $(TOP_LOGS)/4_1_cts.log

# Global and detailed routing, then filler cells. Global routing stops on overflow by itself, and the
# detailed route must end clean.
$(call top_digest,route): $(TOP_RESULTS)/4_cts.odb $(TOP_SETTINGS) $(TOP_HOOKS)/flood_detector_global_route.tcl \
  $(TOP_HOOKS)/flood_detector_route_repair.tcl

$(TOP_RESULTS)/5_route.odb: $(call top_digest,route)
	$(call top_orfs,base) do-route > $(TOP_BUILD)/route.log 2>&1 || (tail -30 $(TOP_BUILD)/route.log; exit 1)
	grep -h 'GRT-9011\|RSZ-0032' $(TOP_LOGS)/5_1_grt.log
	grep -h 'RCX-0911\|Number of violations' $(TOP_LOGS)/5_2_route.log | tail -2
	grep -h 'Number of violations' $(TOP_LOGS)/5_2_route.log | tail -1 | grep -w 0

# The final report writes the database, netlist and SPEF. The GDS is streamed from the flow's DEF in the
# results folder, where the technology file finds its LEFs, and merged with the tile's. Sign-off reads
# the DEF written again from the final database.
$(call top_digest,final): $(TOP_RESULTS)/5_route.odb $(TOP_SETTINGS) $(TOP_FLOW)/layer_rc.tcl

$(TOP_RESULTS)/6_final.odb: $(call top_digest,final)
	$(call top_orfs,base) do-finish > $(TOP_BUILD)/final.log 2>&1 || (tail -30 $(TOP_BUILD)/final.log; exit 1)

$(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.spef $(TOP_RESULTS)/6_final.sdc: $(TOP_RESULTS)/6_final.odb ;

$(TOP_FINAL)/flood_detector.gds: $(TOP_RESULTS)/6_final.odb $(TILE_VIEWS)/lane_tile.gds
	$(call top_orfs,base) do-gds > $(TOP_BUILD)/gds.log 2>&1 || (tail -30 $(TOP_BUILD)/gds.log; exit 1)
	mkdir -p $(TOP_FINAL)
	cp $(TOP_RESULTS)/6_final.gds $@

$(TOP_FINAL)/flood_detector.def: $(TOP_RESULTS)/6_final.odb
	mkdir -p $(TOP_FINAL)
	PLACED_DB=$< PLACED_DEF=$@ $(LAYPNR) -exit flow/common/write_def.tcl > $(TOP_BUILD)/final_def.log 2>&1 \
	  || (tail -20 $(TOP_BUILD)/final_def.log; exit 1)

# VIEWS
# The abstract and one timing model a corner, each in a session of its own (the slow session writes the
# abstract too), and the netlist, parasitics, constraints and GDS under stable names. The shift-mode models
# hold the scan arcs, which the func models lose to the case analysis on scan_en.
TOP_LIBS_slow    := $(call corner_libs,SS) $(TILE_VIEWS)/lane_tile_slow.lib
TOP_LIBS_typical := $(call corner_libs,TT) $(TILE_VIEWS)/lane_tile_typical.lib
TOP_LIBS_fast    := $(call corner_libs,FF) $(TILE_VIEWS)/lane_tile_fast.lib
TOP_VIEW_FILES   := $(addprefix $(TOP_BUILD)/flood_detector,_slow.lib _typical.lib _fast.lib _shift_slow.lib \
  _shift_typical.lib _shift_fast.lib .lef .gds .v .spef .sdc)

views-flood_detector: $(TOP_VIEW_FILES)

$(TOP_BUILD)/flood_detector.lef: $(TOP_BUILD)/flood_detector_slow.lib ;

$(TOP_BUILD)/flood_detector_%.lib: $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef $(TOP_SDC) \
  $(TOP_FLOW)/write_views.tcl
	VIEW_DB=$< VIEW_SPEF=$(TOP_RESULTS)/6_final.spef TOP_SDC=$(CURDIR)/$(TOP_SDC) LIBERTY="$(TOP_LIBS_$*)" \
	VIEW_NAME=flood_detector_$* VIEW_LIB=$@.tmp $(if $(filter slow,$*),VIEW_LEF=$(TOP_BUILD)/flood_detector.lef) \
	  $(LAYPNR) -threads $(THREADS) -exit $(TOP_FLOW)/write_views.tcl > $(TOP_BUILD)/views_$*.log 2>&1 \
	  || (tail -20 $(TOP_BUILD)/views_$*.log; exit 1)
	mv $@.tmp $@

$(TOP_BUILD)/flood_detector_shift_%.lib: $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef $(TOP_SDC) \
  $(TOP_FLOW)/write_views.tcl
	VIEW_DB=$< VIEW_SPEF=$(TOP_RESULTS)/6_final.spef TOP_SDC=$(CURDIR)/$(TOP_SDC) LIBERTY="$(TOP_LIBS_$*)" \
	SIGNOFF_MODE=shift VIEW_NAME=flood_detector_shift_$* VIEW_LIB=$@.tmp \
	  $(LAYPNR) -threads $(THREADS) -exit $(TOP_FLOW)/write_views.tcl > $(TOP_BUILD)/views_shift_$*.log 2>&1 \
	  || (tail -20 $(TOP_BUILD)/views_shift_$*.log; exit 1)
	mv $@.tmp $@

$(TOP_BUILD)/flood_detector.gds: $(TOP_FINAL)/flood_detector.gds
	cp $< $@

$(TOP_BUILD)/flood_detector.%: $(TOP_RESULTS)/6_final.%
	cp $< $@

# FLAT TIMING
# Both levels from their routed netlists and extracted parasitics, one session for each mode and corner:
# setup at the slow corner, hold at the slow and the fast one. Any negative slack fails the target.
FLAT_TIMING := $(TOP_BUILD)/flat_timing
FLAT_MODES  ?= func bist shift

flat-timing: $(FLAT_TIMING)/summary.txt

$(FLAT_TIMING)/summary.txt: $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.spef $(TILE_VIEWS)/lane_tile.v \
  $(TILE_VIEWS)/lane_tile.spef $(TOP_SDC) $(TOP_FLOW)/flat_timing.tcl
	rm -rf $(FLAT_TIMING)
	mkdir -p $(FLAT_TIMING)
	status=0; \
	for mode in $(FLAT_MODES); do for corner in slow fast; do \
	  SIGNOFF_MODE=$$mode CORNER_NAME=$$corner LIBERTY_slow="$(call corner_libs,SS)" LIBERTY_fast="$(call corner_libs,FF)" \
	  TOP_NETLIST=$(TOP_RESULTS)/6_final.v TOP_SPEF=$(TOP_RESULTS)/6_final.spef TILE_NETLIST=$(TILE_VIEWS)/lane_tile.v \
	  TILE_SPEF=$(TILE_VIEWS)/lane_tile.spef TOP_SDC=$(CURDIR)/$(TOP_SDC) REPORT_DIR=$(FLAT_TIMING) \
	    $(LAYPNR) -threads $(THREADS) -exit $(TOP_FLOW)/flat_timing.tcl > $(FLAT_TIMING)/$${mode}_$$corner.log 2>&1 \
	    || status=1; \
	  grep -h '^\(PASS\|FAIL\)' $(FLAT_TIMING)/$${mode}_$$corner.log \
	    || { tail -5 $(FLAT_TIMING)/$${mode}_$$corner.log; status=1; }; \
	done; done; \
	grep -h '^\(PASS\|FAIL\)' $(FLAT_TIMING)/*.log > $@.tmp; \
	if [ $$status -ne 0 ]; then echo "FAIL: flat timing"; exit 1; fi
	mv $@.tmp $@

all: flat-timing
