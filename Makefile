.DEFAULT_GOAL := all
SHELL := /bin/bash

SIGNOFF      ?= signoff
SIGNOFF_JOBS ?= 4
PYTHON       ?= python3

include tools/flow.mk
include tools/top.mk
include tools/ci.mk

.PHONY: all ci signoff check-floorplan check-selftest

all: place-lane_tile views-lane_tile place-flood_detector

# LANDING CHECKS
ci: ci-function ci-lane_tile ci-early check-floorplan check-selftest
	@echo "ci: all landing checks passed"

ci-function:
	$(SIGNOFF) run signoff/flood_detector.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/ci_function

check-floorplan: $(TILE_CI_DEF)
	$(PYTHON) scripts/check_floorplan.py lane_tile $(TILE_CI_DEF) flow/lane_tile/config.mk

check-selftest: $(TILE_CI_DEF)
	sed -f tests/cases/move_tile_pin_inside.sed $(TILE_CI_DEF) > build/selftest_pin_off_edge.def
	@if $(PYTHON) scripts/check_floorplan.py lane_tile build/selftest_pin_off_edge.def flow/lane_tile/config.mk > build/selftest_floorplan.log 2>&1; then \
	  echo "FAIL: the floorplan check passed a tile with a pin off the spine edge"; exit 1; \
	else grep FAIL build/selftest_floorplan.log; echo "pass: the floorplan check fails on a pin off the spine edge"; fi
