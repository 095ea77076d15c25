.DEFAULT_GOAL := all
SHELL := /bin/bash

SIGNOFF      ?= signoff
SIGNOFF_JOBS ?= 4
PYTHON       ?= python3

include tools/flow.mk
include tools/top.mk
include tools/checks.mk
include tools/ci.mk
include tools/handoff.mk
include tools/power.mk

.PHONY: all ci ci-function ci-function-lane_tile signoff check-floorplan check-selftest

all: views-lane_tile gds-flood_detector views-flood_detector handoff tile-ports spare-tables pictures floorplan-study \
  hold-cells flat-timing

# SIGN-OFF
# Every level from its committed sources to GDS, the sign-off command on the tile and then on the top, flat
# timing across both levels, and the project's own checks. One whole sign-off run at a time. Each run renews
# its row of runs/signoff.csv, which the release run then holds the figures to. A failing level does not stop
# the rest, but fails the target.
SIGNOFF_RECORD ?= --record
SIGNOFF_FAILED := build/signoff/failed

.PHONY: release

# make -n runs every line that calls make, so the sub-make stands on a line of its own, away from the sign-off
# runs, which would otherwise run and record their figures in a dry run.
signoff: all
	mkdir -p $(dir $(SIGNOFF_FAILED))
	rm -f $(SIGNOFF_FAILED)
	$(SIGNOFF) run signoff/lane_tile.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) || touch $(SIGNOFF_FAILED)
	$(SIGNOFF) run signoff/flood_detector.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) || touch $(SIGNOFF_FAILED)
	$(MAKE) flat-timing checks || touch $(SIGNOFF_FAILED)
	test ! -e $(SIGNOFF_FAILED)

# The release bars on the layouts that make signoff judged, each level in a folder of its own.
release:
	$(SIGNOFF) run signoff/lane_tile.toml -j $(SIGNOFF_JOBS) --release --out build/signoff/lane_tile_release
	$(SIGNOFF) run signoff/flood_detector.toml -j $(SIGNOFF_JOBS) --release --out build/signoff/flood_detector_release

# PICTURES
# Placement pictures of both levels from their final DEFs, the tiles drawn into the top from the tile's own,
# for the README and the documents. The floorplan study's picture and table follow from the kit and the
# flow's scripts alone.
PICTURES      := build/pictures
PICTURE_LEFS  := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,fakeregfile_64x64.lef fakeregfile_128x64.lef)

.PHONY: pictures floorplan-study

pictures: $(PICTURES)/flood_detector.png $(PICTURES)/lane_tile.png
	cp $(PICTURES)/flood_detector.png doc/flood_detector_layout.png
	cp $(PICTURES)/lane_tile.png doc/lane_tile_layout.png

$(PICTURES)/flood_detector.png: $(TOP_FINAL)/flood_detector.def $(TILE_FINAL)/lane_tile.def $(TILE_BUILD)/lane_tile.lef \
  scripts/layout_picture.py
	mkdir -p $(@D)
	$(PYTHON) scripts/layout_picture.py $< $@ --width 900 --tile-def $(TILE_FINAL)/lane_tile.def \
	  --macro-lef $(PICTURE_LEFS) $(TILE_BUILD)/lane_tile.lef

$(PICTURES)/lane_tile.png: $(TILE_FINAL)/lane_tile.def scripts/layout_picture.py
	mkdir -p $(@D)
	$(PYTHON) scripts/layout_picture.py $< $@ --width 500 --macro-lef $(PICTURE_LEFS)

floorplan-study:
	$(PYTHON) scripts/floorplan_study.py --png doc/floorplan_study.png --table doc/generated/floorplan_study.rst

# HOLD CELLS
# The hold-repair cells of both routed levels, counted by the path that each one pads.
.PHONY: hold-cells

hold-cells: $(TILE_FINAL)/lane_tile.def $(TOP_FINAL)/flood_detector.def scripts/hold_causes.py
	mkdir -p build/reports
	{ $(PYTHON) scripts/hold_causes.py $(TILE_FINAL)/lane_tile.def --label lane_tile && \
	  $(PYTHON) scripts/hold_causes.py $(TOP_FINAL)/flood_detector.def --label flood_detector; } > build/reports/hold_cells.txt
	cat build/reports/hold_cells.txt

# HAND-OFF TABLES
# The tile's abstract and port budgets, and the pin orders of the three neighbours, as tables for the
# integration notes. Both read the final DEFs, which may be given as copies; the tile's table also reads the
# constraints of each mode as written for the hand-off.
TILE_PORT_DEF  ?= $(TILE_FINAL)/lane_tile.def
PIN_ORDER_DEF  ?= $(TOP_FINAL)/flood_detector.def
HANDOFF_TABLES := doc/generated

.PHONY: tile-ports check-pin-orders selftest-tile-ports selftest-pin-orders

tile_ports = $(PYTHON) scripts/tile_ports.py --def $(TILE_PORT_DEF) --lef $(TILE_BUILD)/lane_tile.lef \
  --config signoff/lane_tile.toml $(foreach mode,$(HANDOFF_MODES),--sdc $(mode)=$(1)/lane_tile_$(mode).sdc) --out $(2)

tile-ports: $(TILE_PORT_DEF) $(TILE_BUILD)/lane_tile.lef $(TILE_HANDOFF_SDC)
	$(call tile_ports,$(HANDOFF),$(HANDOFF_TABLES)/tile_ports.rst)

check-pin-orders: $(PIN_ORDER_DEF) $(TILE_BUILD)/lane_tile.lef
	$(PYTHON) scripts/pin_orders.py --def $(PIN_ORDER_DEF) --tile-lef $(TILE_BUILD)/lane_tile.lef --tables $(HANDOFF_TABLES)

# The func constraints lose the budget of win_valid.
selftest-tile-ports: $(TILE_PORT_DEF) $(TILE_BUILD)/lane_tile.lef $(TILE_HANDOFF_SDC)
	mkdir -p $(HANDOFF_WORK)/selftest
	cp $(TILE_HANDOFF_SDC) $(HANDOFF_WORK)/selftest/
	sed -f tests/cases/tile_port_without_budget.sed $(HANDOFF)/lane_tile_func.sdc > $(HANDOFF_WORK)/selftest/lane_tile_func.sdc
	@if cmp -s $(HANDOFF)/lane_tile_func.sdc $(HANDOFF_WORK)/selftest/lane_tile_func.sdc; then \
	  echo "FAIL: tests/cases/tile_port_without_budget.sed changed nothing"; exit 1; fi
	@if $(call tile_ports,$(HANDOFF_WORK)/selftest,$(HANDOFF_WORK)/selftest/tile_ports.rst) > $(HANDOFF_WORK)/selftest/tile_ports.log; then \
	  echo "FAIL: the tile port table passed a port without a budget"; exit 1; \
	else grep FAIL $(HANDOFF_WORK)/selftest/tile_ports.log; echo "pass: the tile port table fails on a port without a budget"; fi

# Two pass-through inputs trade places.
selftest-pin-orders: $(PIN_ORDER_DEF) $(TILE_BUILD)/lane_tile.lef
	mkdir -p $(HANDOFF_WORK)/selftest
	sed -f tests/cases/swap_pass_through_pins.sed $(PIN_ORDER_DEF) > $(HANDOFF_WORK)/selftest/swap_pass_through_pins.def
	@if cmp -s $(PIN_ORDER_DEF) $(HANDOFF_WORK)/selftest/swap_pass_through_pins.def; then \
	  echo "FAIL: tests/cases/swap_pass_through_pins.sed changed nothing"; exit 1; fi
	@if $(PYTHON) scripts/pin_orders.py --def $(HANDOFF_WORK)/selftest/swap_pass_through_pins.def \
	  --tile-lef $(TILE_BUILD)/lane_tile.lef > $(HANDOFF_WORK)/selftest/pin_orders.log; then \
	  echo "FAIL: the pin order check passed two pass-through pins that trade places"; exit 1; \
	else grep FAIL $(HANDOFF_WORK)/selftest/pin_orders.log; echo "pass: the pin order check fails on two pass-through pins that trade places"; fi

# LANDING CHECKS
ci: ci-function ci-function-lane_tile ci-lane_tile ci-early check-floorplan check-selftest check-reset-x selftest-reset-x \
  check-stat-carry selftest-stat-carry selftest-ir-split check-detect-only-mutants selftest-detect-only-mutants \
  check-spares-lane_tile-placed selftest-spares check-stat-counters selftest-stat-counters check-exempt-mutants \
  selftest-exempt-mutants check-stat-counter-proof selftest-stat-counter-proof selftest-stat-counter-flag \
  check-scrub-compare-short selftest-scrub-compare check-bist-reset selftest-bist-reset
	@echo "ci: $(words $^) passed, 0 failed"

ci-function:
	$(SIGNOFF) run signoff/flood_detector.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/ci_function

ci-function-lane_tile:
	$(SIGNOFF) run signoff/lane_tile.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/ci_function_lane_tile

check-floorplan: $(TILE_CI_DEF) $(TILE_CI_FLOORPLAN_DEF)
	$(PYTHON) scripts/check_floorplan.py lane_tile $(TILE_CI_FLOORPLAN_DEF) flow/lane_tile/config.mk --stage floorplan
	$(PYTHON) scripts/check_floorplan.py lane_tile $(TILE_CI_DEF) flow/lane_tile/config.mk

check-selftest: $(TILE_CI_DEF) $(TILE_CI_FLOORPLAN_DEF)
	sed -f tests/cases/move_tile_pin_inside.sed $(TILE_CI_DEF) > build/selftest_pin_off_edge.def
	@if $(PYTHON) scripts/check_floorplan.py lane_tile build/selftest_pin_off_edge.def flow/lane_tile/config.mk > build/selftest_floorplan.log 2>&1; then \
	  echo "FAIL: the floorplan check passed a tile with a pin off the spine edge"; exit 1; \
	else grep FAIL build/selftest_floorplan.log; echo "pass: the floorplan check fails on a pin off the spine edge"; fi
	sed -f tests/cases/tile_flops_upsized.sed $(TILE_CI_FLOORPLAN_DEF) > build/selftest_flops_upsized.def
	@if $(PYTHON) scripts/check_floorplan.py lane_tile build/selftest_flops_upsized.def flow/lane_tile/config.mk --stage floorplan \
	  > build/selftest_utilization.log 2>&1; then \
	  echo "FAIL: the floorplan check passed a tile floorplan whose x1 flops are all x3"; exit 1; \
	else grep FAIL build/selftest_utilization.log; echo "pass: the floorplan check fails on a starting utilization over 54.5%"; fi

# OWN CHECKS
# The project's checks of targets that the sign-off command does not measure. The rules that run the
# simulator or the router are in tools/checks.mk. checks-selftest shows every check failing on its bad
# input from tests/cases.
VT_DEF_lane_tile         ?= $(TILE_FINAL)/lane_tile.def
VT_DEF_flood_detector    ?= $(TOP_FINAL)/flood_detector.def
IR_REPORT_lane_tile      ?= build/signoff/lane_tile/report.json
IR_REPORT_flood_detector ?= build/signoff/flood_detector/report.json

.PHONY: checks checks-selftest check-vt-mix check-ir-split check-clock-lane_tile selftest-vt-mix selftest-ir-split \
  selftest-clock check-bump-sites selftest-bump-sites

checks: check-scan-lane_tile check-scan-flood_detector check-reset-x check-reset-x-netlist check-vt-mix \
  check-macro-slack check-ir-split check-clock-lane_tile check-clock-flood_detector check-bump-sites check-pin-orders \
  check-stat-carry check-stat-counters check-stat-counter-proof check-detect-only-mutants check-spares \
  check-exempt-mutants check-scrub-compare check-scrub-compare-rtl check-scrub-survivors check-power \
  check-bist-reset check-bist-reset-netlist

checks-selftest: selftest-scan selftest-reset-x selftest-vt-mix selftest-macro-slack selftest-ir-split selftest-clock \
  selftest-bump-sites selftest-pin-orders selftest-tile-ports selftest-stat-carry selftest-reset-x-netlist \
  selftest-detect-only-mutants selftest-spares selftest-stat-counters selftest-exempt-mutants \
  selftest-stat-counter-proof selftest-stat-counter-flag selftest-scrub-compare selftest-scrub-compare-rtl \
  selftest-power-read selftest-power-targets selftest-scrub-survivors selftest-bist-reset

# POWER
# The power read of the routed layouts, held to release 3.1's targets against release 3.0's figures. The
# selftest takes this run's own figures as the reference, which no saving can meet.
.PHONY: check-power selftest-power-targets

check-power:
	$(MAKE) --no-print-directory power-read POWER_TARGETS=1

selftest-power-targets:
	@test -e $(POWER_JSON) || { echo "FAIL: no power figures in $(POWER_JSON); run make check-power first"; exit 1; }
	@if $(PYTHON) scripts/power_read.py report --work $(POWER_WORK) --macro-lib $(POWER_MACRO_LIBS) \
	  --period-ps $(POWER_PERIOD_PS) --reference $(POWER_JSON) --targets > $(POWER_WORK)/selftest_targets.log; then \
	  echo "FAIL: the power targets passed a run against its own figures"; exit 1; \
	else grep FAIL $(POWER_WORK)/selftest_targets.log; echo "pass: the power targets fail on a run against its own figures"; fi

check-vt-mix: $(VT_DEF_lane_tile) $(VT_DEF_flood_detector)
	$(PYTHON) scripts/check_vt_mix.py lane_tile=$(VT_DEF_lane_tile) flood_detector=$(VT_DEF_flood_detector) \
	  --copies lane_tile=4

check-ir-split:
	$(PYTHON) scripts/check_ir_split.py --tile $(IR_REPORT_lane_tile) --top $(IR_REPORT_flood_detector)

check-clock-lane_tile: $(CLOCK_TILE_REPORT)
	$(PYTHON) scripts/check_clock.py --tile-report $<

# The IR sources of the top must stand on the M9 straps of the layout that is signed off.
check-bump-sites: $(VT_DEF_flood_detector)
	$(PYTHON) scripts/bump_sites.py $< --check signoff/flood_detector.common.toml

selftest-bump-sites: $(VT_DEF_flood_detector)
	mkdir -p $(CHECKS)/selftest
	sed -f tests/cases/bump_site_off_strap.sed signoff/flood_detector.common.toml > $(CHECKS)/selftest/bump_site_off_strap.toml
	@if $(PYTHON) scripts/bump_sites.py $< --check $(CHECKS)/selftest/bump_site_off_strap.toml; then \
	  echo "FAIL: the bump site check passed a source point off its strap"; exit 1; \
	else echo "pass: the bump site check fails on a source point off its strap"; fi

selftest-vt-mix: $(VT_DEF_lane_tile)
	mkdir -p $(CHECKS)/selftest
	sed -f tests/cases/all_slvt.sed $< > $(CHECKS)/selftest/all_slvt.def
	@if $(PYTHON) scripts/check_vt_mix.py lane_tile=$(CHECKS)/selftest/all_slvt.def; then \
	  echo "FAIL: the SLVT check passed a tile of SLVT cells only"; exit 1; \
	else echo "pass: the SLVT check fails on a tile of SLVT cells only"; fi

selftest-ir-split:
	@if $(PYTHON) scripts/check_ir_split.py --tile tests/cases/ir_split_over/lane_tile.json \
	  --top tests/cases/ir_split_over/flood_detector.json; then \
	  echo "FAIL: the IR split check passed 3.23% on VDD"; exit 1; \
	else echo "pass: the IR split check fails on 3.23% on VDD"; fi

# Each case must fail the check at its own line, since the layout's tile report could fail it too.
# $(1) case, $(2) tile report, $(3) top report or none, $(4) the failing line's start, $(5) what the case holds
selftest_clock = if $(PYTHON) scripts/check_clock.py --tile-report $(2) $(if $(3),--top-report $(3)) \
    > $(CHECKS)/selftest/$(1).log; then \
    echo "FAIL: the clock check passed $(5)"; exit 1; fi; \
  if ! grep "^$(4)" $(CHECKS)/selftest/$(1).log; then \
    echo "FAIL: the clock check failed $(5), but not at its line"; exit 1; fi; \
  echo "pass: the clock check fails on $(5)"

selftest-clock: $(CLOCK_TILE_REPORT)
	mkdir -p $(CHECKS)/selftest
	@$(call selftest_clock,clock_short_lead,tests/cases/clock_short_lead.txt,,FAIL tile fast: macro clock pins lead \
	  the register leaves by 18.3 ps,a macro lead of 18 ps at FF)
	@$(call selftest_clock,clock_tile_late,$(CLOCK_TILE_REPORT),tests/cases/clock_tile_late.txt,FAIL top slow: \
	  u_tile_se pin 161.3,a tile clock pin 42 ps late)
	@$(call selftest_clock,clock_loop_spread,tests/cases/clock_loop_spread.txt,,FAIL tile slow: sketch loop row 2 \
	  spread 18.4 ps,a sketch loop spread of 18.4 ps at SS)
	@$(call selftest_clock,clock_groups_lost,$(CLOCK_TILE_REPORT),tests/cases/clock_groups_lost.txt,FAIL top slow: \
	  counters holds no flop,a counter group of no flops)
	@$(call selftest_clock,clock_groups_lost,$(CLOCK_TILE_REPORT),tests/cases/clock_groups_lost.txt,FAIL top slow: \
	  no skew line for station pairs,a report without the station pairs)

# STATISTICS COUNTER PROOF
# The split counter of rtl/stat_counter.v equals a plain 48-bit counter in both words at every cycle after a
# first cycle in reset. The proof is unbounded (abc pdr), and only a PASS passes: an undecided proof or a
# time-out fails the check.
SBY          ?= sby
COUNTER_PROOF_FILES := tests/formal/stat_counter_equal.sv tests/formal/stat_counter_equal.sby

.PHONY: check-stat-counter-proof selftest-stat-counter-proof

# $(1) folder holding rtl/stat_counter.v and tests/formal/, $(2) work folder
stat_counter_proof = rm -rf $(2) && mkdir -p $(dir $(2)) \
  && { ( cd $(1)/tests/formal && $(SBY) -f -d $(2) stat_counter_equal.sby ) > $(2).log 2>&1; status=$$?; \
       grep -h 'summary: .*failed assertion\|DONE' $(2).log || tail -5 $(2).log; \
       [ $$status -eq 0 ] && grep -q 'DONE (PASS, rc=0)' $(2).log; }

check-stat-counter-proof: rtl/stat_counter.v $(COUNTER_PROOF_FILES)
	@$(call stat_counter_proof,$(CURDIR),$(CHECKS)/stat_counter_proof)

# Each broken copy must end the proof with a counterexample, not undecided. A wrap flag set one cycle late
# is not among them, because its counterexample is 2^24 cycles long.
# $(1) case, $(2) what the case does
selftest_stat_counter_proof = rm -rf $(CHECKS)/selftest/$(1) \
  && mkdir -p $(CHECKS)/selftest/$(1)/rtl $(CHECKS)/selftest/$(1)/tests/formal \
  && cp $(COUNTER_PROOF_FILES) $(CHECKS)/selftest/$(1)/tests/formal/ \
  && sed -f tests/cases/$(1).sed rtl/stat_counter.v > $(CHECKS)/selftest/$(1)/rtl/stat_counter.v \
  && if cmp -s rtl/stat_counter.v $(CHECKS)/selftest/$(1)/rtl/stat_counter.v; then \
    echo "FAIL: tests/cases/$(1).sed changed nothing"; exit 1; fi \
  && if $(call stat_counter_proof,$(CHECKS)/selftest/$(1),$(CHECKS)/selftest/$(1)/run); then \
    echo "FAIL: the counter proof passed $(2)"; exit 1; fi \
  && if ! grep -q 'DONE (FAIL, rc=2)' $(CHECKS)/selftest/$(1)/run.log; then \
    echo "FAIL: the counter proof ended without a counterexample on $(2)"; exit 1; fi \
  && echo "pass: the counter proof fails on $(2)"

selftest-stat-counter-proof: rtl/stat_counter.v $(COUNTER_PROOF_FILES)
	@$(call selftest_stat_counter_proof,stat_counter_carry_without_flag,a high half that counts on every increment)
	@$(call selftest_stat_counter_proof,stat_counter_flag_without_reset,a wrap flag that the reset does not clear)

# A fault of the wrap flag shows only 2^24 increments after the reset, too deep for a counterexample of the
# proof or for the bench, so the counter testbenches preset the low half next to its wrap. The carry testbench
# must fail on a flag set one cycle late, and the counter testbench on a flag lost in a cycle without an
# increment.
.PHONY: selftest-stat-counter-flag

selftest-stat-counter-flag: $(RESET_X_RTL) tests/stat_carry_tb.sv tests/stat_counters_tb.sv
	rm -rf $(CHECKS)/selftest/stat_counter_flag_late
	mkdir -p $(CHECKS)/selftest/stat_counter_flag_late
	cp $(RESET_X_RTL) $(CHECKS)/selftest/stat_counter_flag_late
	sed -i -f tests/cases/stat_counter_flag_late.sed $(CHECKS)/selftest/stat_counter_flag_late/stat_counter.v
	@if cmp -s rtl/stat_counter.v $(CHECKS)/selftest/stat_counter_flag_late/stat_counter.v; then \
	  echo "FAIL: tests/cases/stat_counter_flag_late.sed changed nothing"; exit 1; fi
	@if $(call stat_carry,$(addprefix $(CHECKS)/selftest/stat_counter_flag_late/,$(notdir $(RESET_X_RTL))), \
	  $(CHECKS)/selftest/stat_counter_flag_late/run); then \
	  echo "FAIL: the statistics carry check passed a wrap flag set one cycle late"; exit 1; \
	else echo "pass: the statistics carry check fails on a wrap flag set one cycle late"; fi
	@$(call selftest_stat_counters,stat_counter_flag_idle,stat_counter.v,a wrap flag lost in a cycle without an increment)

# SCRUB COMPARE
# The comparison bench runs release 3.0's tile beside the present one. tests/lane_tile_r30.v is that tile's
# RTL, taken from the release commit with every module renamed _r30, and check-scrub-compare-rtl makes it
# again and fails where the committed copy differs, so it needs the repository's history. The sed cases break
# the present tile's pass logic in a copy of its RTL, for selftest-scrub-compare in tools/checks.mk.
SCRUB_RELEASE     := 6149940
SCRUB_RELEASE_RTL := tests/lane_tile_r30.v
SCRUB_CASES       := scrub_epoch_event_dropped scrub_ttl_zero_dropped scrub_pass_shortened scrub_decision_gated \
  scrub_gate_open scrub_pass_lengthened
SCRUB_CASE_RTL    := $(CHECKS)/selftest/scrub_cases

.PHONY: check-scrub-compare-rtl selftest-scrub-compare-rtl

# $(1) committed copy, $(2) work folder
scrub_release_rtl = mkdir -p $(2) \
  && $(PYTHON) scripts/release_tile.py --commit $(SCRUB_RELEASE) --suffix _r30 --out $(2)/lane_tile_r30.v \
  && if cmp -s $(2)/lane_tile_r30.v $(1); then echo "pass: $(1) is the tile RTL of $(SCRUB_RELEASE)"; \
     else diff $(2)/lane_tile_r30.v $(1) | head -8; \
       echo "FAIL: $(1) differs from the tile RTL of $(SCRUB_RELEASE) (scripts/release_tile.py writes it)"; false; fi

check-scrub-compare-rtl:
	@$(call scrub_release_rtl,$(SCRUB_RELEASE_RTL),$(CHECKS)/scrub_release)

# The copy's scrub pointer steps by 2.
selftest-scrub-compare-rtl: tests/cases/release_tile_edited.sed
	mkdir -p $(CHECKS)/selftest
	sed -f $< $(SCRUB_RELEASE_RTL) > $(CHECKS)/selftest/release_tile_edited.v
	@if cmp -s $(SCRUB_RELEASE_RTL) $(CHECKS)/selftest/release_tile_edited.v; then \
	  echo "FAIL: $< changed nothing"; exit 1; fi
	@if $(call scrub_release_rtl,$(CHECKS)/selftest/release_tile_edited.v,$(CHECKS)/selftest/scrub_release) \
	  > $(CHECKS)/selftest/release_tile_edited.log; then \
	  echo "FAIL: the release RTL check passed an edited copy"; exit 1; \
	else grep FAIL $(CHECKS)/selftest/release_tile_edited.log; echo "pass: the release RTL check fails on an edited copy"; fi

$(SCRUB_CASE_RTL)/%/done: tests/cases/%.sed $(TILE_RTL)
	rm -rf $(@D)
	mkdir -p $(@D)
	for file in $(TILE_RTL); do sed -f $< $$file > $(@D)/$$(basename $$file) || exit 1; done
	@changed=$$(for file in $(TILE_RTL); do cmp -s $$file $(@D)/$$(basename $$file) || echo $$file; done); \
	  if [ -z "$$changed" ]; then echo "FAIL: $< changed nothing"; exit 1; fi
	touch $@

# The tile's surviving mutants that only add pulses, as sed scripts on a copy of the tile RTL, for
# check-scrub-survivors in tools/checks.mk.
SCRUB_SURVIVORS := $(sort $(basename $(notdir $(wildcard tests/scrub_survivors/*.sed))))

$(SCRUB_CASE_RTL)/survivor_%/done: tests/scrub_survivors/%.sed $(TILE_RTL)
	rm -rf $(@D)
	mkdir -p $(@D)
	for file in $(TILE_RTL); do sed -f $< $$file > $(@D)/$$(basename $$file) || exit 1; done
	@changed=$$(for file in $(TILE_RTL); do cmp -s $$file $(@D)/$$(basename $$file) || echo $$file; done); \
	  if [ -z "$$changed" ]; then echo "FAIL: $< changed nothing"; exit 1; fi
	touch $@

check-scrub-survivors: $(addsuffix /done,$(addprefix $(SCRUB_CASE_RTL)/survivor_,$(SCRUB_SURVIVORS))) \
  $(SCRUB_RELEASE_RTL) tests/scrub_compare_tb.sv
selftest-scrub-survivors: $(SCRUB_CASE_RTL)/scrub_harmless/done $(SCRUB_RELEASE_RTL) tests/scrub_compare_tb.sv
check-scrub-compare check-scrub-compare-short: $(TILE_RTL) $(SCRUB_RELEASE_RTL) tests/scrub_compare_tb.sv
selftest-scrub-compare: $(addsuffix /done,$(addprefix $(SCRUB_CASE_RTL)/,$(SCRUB_CASES))) $(SCRUB_RELEASE_RTL) \
  tests/scrub_compare_tb.sv

# SPARE CELLS
# The spare groups of a placed or routed level against the specification's contents, ties and reach. CI
# holds the tile's placed DEF to them, sign-off both final DEFs, and the tables for the hand-off and the
# specification come from the same run of the check.
SPARE_REACH              := 20
SPARE_DEF_lane_tile      ?= $(TILE_FINAL)/lane_tile.def
SPARE_DEF_flood_detector ?= $(TOP_FINAL)/flood_detector.def
SPARE_TILE_LEF           ?= $(TILE_BUILD)/lane_tile.lef
SPARE_LEFS   := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_64x64.lef fakeregfile_128x64.lef)
SPARE_TABLES := $(HANDOFF)/lane_tile_spares.csv $(HANDOFF)/flood_detector_spares.csv

.PHONY: check-spares check-spares-lane_tile-placed selftest-spares spare-tables

# $(1) LEVEL=DEF pairs, $(2) further LEFs
check_spares = $(PYTHON) scripts/check_spares.py $(1) --reach $(SPARE_REACH) --lef $(SPARE_LEFS) $(2)

check-spares-lane_tile-placed: $(TILE_CI_DEF)
	$(call check_spares,lane_tile=$(TILE_CI_DEF))

check-spares: $(SPARE_DEF_lane_tile) $(SPARE_DEF_flood_detector) $(SPARE_TILE_LEF)
	$(call check_spares,lane_tile=$(SPARE_DEF_lane_tile) flood_detector=$(SPARE_DEF_flood_detector),$(SPARE_TILE_LEF))

spare-tables: $(SPARE_TABLES) $(HANDOFF_TABLES)/spares.rst

$(SPARE_TABLES) $(HANDOFF_TABLES)/spares.rst &: $(SPARE_DEF_lane_tile) $(SPARE_DEF_flood_detector) $(SPARE_TILE_LEF) \
  scripts/check_spares.py
	mkdir -p $(HANDOFF) $(HANDOFF_TABLES)
	$(call check_spares,lane_tile=$(SPARE_DEF_lane_tile) flood_detector=$(SPARE_DEF_flood_detector),$(SPARE_TILE_LEF)) \
	  --table lane_tile=$(HANDOFF)/lane_tile_spares.csv --table flood_detector=$(HANDOFF)/flood_detector_spares.csv \
	  --report $(HANDOFF_TABLES)/spares.rst

# Each case must fail the check at its own item, since a layout fault elsewhere would fail it too.
# $(1) case, $(2) item, $(3) what the case does
selftest_spares = sed -f tests/cases/$(1).sed $(TILE_CI_DEF) > $(CHECKS)/selftest/$(1).def; \
  if cmp -s $(TILE_CI_DEF) $(CHECKS)/selftest/$(1).def; then \
    echo "FAIL: tests/cases/$(1).sed changed nothing"; exit 1; fi; \
  if $(call check_spares,lane_tile=$(CHECKS)/selftest/$(1).def) > $(CHECKS)/selftest/$(1).log; then \
    echo "FAIL: the spare check passed $(3)"; exit 1; fi; \
  if ! grep "^FAIL lane_tile $(2):" $(CHECKS)/selftest/$(1).log; then \
    echo "FAIL: the spare check failed $(3), but not at $(2)"; exit 1; fi; \
  echo "pass: the spare check fails on $(3)"

selftest-spares: $(TILE_CI_DEF)
	mkdir -p $(CHECKS)/selftest
	@$(call selftest_spares,spare_flop_on_clock,not clocked,a spare flop on the clock net)
	@$(call selftest_spares,spare_group_unfixed,placement,a spare group that is placed but not fixed)
