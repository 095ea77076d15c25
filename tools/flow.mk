# TOOLS
GATESYN   ?= gatesyn
LAYPNR    ?= /usr/local/bin/laypnr
POPPY     ?= poppy
EQCHECK   ?= eqcheck
OPENROAD  ?= openroad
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
TILE_RTL     := $(addprefix rtl/,clock_gate.v drop_ram.v drop_table.v insert_ctrl.v lane_tile.v mbist_ctrl.v sig_fold.v \
  sketch_ram.v sketch_row.v tile_scrub.v)
TILE_SDC     := constraints/lane_tile.sdc
TILE_FLOW    := flow/lane_tile
TILE_BUILD   := $(CURDIR)/build/lane_tile
TILE_SYNTH   := $(TILE_BUILD)/synth
TILE_NETLIST := $(TILE_SYNTH)/lane_tile.v
TILE_FINAL   := $(TILE_BUILD)/final

# The layout flow keeps one set of results a variant: base for the full run, ci for the landing check.
tile_results = $(TILE_BUILD)/results/asap7/lane_tile/$(1)
tile_logs = $(TILE_BUILD)/logs/asap7/lane_tile/$(1)
TILE_HOOKS := $(CURDIR)/tools/hooks
tile_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(TILE_FLOW)/config.mk WORK_HOME=$(TILE_BUILD) FLOW_VARIANT=$(1) \
  OPENROAD_EXE=$(LAYPNR) SYNTH_NETLIST_FILES=$(TILE_NETLIST) NUM_CORES=$(THREADS) \
  POST_DETAIL_ROUTE_TCL=$(TILE_HOOKS)/lane_tile_route_repair.tcl \
  -o $(call tile_results,$(1))/1_2_yosys.v -o $(call tile_results,$(1))/1_2_yosys.sdc
TILE_RESULTS := $(call tile_results,base)
TILE_LOGS    := $(call tile_logs,base)

.PHONY: synth-lane_tile floorplan-lane_tile place-lane_tile cts-lane_tile route-lane_tile gds-lane_tile \
  views-lane_tile report-clock-lane_tile ci-place-lane_tile ci-lane_tile tile-inputs-changed

# INPUT DIGESTS
# Each stage depends on a digest of its inputs, which is written again only when their content differs,
# so a stage runs again after a change of content and not after a change of date alone.
TILE_DIGESTS := $(TILE_BUILD)/inputs
tile_digest = $(TILE_DIGESTS)/$(1).sha256

$(TILE_DIGESTS)/%.sha256: tile-inputs-changed
	@mkdir -p $(@D)
	@sha256sum $(filter-out tile-inputs-changed,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $* changed"; fi

tile-inputs-changed: ;

# SYNTHESIS
synth-lane_tile: $(TILE_NETLIST)

$(call tile_digest,synth): $(TILE_RTL) $(TILE_SDC) tools/synth.tcl

$(TILE_NETLIST): $(call tile_digest,synth)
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
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(TILE_FLOW)/config.mk \
	  WORK_HOME=$(TILE_BUILD) FLOW_VARIANT=$* SYNTH_NETLIST_FILES=$(TILE_NETLIST) do-yosys \
	  > $(TILE_BUILD)/copy_$*.log 2>&1 || (tail -20 $(TILE_BUILD)/copy_$*.log; exit 1)
	rm -f $(dir $@)1_synth.*

# LAYOUT
# Every stage reads the settings and the parasitics file. floorplan-lane_tile runs the floorplan again
# whatever has changed; the other targets run their stage when its inputs have changed.
TILE_SETTINGS := $(TILE_FLOW)/config.mk $(TILE_FLOW)/parasitics.tcl $(TILE_SDC)

floorplan-lane_tile: $(TILE_RESULTS)/1_2_yosys.v
	$(call tile_orfs,base) synth do-floorplan

place-lane_tile: $(TILE_RESULTS)/3_place.odb
cts-lane_tile: $(TILE_RESULTS)/4_cts.odb
route-lane_tile: $(TILE_RESULTS)/5_route.odb
gds-lane_tile: $(TILE_FINAL)/lane_tile.gds

$(call tile_digest,place): $(TILE_NETLIST) $(TILE_SETTINGS) $(addprefix $(TILE_FLOW)/,outline.tcl floorplan.tcl \
  pdn.tcl scan_swap.tcl scan_stitch.tcl global_place.tcl) flow/common/spares.tcl

$(TILE_RESULTS)/3_place.odb: $(call tile_digest,place) | $(TILE_RESULTS)/1_2_yosys.v
	rm -f $(TILE_RESULTS)/[2-6]_* $(TILE_RESULTS)/*.gds
	$(call tile_orfs,base) synth do-floorplan do-place > $(TILE_BUILD)/place.log 2>&1 \
	  || (tail -30 $(TILE_BUILD)/place.log; exit 1)

$(call tile_digest,cts): $(TILE_RESULTS)/3_place.odb $(TILE_SETTINGS) \
  $(addprefix $(TILE_FLOW)/,clock_branches.tcl clock_repair.tcl) flow/common/scan_reorder.tcl flow/common/spares.tcl

$(TILE_RESULTS)/4_cts.odb: $(call tile_digest,cts)
	$(call tile_orfs,base) do-cts > $(TILE_BUILD)/cts.log 2>&1 || (tail -30 $(TILE_BUILD)/cts.log; exit 1)
	grep -h 'Clock branches\|CTS-0901\|RSZ-0032' $(TILE_LOGS)/4_1_cts.log

# Global and detailed routing, then filler cells. The detailed route must end clean.
$(call tile_digest,route): $(TILE_RESULTS)/4_cts.odb $(TILE_SETTINGS) $(TILE_FLOW)/macro_access.tcl \
  $(TILE_HOOKS)/lane_tile_route_repair.tcl

$(TILE_RESULTS)/5_route.odb: $(call tile_digest,route)
	$(call tile_orfs,base) do-route > $(TILE_BUILD)/route.log 2>&1 || (tail -30 $(TILE_BUILD)/route.log; exit 1)
	grep -h 'GRT-9010\|GRT-9011' $(TILE_LOGS)/5_1_grt.log | tail -2
	grep -h 'Number of violations' $(TILE_LOGS)/5_2_route.log | tail -1 | grep 'violations = 0\.$$' \
	  || (rm -f $@; echo "FAIL: detailed routing left violations"; exit 1)

# The final report writes the database, DEF, netlist and SPEF. The GDS is streamed from that DEF in the
# results folder, where the technology file finds its LEFs; sign-off gets both as they are.
$(call tile_digest,final): $(TILE_RESULTS)/5_route.odb $(TILE_SETTINGS)

$(TILE_RESULTS)/6_final.odb: $(call tile_digest,final)
	$(call tile_orfs,base) do-finish > $(TILE_BUILD)/final.log 2>&1 || (tail -30 $(TILE_BUILD)/final.log; exit 1)

$(TILE_RESULTS)/6_final.def $(TILE_RESULTS)/6_final.v $(TILE_RESULTS)/6_final.spef $(TILE_RESULTS)/6_final.sdc: \
  $(TILE_RESULTS)/6_final.odb ;

$(TILE_FINAL)/lane_tile.gds $(TILE_FINAL)/lane_tile.def &: $(TILE_RESULTS)/6_final.odb
	$(call tile_orfs,base) do-gds > $(TILE_BUILD)/gds.log 2>&1 || (tail -30 $(TILE_BUILD)/gds.log; exit 1)
	mkdir -p $(TILE_FINAL)
	cp $(TILE_RESULTS)/6_final.def $(TILE_FINAL)/lane_tile.def
	cp $(TILE_RESULTS)/6_final.gds $(TILE_FINAL)/lane_tile.gds

# CLOCK REPORT
# The lead of the register-file clock pins over the registers, hold at their inputs and the arrival spread
# over each sketch row's loop, at each corner on the routed wires. The fast corner fails under a lead of 30 ps.
report-clock-lane_tile: $(TILE_BUILD)/clock_report.txt

$(TILE_BUILD)/clock_report.txt: $(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.spef $(TILE_SDC) \
  $(TILE_FLOW)/report_clock.tcl
	$(foreach corner,slow fast,CLOCK_DB=$< PARASITICS=$(TILE_RESULTS)/6_final.spef CORNER_NAME=$(corner) \
	  LIBERTY="$(TILE_LIBS_$(corner))" TILE_SDC=$(CURDIR)/$(TILE_SDC) FLOW_HOME=$(FLOW_HOME) \
	  $(LAYPNR) -threads $(THREADS) -exit $(TILE_FLOW)/report_clock.tcl > $(TILE_BUILD)/clock_$(corner).log 2>&1 \
	  || (tail -5 $(TILE_BUILD)/clock_$(corner).log; exit 1);)
	grep -h '^\(slow\|fast\):' $(TILE_BUILD)/clock_slow.log $(TILE_BUILD)/clock_fast.log > $@
	cat $@

# VIEWS
# From the routed database and its parasitics: the abstract and one timing model a corner, for the parent
# (the slow session writes the abstract too), and the netlist, parasitics, constraints and GDS under stable
# names.
TILE_LIBS_slow    := $(call corner_libs,SS)
TILE_LIBS_typical := $(call corner_libs,TT)
TILE_LIBS_fast    := $(call corner_libs,FF)
TILE_VIEW_FILES   := $(addprefix $(TILE_BUILD)/lane_tile,_slow.lib _typical.lib _fast.lib _shift_slow.lib \
  _shift_typical.lib _shift_fast.lib .lef .gds .v .spef .sdc)

views-lane_tile: $(TILE_VIEW_FILES)

$(TILE_BUILD)/lane_tile.lef: $(TILE_BUILD)/lane_tile_slow.lib ;

$(TILE_BUILD)/lane_tile_%.lib: $(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.spef $(TILE_SDC) \
  $(TILE_FLOW)/write_views.tcl
	VIEW_DB=$< VIEW_SPEF=$(TILE_RESULTS)/6_final.spef TILE_SDC=$(CURDIR)/$(TILE_SDC) LIBERTY="$(TILE_LIBS_$*)" \
	VIEW_NAME=lane_tile_$* VIEW_LIB=$@.tmp $(if $(filter slow,$*),VIEW_LEF=$(TILE_BUILD)/lane_tile.lef) \
	  $(LAYPNR) -threads $(THREADS) -exit $(TILE_FLOW)/write_views.tcl > $(TILE_BUILD)/views_$*.log 2>&1 \
	  || (tail -20 $(TILE_BUILD)/views_$*.log; exit 1)
	mv $@.tmp $@

# The shift-mode models, with test_mode and scan_en held high, for the chip's timing of scan shift.
$(TILE_BUILD)/lane_tile_shift_%.lib: $(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.spef $(TILE_SDC) \
  $(TILE_FLOW)/write_views.tcl
	VIEW_DB=$< VIEW_SPEF=$(TILE_RESULTS)/6_final.spef TILE_SDC=$(CURDIR)/$(TILE_SDC) LIBERTY="$(TILE_LIBS_$*)" \
	SIGNOFF_MODE=shift VIEW_NAME=lane_tile_shift_$* VIEW_LIB=$@.tmp \
	  $(LAYPNR) -threads $(THREADS) -exit $(TILE_FLOW)/write_views.tcl > $(TILE_BUILD)/views_shift_$*.log 2>&1 \
	  || (tail -20 $(TILE_BUILD)/views_shift_$*.log; exit 1)
	mv $@.tmp $@

$(TILE_BUILD)/lane_tile.gds: $(TILE_FINAL)/lane_tile.gds
	cp $< $@

$(TILE_BUILD)/lane_tile.%: $(TILE_RESULTS)/6_final.%
	cp $< $@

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
