.DEFAULT_GOAL := all
SHELL := /bin/bash

SIGNOFF      ?= signoff
SIGNOFF_JOBS ?= 4
PYTHON       ?= python3

include tools/flow.mk
include tools/top.mk
include tools/checks.mk
include tools/ci.mk

.PHONY: all ci signoff check-floorplan check-selftest

all: views-lane_tile views-flood_detector picture-flood_detector flat-timing

# SIGN-OFF
# Every level from its committed sources to GDS, the sign-off command on the tile and then on the top,
# flat timing across both levels, and the project's own checks. One whole sign-off run at a time.
signoff: all
	$(SIGNOFF) run signoff/lane_tile.toml -j $(SIGNOFF_JOBS)
	$(SIGNOFF) run signoff/flood_detector.toml -j $(SIGNOFF_JOBS)
	$(MAKE) flat-timing checks

# LANDING CHECKS
ci: ci-function ci-lane_tile ci-early check-floorplan check-selftest check-reset-x selftest-reset-x selftest-ir-split
	@echo "ci: $(words $^) passed, 0 failed"

ci-function:
	$(SIGNOFF) run signoff/flood_detector.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants --out build/signoff/ci_function

check-floorplan: $(TILE_CI_DEF)
	$(PYTHON) scripts/check_floorplan.py lane_tile $(TILE_CI_DEF) flow/lane_tile/config.mk

check-selftest: $(TILE_CI_DEF)
	sed -f tests/cases/move_tile_pin_inside.sed $(TILE_CI_DEF) > build/selftest_pin_off_edge.def
	@if $(PYTHON) scripts/check_floorplan.py lane_tile build/selftest_pin_off_edge.def flow/lane_tile/config.mk > build/selftest_floorplan.log 2>&1; then \
	  echo "FAIL: the floorplan check passed a tile with a pin off the spine edge"; exit 1; \
	else grep FAIL build/selftest_floorplan.log; echo "pass: the floorplan check fails on a pin off the spine edge"; fi

# OWN CHECKS
# The project's checks of targets that the sign-off command does not measure. The rules that run the
# simulator or the router are in tools/checks.mk. checks-selftest shows every check failing on its bad
# input from tests/cases.
VT_DEF_lane_tile         ?= $(TILE_FINAL)/lane_tile.def
VT_DEF_flood_detector    ?= $(TOP_FINAL)/flood_detector.def
IR_REPORT_lane_tile      ?= build/signoff/lane_tile/report.json
IR_REPORT_flood_detector ?= build/signoff/flood_detector/report.json

.PHONY: checks checks-selftest check-vt-mix check-ir-split check-clock-lane_tile selftest-vt-mix selftest-ir-split \
  selftest-clock

checks: check-scan-lane_tile check-scan-flood_detector check-reset-x check-vt-mix check-macro-slack check-ir-split \
  check-clock-lane_tile check-clock-flood_detector

checks-selftest: selftest-scan selftest-reset-x selftest-vt-mix selftest-macro-slack selftest-ir-split selftest-clock

check-vt-mix: $(VT_DEF_lane_tile) $(VT_DEF_flood_detector)
	$(PYTHON) scripts/check_vt_mix.py lane_tile=$(VT_DEF_lane_tile) flood_detector=$(VT_DEF_flood_detector) \
	  --copies lane_tile=4

check-ir-split:
	$(PYTHON) scripts/check_ir_split.py --tile $(IR_REPORT_lane_tile) --top $(IR_REPORT_flood_detector)

check-clock-lane_tile: $(CLOCK_TILE_REPORT)
	$(PYTHON) scripts/check_clock.py --tile-report $<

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

selftest-clock: $(CLOCK_TILE_REPORT)
	@if $(PYTHON) scripts/check_clock.py --tile-report tests/cases/clock_short_lead.txt; then \
	  echo "FAIL: the clock check passed a macro lead of 18 ps at FF"; exit 1; \
	else echo "pass: the clock check fails on a macro lead of 18 ps at FF"; fi
	@if $(PYTHON) scripts/check_clock.py --tile-report $(CLOCK_TILE_REPORT) --top-report tests/cases/clock_tile_late.txt; then \
	  echo "FAIL: the clock check passed a tile clock pin 42 ps late"; exit 1; \
	else echo "pass: the clock check fails on a tile clock pin 42 ps late"; fi
