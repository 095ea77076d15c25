# POWER READ
# The top's routed netlist, its tiles on the tile's routed netlist, runs the line-rate and idle stimuli of
# tests/power_read_tb.sv in poppy, once with a steady window and once with the pass after an epoch change.
# Each window's activity is taken at the four tile instances and at the spine. laypnr reads every tile on the
# tile's routed netlist and SPEF and the spine on the top's, with the tiles as cells of no power, at TT in
# func. Outside CI: under a minute on four threads. POWER_BUILD points every input at another build.
POWER_BUILD         ?= $(CURDIR)/build
POWER_TILE_RESULTS  ?= $(POWER_BUILD)/lane_tile/results/asap7/lane_tile/base
POWER_TOP_RESULTS   ?= $(POWER_BUILD)/flood_detector/results/asap7/flood_detector/base
POWER_TILE_NETLIST  ?= $(POWER_TILE_RESULTS)/6_final.v
POWER_TILE_SPEF     ?= $(POWER_TILE_RESULTS)/6_final.spef
POWER_TOP_NETLIST   ?= $(POWER_TOP_RESULTS)/6_final.v
POWER_TOP_SPEF      ?= $(POWER_TOP_RESULTS)/6_final.spef
POWER_TILE_LIB      ?= $(POWER_BUILD)/lane_tile/lane_tile_typical.lib
POWER_SIGNOFF       ?= $(POWER_BUILD)/signoff
POWER_REFERENCE     ?= runs/power_read_3_0.json
POWER_TARGETS       ?= 0
POWER_THREADS       ?= 4
POWER_SEED          ?= 1
POWER_WORK          := $(CURDIR)/build/power_read
POWER_JSON          ?= $(POWER_WORK)/power_read.json
POWER_NOTE          ?= power read of the layouts in $(POWER_BUILD)

# The windows open 2,560 cycles after time 0, after the table clear and the first pass at the line rate
# (1,024 scrub slots take about 1,850 cycles there). A steady window lasts 2,048 cycles, and a pass window
# until every tile has had 1,024 scrub slots after its epoch pin changed.
POWER_WINDOW_START  := 2560
POWER_WINDOW_CYCLES := 2048
POWER_PERIOD_PS     := 750
POWER_TILES         := u_tile_nw u_tile_ne u_tile_sw u_tile_se
POWER_SETS          := line_steady line_pass idle_steady idle_pass
POWER_DONE          := $(foreach set,$(POWER_SETS),$(POWER_WORK)/$(set)/done)

# Every Vt flavour of the kit at TT, and the register files, whose only view is typical.
POWER_LIBS       := $(foreach vt,LVT RVT SLVT,$(foreach group,AO_$(vt)_TT_nldm_211120.lib.gz \
  INVBUF_$(vt)_TT_nldm_220122.lib.gz OA_$(vt)_TT_nldm_211120.lib.gz SEQ_$(vt)_TT_nldm_220123.lib \
  SIMPLE_$(vt)_TT_nldm_211120.lib.gz,$(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)))
POWER_MACRO_LIBS := $(ASAP7_LIB_DIR)/fakeregfile_64x64.lib $(ASAP7_LIB_DIR)/fakeregfile_128x64.lib

.PHONY: power-read selftest-power-read power-read-signoff

power-read:
	rm -rf $(POWER_WORK)
	$(MAKE) --no-print-directory -j $(POWER_THREADS) $(POWER_DONE)
	set -o pipefail; $(PYTHON) scripts/power_read.py report --work $(POWER_WORK) --macro-lib $(POWER_MACRO_LIBS) \
	  --period-ps $(POWER_PERIOD_PS) --json $(POWER_JSON) --reference $(POWER_REFERENCE) \
	  $(if $(filter 1,$(POWER_TARGETS)),--targets) --generated "$(POWER_NOTE)" \
	  --build $(POWER_BUILD) --inputs $(POWER_TILE_NETLIST) $(POWER_TILE_SPEF) $(POWER_TOP_NETLIST) $(POWER_TOP_SPEF) \
	  | tee $(POWER_WORK)/report.txt

$(POWER_WORK)/cells.v: $(POWER_TILE_NETLIST) $(POWER_TOP_NETLIST)
	mkdir -p $(@D)
	$(PYTHON) scripts/cell_models.py --kit $(CELL_MODELS) --clock-to-q 0.01 --out $@ $^

# $(1) set folder, $(2) part, $(3) netlist, $(4) SPEF, $(5) module, $(6) SDC, $(7) further Liberty,
# $(8) cells left out
power_part = echo "power read: $(notdir $(1)) $(2)" && NETLIST=$(3) PARASITICS=$(4) DESIGN=$(5) SDC=$(CURDIR)/$(6) \
  LIBERTY="$(POWER_LIBS) $(POWER_MACRO_LIBS) $(7)" LEFT_OUT="$(8)" ACTIVITY=$(1)/activity/$(2).tsv OUT=$(1)/$(2) \
  $(LAYPNR) -threads 1 -exit scripts/power_read.tcl > $(1)/$(2).log 2>&1 || { tail -5 $(1)/$(2).log; exit 1; }
power_tile = $(call power_part,$(1),$(2),$(POWER_TILE_NETLIST),$(POWER_TILE_SPEF),lane_tile,$(TILE_SDC),,)
power_spine = $(call power_part,$(1),spine,$(POWER_TOP_NETLIST),$(POWER_TOP_SPEF),flood_detector,$(TOP_SDC),\
  $(POWER_TILE_LIB),lane_tile)

# Each set is one simulation and five power reads on one thread. The stimulus is no prerequisite, so that a
# missing one fails in the simulator with the set's name.
$(POWER_DONE): $(POWER_WORK)/%/done: $(POWER_WORK)/cells.v $(POWER_TILE_SPEF) $(POWER_TOP_SPEF) $(POWER_TILE_LIB) \
  scripts/power_read.py scripts/power_read.tcl $(TILE_SDC) $(TOP_SDC)
	rm -rf $(@D)
	mkdir -p $(@D)
	$(POPPY) sim -nospecify --threads 1 --build-threads 1 --seed $(POWER_SEED) --top power_read_tb \
	  $(POWER_WORK)/cells.v $(MACRO_MODELS) $(POWER_TILE_NETLIST) $(POWER_TOP_NETLIST) tests/power_read_tb.sv \
	  +load=$(firstword $(subst _, ,$*)) +window=$(lastword $(subst _, ,$*)) \
	  +window_start=$(POWER_WINDOW_START) +window_cycles=$(POWER_WINDOW_CYCLES) \
	  --activity $(@D)/activity.saif --activity-scope power_read_tb.dut \
	  --activity-from $$(( $(POWER_WINDOW_START) * $(POWER_PERIOD_PS) )) > $(@D)/sim.log 2>&1 \
	  || { grep -h 'FAIL' $(@D)/sim.log || tail -5 $(@D)/sim.log; echo "FAIL: simulation $*"; exit 1; }
	$(PYTHON) scripts/power_read.py activity --saif $(@D)/activity.saif --log $(@D)/sim.log \
	  --period-ps $(POWER_PERIOD_PS) --out $(@D)/activity
	@$(foreach tile,$(POWER_TILES),$(call power_tile,$(@D),$(tile)) && ) $(call power_spine,$(@D))
	touch $@

# One tile instance of the idle window is renamed in the activity file, so the read must fail at that tile.
selftest-power-read: $(POWER_WORK)/idle_steady/done tests/cases/power_tile_renamed.sed
	rm -rf $(POWER_WORK)/selftest
	mkdir -p $(POWER_WORK)/selftest
	sed -f tests/cases/power_tile_renamed.sed $(POWER_WORK)/idle_steady/activity.saif > $(POWER_WORK)/selftest/activity.saif
	@if cmp -s $(POWER_WORK)/idle_steady/activity.saif $(POWER_WORK)/selftest/activity.saif; then \
	  echo "FAIL: tests/cases/power_tile_renamed.sed changed nothing"; exit 1; fi
	@if $(PYTHON) scripts/power_read.py activity --saif $(POWER_WORK)/selftest/activity.saif \
	  --log $(POWER_WORK)/idle_steady/sim.log --out $(POWER_WORK)/selftest/activity > $(POWER_WORK)/selftest/read.log; then \
	  echo "FAIL: the power read passed an activity file without tile u_tile_se"; exit 1; fi
	@if ! grep 'FAIL.*u_tile_se' $(POWER_WORK)/selftest/read.log; then \
	  echo "FAIL: the power read failed an activity file without tile u_tile_se, but not at that tile"; exit 1; fi
	@echo "pass: the power read fails on an activity file without tile u_tile_se"

# The sign-off command's own power tables of both levels, by the classes of the same netlists.
power-read-signoff: $(POWER_WORK)/idle_steady/done
	$(PYTHON) scripts/power_read.py signoff --tile-instances $(POWER_SIGNOFF)/lane_tile/power/instances.tsv \
	  --top-instances $(POWER_SIGNOFF)/flood_detector/power/instances.tsv \
	  --tile-classes $(POWER_WORK)/idle_steady/u_tile_nw/classes.tsv \
	  --top-classes $(POWER_WORK)/idle_steady/spine/classes.tsv
