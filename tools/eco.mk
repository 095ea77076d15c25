# RELEASE 2.2 REFERENCE NETLIST
# Synthesis of the patched copy gives the netlist that the changed layout is proved equal to. It is never
# laid out.
ECO_BUILD   := $(CURDIR)/build/flood_detector_eco
ECO_SYNTH   := $(ECO_BUILD)/synth
ECO_NETLIST := $(ECO_SYNTH)/flood_detector.v
ECO_RTL      = $(addprefix $(ECO_SRC)/,$(TOP_RTL))

.PHONY: synth-flood_detector_eco

synth-flood_detector_eco: $(ECO_NETLIST)

$(ECO_NETLIST): $(ECO_SRC)/applied $(TOP_SDC) tools/synth_top.tcl $(TILE_VIEWS)/lane_tile_slow.lib
	rm -rf $(ECO_SYNTH)
	mkdir -p $(ECO_SYNTH)
	SYNTH_TOP=flood_detector SYNTH_RTL="$(ECO_RTL)" SYNTH_SDC=$(TOP_SDC) SYNTH_TILE_LIB=$(TILE_VIEWS)/lane_tile_slow.lib \
	SYNTH_NETLIST=$@.tmp SYNTH_REPORTS=$(ECO_SYNTH)/reports SYNTH_STAGES=$(ECO_SYNTH)/stages \
	SYNTH_THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) $(GATESYN) tools/synth_top.tcl > $(ECO_SYNTH)/synth.log 2>&1 \
	  || (tail -20 $(ECO_SYNTH)/synth.log; exit 1)
	grep FLOW-040 $(ECO_SYNTH)/synth.log
	mv $@.tmp $@

# ECO STAGE
# The script edits the routed 2.1 database and saves its own, which the flow's final step and GDS merge then
# take as the routed database of the variant eco.
ECO_SCRIPT  := $(TOP_FLOW)/eco_exempt.tcl
ECO_RESULTS := $(call top_results,eco)
ECO_LOGS    := $(call top_logs,eco)
ECO_REPORTS := $(ECO_BUILD)/reports

.PHONY: eco-flood_detector

eco-flood_detector: $(ECO_RESULTS)/5_route.odb

$(ECO_RESULTS)/5_route.odb: $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef $(ECO_SCRIPT) $(ECO_START_CHECKED) \
  $(TOP_SDC) $(TILE_VIEWS)/lane_tile_slow.lib $(TILE_VIEWS)/lane_tile_fast.lib
	rm -rf $(ECO_RESULTS) $(ECO_REPORTS)
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	ECO_START_DB=$(TOP_RESULTS)/6_final.odb ECO_START_SPEF=$(TOP_RESULTS)/6_final.spef ECO_OUT_DB=$@.tmp \
	ECO_REPORTS=$(ECO_REPORTS) TOP_SDC=$(CURDIR)/$(TOP_SDC) ECO_NAMED_NETS=$(CURDIR)/eco/named_nets.txt \
	LIBERTY_slow="$(TOP_LIBS_slow)" LIBERTY_fast="$(TOP_LIBS_fast)" \
	  $(LAYPNR) -threads $(THREADS) -exit $(ECO_SCRIPT) > $(ECO_BUILD)/eco.log 2>&1 \
	  || (tail -30 $(ECO_BUILD)/eco.log; exit 1)
	cp $(TOP_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	mv $@.tmp $@

# FINAL REPORT, GDS AND DEF
# As for the 2.1 top: the flow's final step extracts and writes the netlist, and the GDS merge takes the tile's.
ECO_FINAL := $(ECO_BUILD)/final

.PHONY: gds-flood_detector_eco

gds-flood_detector_eco: $(ECO_FINAL)/flood_detector.gds $(ECO_FINAL)/flood_detector.def

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/5_route.odb $(TOP_SETTINGS) $(TOP_FLOW)/layer_rc.tcl
	$(call top_orfs,eco) do-finish > $(ECO_BUILD)/final.log 2>&1 || (tail -30 $(ECO_BUILD)/final.log; exit 1)

$(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.spef $(ECO_RESULTS)/6_final.sdc: $(ECO_RESULTS)/6_final.odb ;

$(ECO_FINAL)/flood_detector.gds: $(ECO_RESULTS)/6_final.odb $(TILE_VIEWS)/lane_tile.gds
	$(call top_orfs,eco) do-gds > $(ECO_BUILD)/gds.log 2>&1 || (tail -30 $(ECO_BUILD)/gds.log; exit 1)
	mkdir -p $(ECO_FINAL)
	cp $(ECO_RESULTS)/6_final.gds $@

$(ECO_FINAL)/flood_detector.def: $(ECO_RESULTS)/6_final.odb
	mkdir -p $(ECO_FINAL)
	PLACED_DB=$< PLACED_DEF=$@ $(LAYPNR) -exit flow/common/write_def.tcl > $(ECO_BUILD)/final_def.log 2>&1 \
	  || (tail -20 $(ECO_BUILD)/final_def.log; exit 1)

# VIEWS
# As for the 2.1 top, from the changed database: one session a corner and mode.
ECO_VIEW_FILES := $(addprefix $(ECO_BUILD)/flood_detector,_slow.lib _typical.lib _fast.lib _shift_slow.lib \
  _shift_typical.lib _shift_fast.lib .lef .gds .v .spef .sdc)

.PHONY: views-flood_detector_eco

views-flood_detector_eco: $(ECO_VIEW_FILES)

$(ECO_BUILD)/flood_detector.lef: $(ECO_BUILD)/flood_detector_slow.lib ;

$(ECO_BUILD)/flood_detector_%.lib: $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.spef $(TOP_SDC) \
  $(TOP_FLOW)/write_views.tcl
	VIEW_DB=$< VIEW_SPEF=$(ECO_RESULTS)/6_final.spef TOP_SDC=$(CURDIR)/$(TOP_SDC) LIBERTY="$(TOP_LIBS_$*)" \
	VIEW_NAME=flood_detector_$* VIEW_LIB=$@.tmp $(if $(filter slow,$*),VIEW_LEF=$(ECO_BUILD)/flood_detector.lef) \
	  $(LAYPNR) -threads $(THREADS) -exit $(TOP_FLOW)/write_views.tcl > $(ECO_BUILD)/views_$*.log 2>&1 \
	  || (tail -20 $(ECO_BUILD)/views_$*.log; exit 1)
	mv $@.tmp $@

$(ECO_BUILD)/flood_detector_shift_%.lib: $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.spef $(TOP_SDC) \
  $(TOP_FLOW)/write_views.tcl
	VIEW_DB=$< VIEW_SPEF=$(ECO_RESULTS)/6_final.spef TOP_SDC=$(CURDIR)/$(TOP_SDC) LIBERTY="$(TOP_LIBS_$*)" \
	SIGNOFF_MODE=shift VIEW_NAME=flood_detector_shift_$* VIEW_LIB=$@.tmp \
	  $(LAYPNR) -threads $(THREADS) -exit $(TOP_FLOW)/write_views.tcl > $(ECO_BUILD)/views_shift_$*.log 2>&1 \
	  || (tail -20 $(ECO_BUILD)/views_shift_$*.log; exit 1)
	mv $@.tmp $@

$(ECO_BUILD)/flood_detector.gds: $(ECO_FINAL)/flood_detector.gds
	cp $< $@

$(ECO_BUILD)/flood_detector.%: $(ECO_RESULTS)/6_final.%
	cp $< $@
