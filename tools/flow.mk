# TOOLS
GATESYN   ?= gatesyn
LAYPNR    ?= /usr/local/bin/laypnr
POPPY     ?= poppy
EQCHECK   ?= eqcheck
FLOW_HOME ?= /opt/orfs/flow
THREADS   ?= 6

# LIBRARIES
# LVT and SLVT views of one ASAP7 corner (SS, TT or FF), then the register files, which have a
# typical view only.
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
corner_libs = $(foreach vt,LVT SLVT,$(foreach group,AO_$(vt)_$(1)_nldm_211120.lib.gz \
  INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib \
  SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz,$(ASAP7_LIB_DIR)/asap7sc7p5t_$(group))) \
  $(ASAP7_LIB_DIR)/fakeregfile_64x64.lib $(ASAP7_LIB_DIR)/fakeregfile_128x64.lib
SLOW_LIBS := $(call corner_libs,SS)

comma := ,
space := $(subst ,, )

# LANE TILE
TILE_RTL     := $(sort $(wildcard rtl/*.v))
TILE_SDC     := constraints/lane_tile.sdc
TILE_BUILD   := $(CURDIR)/build/lane_tile
TILE_SYNTH   := $(TILE_BUILD)/synth
TILE_NETLIST := $(TILE_SYNTH)/lane_tile.v

# The layout flow keeps one set of results a variant: base for the full run, ci for the landing check.
tile_results = $(TILE_BUILD)/results/asap7/lane_tile/$(1)
tile_logs = $(TILE_BUILD)/logs/asap7/lane_tile/$(1)
tile_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/lane_tile/config.mk WORK_HOME=$(TILE_BUILD) FLOW_VARIANT=$(1) \
  OPENROAD_EXE=$(LAYPNR) SYNTH_NETLIST_FILES=$(TILE_NETLIST) NUM_CORES=$(THREADS) \
  -o $(call tile_results,$(1))/1_2_yosys.v -o $(call tile_results,$(1))/1_2_yosys.sdc

.PHONY: synth-lane_tile floorplan-lane_tile place-lane_tile views-lane_tile ci-place-lane_tile ci-lane_tile

# SYNTHESIS
synth-lane_tile: $(TILE_NETLIST)

$(TILE_NETLIST): $(TILE_RTL) $(TILE_SDC) tools/synth.tcl
	rm -rf $(TILE_SYNTH)
	mkdir -p $(TILE_SYNTH)
	SYNTH_TOP=lane_tile SYNTH_RTL="$(TILE_RTL)" SYNTH_SDC=$(TILE_SDC) SYNTH_NETLIST=$@.tmp \
	SYNTH_REPORTS=$(TILE_SYNTH)/reports SYNTH_STAGES=$(TILE_SYNTH)/stages SYNTH_THREADS=$(THREADS) \
	FLOW_HOME=$(FLOW_HOME) $(GATESYN) tools/synth.tcl > $(TILE_SYNTH)/synth.log 2>&1 \
	  || (tail -20 $(TILE_SYNTH)/synth.log; exit 1)
	grep FLOW-040 $(TILE_SYNTH)/synth.log
	mv $@.tmp $@

# The flow copies the netlist in place of its own synthesis. Its copy is then marked old (-o above), or
# every call would redo every stage, so its database goes here whenever the netlist changes.
$(TILE_BUILD)/results/asap7/lane_tile/%/1_2_yosys.v: $(TILE_NETLIST) $(TILE_SDC)
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/lane_tile/config.mk \
	  WORK_HOME=$(TILE_BUILD) FLOW_VARIANT=$* SYNTH_NETLIST_FILES=$(TILE_NETLIST) do-yosys \
	  > $(TILE_BUILD)/copy_$*.log 2>&1 || (tail -20 $(TILE_BUILD)/copy_$*.log; exit 1)
	rm -f $(dir $@)1_synth.*

# LAYOUT
# Each target runs its stage again from the saved database of the stage before.
floorplan-lane_tile: $(call tile_results,base)/1_2_yosys.v
	$(call tile_orfs,base) synth do-floorplan

place-lane_tile: $(call tile_results,base)/1_2_yosys.v
	$(call tile_orfs,base) floorplan do-place

$(call tile_results,base)/3_place.odb: $(call tile_results,base)/1_2_yosys.v
	$(call tile_orfs,base) place

# VIEWS
# The abstract and one timing model a corner, from the placed database, for the parent. The slow
# session writes the abstract too.
TILE_LIBS_slow    := $(call corner_libs,SS)
TILE_LIBS_typical := $(call corner_libs,TT)
TILE_LIBS_fast    := $(call corner_libs,FF)

views-lane_tile: $(foreach corner,slow typical fast,$(TILE_BUILD)/lane_tile_$(corner).lib)

$(TILE_BUILD)/lane_tile.lef: $(TILE_BUILD)/lane_tile_slow.lib ;

$(TILE_BUILD)/lane_tile_%.lib: $(call tile_results,base)/3_place.odb $(TILE_SDC) flow/lane_tile/write_views.tcl
	PLACED_DB=$< TILE_SDC=$(CURDIR)/$(TILE_SDC) LIBERTY="$(TILE_LIBS_$*)" FLOW_HOME=$(FLOW_HOME) \
	VIEW_NAME=lane_tile_$* VIEW_LIB=$@ $(if $(filter slow,$*),VIEW_LEF=$(TILE_BUILD)/lane_tile.lef) \
	  $(LAYPNR) -threads $(THREADS) -exit flow/lane_tile/write_views.tcl > $(TILE_BUILD)/views_$*.log 2>&1 \
	  || (tail -20 $(TILE_BUILD)/views_$*.log; exit 1)

# CI
# Floorplan and global placement in a clean variant, the checks of the placed database in every mode,
# and a proof that its netlist equals the RTL. The router's STA-036x warnings name constraints that
# match nothing.
TILE_CI := $(TILE_BUILD)/ci

ci-lane_tile: ci-place-lane_tile

ci-place-lane_tile: $(call tile_results,ci)/1_2_yosys.v
	rm -f $(call tile_results,ci)/[2-9]_* $(call tile_logs,ci)/[2-9]_*
	$(call tile_orfs,ci) $(call tile_results,ci)/3_3_place_gp.odb > $(TILE_BUILD)/ci_flow.log 2>&1 \
	  || (tail -30 $(TILE_BUILD)/ci_flow.log; exit 1)
	rm -rf $(TILE_CI)
	mkdir -p $(TILE_CI)/run/in
	for mode in layout func bist shift; do \
	  SIGNOFF_MODE=$$mode PLACED_DB=$(call tile_results,ci)/3_3_place_gp.odb TILE_SDC=$(CURDIR)/$(TILE_SDC) \
	  LIBERTY="$(SLOW_LIBS)" CHECK_NETLIST=$(TILE_CI)/run/in/placed.v \
	  $(LAYPNR) -threads $(THREADS) -exit flow/lane_tile/check_place.tcl > $(TILE_CI)/check_$$mode.log 2>&1; \
	  status=$$?; \
	  grep -E '^(PASS|FAIL)' $(TILE_CI)/check_$$mode.log; \
	  if grep -E 'STA-036[0-9]|does nothing' $(TILE_CI)/check_$$mode.log; then \
	    echo "FAIL: $$mode: a constraint matches nothing"; exit 1; fi; \
	  if [ $$status -ne 0 ]; then tail -5 $(TILE_CI)/check_$$mode.log; exit 1; fi; \
	done
	$(GATESYN) ref --top lane_tile $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --remove-port scan_out \
	  -o $(TILE_CI)/run/in/reference.v $(TILE_RTL) > $(TILE_CI)/reference.log 2>&1 \
	  || (tail -20 $(TILE_CI)/reference.log; exit 1)
	cp -r $(TILE_SYNTH)/stages $(TILE_CI)/run/in/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/reference.v', 'in/reference.v.boxes']" \
	  "  - ['in/placed.v', 'in/reference.v.boxes']" \
	  "verilog_design1_top: 'lane_tile'" \
	  "verilog_design2_top: 'lane_tile'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(strip $(foreach lib,$(SLOW_LIBS),'$(lib)')))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk']" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "budget_wall_s: 300" \
	  "threads: $(THREADS)" > $(TILE_CI)/run/job.yaml
	cd $$(realpath $(TILE_CI)/run) && $(EQCHECK) --config job.yaml > ../eqcheck.log 2>&1 \
	  || (tail -30 ../eqcheck.log; echo "FAIL: the placed netlist is not proved equal to the RTL"; exit 1)
	grep Verdict $(TILE_CI)/eqcheck.log
	@echo "PASS: ci-place-lane_tile"
