# SETTINGS
CHECKS        := $(CURDIR)/build/checks
CHECK_THREADS ?= 4
PYTHON        ?= python3
CELL_MODELS   := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
MACRO_MODELS  := model/fakeregfile_64x64.v model/fakeregfile_128x64.v
POPPY_OPTIONS := --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS)

.PHONY: check-scan-lane_tile check-scan-flood_detector check-reset-x check-macro-slack check-clock-flood_detector \
  selftest-scan selftest-reset-x selftest-macro-slack

# SCAN SHIFT
# Every chain of a level's netlist is traced, flushed and shifted with a known pattern in the simulator,
# in shift mode. The top runs its tiles on the tile's own netlist. The netlists default to the routed
# ones; a placed netlist can be given instead.
SCAN_NETLIST_lane_tile      ?= $(TILE_RESULTS)/6_final.v
SCAN_NETLIST_flood_detector ?= $(TOP_RESULTS)/6_final.v
SCAN_TILE_NETLIST           ?= $(TILE_VIEWS)/lane_tile.v
SCAN_CHAINS_lane_tile       := 4
SCAN_CHAINS_flood_detector  := 24
SCAN_BLOCKS_flood_detector   = $(SCAN_TILE_NETLIST)

# $(1) level, $(2) netlist, $(3) work folder. The kit's cell models are renamed to the netlist's flavours
# at run time, with a 10 ps clock-to-output on every flop.
scan_shift = rm -rf $(3) && mkdir -p $(3) \
  && { $(PYTHON) scripts/scan_chains.py --top $(1) --netlist $(2) $(addprefix --block lane_tile=,$(SCAN_BLOCKS_$(1))) \
         --chains $(SCAN_CHAINS_$(1)) --bench $(3)/scan_shift_tb.sv > $(3)/chains.txt || { cat $(3)/chains.txt; false; }; } \
  && $(PYTHON) scripts/cell_models.py --kit $(CELL_MODELS) --clock-to-q 0.01 --out $(3)/cells.v $(2) $(SCAN_BLOCKS_$(1)) \
  && { $(POPPY) sim -nospecify $(POPPY_OPTIONS) --top scan_shift_tb $(3)/cells.v $(MACRO_MODELS) $(SCAN_BLOCKS_$(1)) \
         $(2) $(3)/scan_shift_tb.sv > $(3)/shift.log 2>&1; status=$$?; \
       grep -h '^chain\|FAIL\|SCAN SHIFT' $(3)/shift.log; \
       [ $$status -eq 0 ] && grep -q '^SCAN SHIFT PASS' $(3)/shift.log; }

check-scan-lane_tile: $(SCAN_NETLIST_lane_tile)
	@$(call scan_shift,lane_tile,$<,$(CHECKS)/scan_lane_tile)

check-scan-flood_detector: $(SCAN_NETLIST_flood_detector) $(SCAN_TILE_NETLIST)
	@$(call scan_shift,flood_detector,$<,$(CHECKS)/scan_flood_detector)

# One chain flop of the tile has its scan enable tied low, so it captures its functional input while the
# chain shifts.
selftest-scan: $(SCAN_NETLIST_lane_tile)
	mkdir -p $(CHECKS)/selftest
	sed -f tests/cases/scan_enable_tied_low.sed $< > $(CHECKS)/selftest/scan_enable_tied_low.v
	@if cmp -s $< $(CHECKS)/selftest/scan_enable_tied_low.v; then \
	  echo "FAIL: tests/cases/scan_enable_tied_low.sed changed nothing in $<"; exit 1; fi
	@if $(call scan_shift,lane_tile,$(CHECKS)/selftest/scan_enable_tied_low.v,$(CHECKS)/selftest/scan); then \
	  echo "FAIL: the scan shift check passed a chain flop with its scan enable tied low"; exit 1; \
	else echo "pass: the scan shift check fails on a chain flop with its scan enable tied low"; fi

# FOUR-STATE RESET
# The RTL in four states, both resets applied and released, then a register write and packets that insert and
# hit, with and without tag bit 15. The stream's data, keep, tag and last are unknown whenever tvalid is low,
# from time 0. No control output may be unknown after its domain's reset.
RESET_X_RTL := $(sort $(wildcard rtl/*.v))

# $(1) RTL or netlist files, $(2) work folder, $(3) options of the cell models
reset_x = rm -rf $(2) && mkdir -p $(2) \
  && $(PYTHON) scripts/cell_models.py --kit $(CELL_MODELS) $(3) --out $(2)/cells.v $(1) \
  && { $(POPPY) sim $(POPPY_OPTIONS) --top reset_x_tb $(2)/cells.v $(MACRO_MODELS) $(1) tests/reset_x_tb.sv \
         > $(2)/reset_x.log 2>&1; status=$$?; \
       grep -h 'unknown\|RESET X' $(2)/reset_x.log; \
       [ $$status -eq 0 ] && grep -q '^RESET X PASS' $(2)/reset_x.log; }

check-reset-x: $(RESET_X_RTL) tests/reset_x_tb.sv
	@$(call reset_x,$(RESET_X_RTL),$(CHECKS)/reset_x)

# The same on the top's routed netlist, its tiles on the tile's netlist. As in the scan check, every flop gets
# 10 ps of clock-to-output, so that the clock tree's buffers race nothing.
RESET_X_NETLIST ?= $(TOP_RESULTS)/6_final.v
RESET_X_GATES    = $(RESET_X_NETLIST) $(TILE_VIEWS)/lane_tile.v

.PHONY: check-reset-x-netlist selftest-reset-x-netlist

check-reset-x-netlist: $(RESET_X_GATES) tests/reset_x_tb.sv
	@$(call reset_x,$(RESET_X_GATES),$(CHECKS)/reset_x_netlist,--clock-to-q 0.01)

# The MODE flop takes its own output as its next state, so it stays unknown after reset, and with it the read
# data of MODE and verdict_drop.
selftest-reset-x-netlist: $(RESET_X_GATES) tests/reset_x_tb.sv tests/cases/mode_without_reset.sed
	mkdir -p $(CHECKS)/selftest
	sed -f tests/cases/mode_without_reset.sed $(RESET_X_NETLIST) > $(CHECKS)/selftest/mode_without_reset.v
	@if cmp -s $(RESET_X_NETLIST) $(CHECKS)/selftest/mode_without_reset.v; then \
	  echo "FAIL: tests/cases/mode_without_reset.sed changed nothing"; exit 1; fi
	@if $(call reset_x,$(CHECKS)/selftest/mode_without_reset.v $(TILE_VIEWS)/lane_tile.v,$(CHECKS)/selftest/reset_x_netlist,--clock-to-q 0.01); then \
	  echo "FAIL: the four-state check passed a MODE register without reset"; exit 1; \
	else echo "pass: the four-state check fails on a MODE register without reset"; fi

# The packet delay line of the verdict merge loses its reset, so verdict_valid is unknown for its length.
selftest-reset-x: $(RESET_X_RTL) tests/reset_x_tb.sv
	rm -rf $(CHECKS)/selftest/reset_x_rtl
	mkdir -p $(CHECKS)/selftest/reset_x_rtl
	cp $(RESET_X_RTL) $(CHECKS)/selftest/reset_x_rtl
	sed -i -f tests/cases/packet_delay_without_reset.sed $(CHECKS)/selftest/reset_x_rtl/verdict_merge.v
	@if cmp -s rtl/verdict_merge.v $(CHECKS)/selftest/reset_x_rtl/verdict_merge.v; then \
	  echo "FAIL: tests/cases/packet_delay_without_reset.sed changed nothing"; exit 1; fi
	@if $(call reset_x,$(addprefix $(CHECKS)/selftest/reset_x_rtl/,$(notdir $(RESET_X_RTL))),$(CHECKS)/selftest/reset_x); then \
	  echo "FAIL: the four-state check passed a delay line without reset"; exit 1; \
	else echo "pass: the four-state check fails on a delay line without reset"; fi

# The exempt gate written as (old drop OR tag) AND NOT tag has the right function, but gives an unknown drop
# under an unknown tag while the old drop term is 0.
.PHONY: selftest-reset-x-exempt

selftest-reset-x: selftest-reset-x-exempt

selftest-reset-x-exempt: $(RESET_X_RTL) tests/reset_x_tb.sv tests/cases/exempt_gate_unknown_tag.sed
	rm -rf $(CHECKS)/selftest/reset_x_exempt_rtl
	mkdir -p $(CHECKS)/selftest/reset_x_exempt_rtl
	cp $(RESET_X_RTL) $(CHECKS)/selftest/reset_x_exempt_rtl
	sed -i -f tests/cases/exempt_gate_unknown_tag.sed $(CHECKS)/selftest/reset_x_exempt_rtl/verdict_merge.v
	@if cmp -s rtl/verdict_merge.v $(CHECKS)/selftest/reset_x_exempt_rtl/verdict_merge.v; then \
	  echo "FAIL: tests/cases/exempt_gate_unknown_tag.sed changed nothing"; exit 1; fi
	@if $(call reset_x,$(addprefix $(CHECKS)/selftest/reset_x_exempt_rtl/,$(notdir $(RESET_X_RTL))),$(CHECKS)/selftest/reset_x_exempt); then \
	  echo "FAIL: the four-state check passed an exempt gate that passes an unknown tag"; exit 1; \
	else echo "pass: the four-state check fails on an exempt gate that passes an unknown tag"; fi

# BIST STATUS AROUND A CORE RESET
# Rounds of rst_n alone, each with a BIST_STATUS read raised while rst_n is low, which must read busy 1, and
# the memory test procedure of the test access note started right after the reset, which must reach done.
# On the RTL the bench also reads the core edge of each access inside the block; on the routed netlist it
# judges the ports alone.
.PHONY: check-bist-reset check-bist-reset-netlist selftest-bist-reset

# $(1) RTL or netlist files, $(2) work folder, $(3) options of the cell models, $(4) options of the simulator
bist_reset = rm -rf $(2) && mkdir -p $(2) \
  && $(PYTHON) scripts/cell_models.py --kit $(CELL_MODELS) $(3) --out $(2)/cells.v $(1) \
  && { $(POPPY) sim $(POPPY_OPTIONS) $(4) --top bist_reset_tb $(2)/cells.v $(MACRO_MODELS) $(1) tests/bist_reset_tb.sv \
         > $(2)/bist_reset.log 2>&1; status=$$?; \
       grep -h '^round\|BIST RESET' $(2)/bist_reset.log; \
       [ $$status -eq 0 ] && grep -q '^BIST RESET PASS' $(2)/bist_reset.log; }

check-bist-reset: $(RESET_X_RTL) tests/bist_reset_tb.sv
	@$(call bist_reset,$(RESET_X_RTL),$(CHECKS)/bist_reset)

check-bist-reset-netlist: $(RESET_X_GATES) tests/bist_reset_tb.sv
	@$(call bist_reset,$(RESET_X_GATES),$(CHECKS)/bist_reset_netlist,--clock-to-q 0.01,-DNETLIST)

# The spine's copy of the tiles' busy is reset to 0, so a read performed at F + 4 reads not busy and the
# procedure's start lands in the table clear.
selftest-bist-reset: $(RESET_X_RTL) tests/bist_reset_tb.sv tests/cases/bist_busy_reset_low.sed
	rm -rf $(CHECKS)/selftest/bist_reset_rtl
	mkdir -p $(CHECKS)/selftest/bist_reset_rtl
	cp $(RESET_X_RTL) $(CHECKS)/selftest/bist_reset_rtl
	sed -i -f tests/cases/bist_busy_reset_low.sed $(CHECKS)/selftest/bist_reset_rtl/csr_block.v
	@if cmp -s rtl/csr_block.v $(CHECKS)/selftest/bist_reset_rtl/csr_block.v; then \
	  echo "FAIL: tests/cases/bist_busy_reset_low.sed changed nothing"; exit 1; fi
	@if $(call bist_reset,$(addprefix $(CHECKS)/selftest/bist_reset_rtl/,$(notdir $(RESET_X_RTL))),$(CHECKS)/selftest/bist_reset); then \
	  echo "FAIL: the BIST reset check passed a busy copy reset to 0"; exit 1; \
	else echo "pass: the BIST reset check fails on a busy copy reset to 0"; fi

# STATISTICS CARRY
# The PACKETS counter is preset just below its 32-bit carry by a deposit from the testbench, then read
# across the carry at the register port, with a low and a high read in the core cycle of the carry.
.PHONY: check-stat-carry selftest-stat-carry

# $(1) RTL files, $(2) work folder
stat_carry = rm -rf $(2) && mkdir -p $(2) \
  && $(PYTHON) scripts/cell_models.py --kit $(CELL_MODELS) --out $(2)/cells.v $(1) \
  && { $(POPPY) sim $(POPPY_OPTIONS) --top stat_carry_tb $(2)/cells.v $(MACRO_MODELS) $(1) tests/stat_carry_tb.sv \
         > $(2)/stat_carry.log 2>&1; status=$$?; \
       grep -h 'STAT CARRY' $(2)/stat_carry.log; \
       [ $$status -eq 0 ] && grep -q '^STAT CARRY PASS' $(2)/stat_carry.log; }

check-stat-carry: $(RESET_X_RTL) tests/stat_carry_tb.sv
	@$(call stat_carry,$(RESET_X_RTL),$(CHECKS)/stat_carry)

# The counter loses the carry from its low word into its high word.
selftest-stat-carry: $(RESET_X_RTL) tests/stat_carry_tb.sv tests/cases/stat_counter_no_carry.sed
	rm -rf $(CHECKS)/selftest/stat_carry_rtl
	mkdir -p $(CHECKS)/selftest/stat_carry_rtl
	cp $(RESET_X_RTL) $(CHECKS)/selftest/stat_carry_rtl
	sed -i -f tests/cases/stat_counter_no_carry.sed $(CHECKS)/selftest/stat_carry_rtl/stat_counter.v
	@if cmp -s rtl/stat_counter.v $(CHECKS)/selftest/stat_carry_rtl/stat_counter.v; then \
	  echo "FAIL: tests/cases/stat_counter_no_carry.sed changed nothing"; exit 1; fi
	@if $(call stat_carry,$(addprefix $(CHECKS)/selftest/stat_carry_rtl/,$(notdir $(RESET_X_RTL))),$(CHECKS)/selftest/stat_carry); then \
	  echo "FAIL: the statistics carry check passed a counter without a carry into its high word"; exit 1; \
	else echo "pass: the statistics carry check fails on a counter without a carry into its high word"; fi

# STATISTICS COUNTERS
# Every counter preset by a deposit near its bit-45 carry and its 48-bit wrap, and the high-word latch of
# one counter against low reads of the others.
.PHONY: check-stat-counters selftest-stat-counters

# $(1) RTL files, $(2) work folder
stat_counters = rm -rf $(2) && mkdir -p $(2) \
  && $(PYTHON) scripts/cell_models.py --kit $(CELL_MODELS) --out $(2)/cells.v $(1) \
  && { $(POPPY) sim $(POPPY_OPTIONS) --top stat_counters_tb $(2)/cells.v $(MACRO_MODELS) $(1) model/flood_model.sv \
         tb/flood_tb_pkg.sv tests/stat_counters_tb.sv > $(2)/stat_counters.log 2>&1; status=$$?; \
       grep -h 'STAT COUNTERS' $(2)/stat_counters.log | tail -3; \
       [ $$status -eq 0 ] && grep -q '^STAT COUNTERS PASS' $(2)/stat_counters.log; }

check-stat-counters: $(RESET_X_RTL) tests/stat_counters_tb.sv
	@$(call stat_counters,$(RESET_X_RTL),$(CHECKS)/stat_counters)

# One counter loses the carry into bit 45, and the high-word latches load on any counter's low read.
# $(1) case, $(2) RTL file it changes, $(3) what the case does
selftest_stat_counters = rm -rf $(CHECKS)/selftest/$(1) && mkdir -p $(CHECKS)/selftest/$(1) \
  && cp $(RESET_X_RTL) $(CHECKS)/selftest/$(1) \
  && sed -i -f tests/cases/$(1).sed $(CHECKS)/selftest/$(1)/$(2) \
  && if cmp -s rtl/$(2) $(CHECKS)/selftest/$(1)/$(2); then echo "FAIL: tests/cases/$(1).sed changed nothing"; exit 1; fi \
  && if $(call stat_counters,$(addprefix $(CHECKS)/selftest/$(1)/,$(notdir $(RESET_X_RTL))),$(CHECKS)/selftest/$(1)/run); then \
    echo "FAIL: the statistics counter check passed $(3)"; exit 1; \
  else echo "pass: the statistics counter check fails on $(3)"; fi

selftest-stat-counters: $(RESET_X_RTL) tests/stat_counters_tb.sv
	@$(call selftest_stat_counters,stat_counter_no_carry_45,stat_counter.v,a counter without the carry into bit 45)
	@$(call selftest_stat_counters,stat_latch_any_read,csr_block.v,high-word latches that load on any low read)

# MACRO SLACK
# Setup slack at every register-file pin of the routed tile, in func at the slow corner with its SPEF.
MACRO_SLACK_DB   ?= $(TILE_RESULTS)/6_final.odb
MACRO_SLACK_SPEF ?= $(TILE_RESULTS)/6_final.spef

# $(1) extra constraints or nothing, $(2) work folder
macro_slack = mkdir -p $(2) \
  && { TIMING_DB=$(MACRO_SLACK_DB) PARASITICS=$(MACRO_SLACK_SPEF) LIBERTY="$(SLOW_LIBS)" TILE_SDC=$(CURDIR)/$(TILE_SDC) \
         EXTRA_SDC=$(1) REPORT=$(2)/worst_path.rpt $(LAYPNR) -threads $(CHECK_THREADS) -exit scripts/macro_slack.tcl \
         > $(2)/macro_slack.log 2>&1; status=$$?; \
       grep -h '^\(pass\|FAIL\|PASS\)' $(2)/macro_slack.log || tail -5 $(2)/macro_slack.log; \
       [ $$status -eq 0 ] && grep -q '^PASS macro slack' $(2)/macro_slack.log; }

check-macro-slack: $(MACRO_SLACK_DB) $(MACRO_SLACK_SPEF) $(TILE_SDC) scripts/macro_slack.tcl
	@$(call macro_slack,,$(CHECKS)/macro_slack)

selftest-macro-slack: $(MACRO_SLACK_DB) $(MACRO_SLACK_SPEF) $(TILE_SDC) tests/cases/macro_slack_slow_cells.sdc
	@if $(call macro_slack,$(CURDIR)/tests/cases/macro_slack_slow_cells.sdc,$(CHECKS)/selftest/macro_slack) > /dev/null; then \
	  echo "FAIL: the macro slack check passed cells 60% slower than the slow corner"; exit 1; \
	else grep -h '^FAIL macro slack' $(CHECKS)/selftest/macro_slack/macro_slack.log; \
	  echo "pass: the macro slack check fails on cells 60% slower than the slow corner"; fi

# TOP CLOCK
# The arrival at each tile's clock pin and at the spine's registers, at the slow and the fast corner, and
# the arrival spread over the statistics counters and over the stations. The tile's insertion delay comes
# from its clock report.
TOP_CLOCK         := $(CHECKS)/clock_flood_detector
CLOCK_TOP_DB      ?= $(TOP_RESULTS)/6_final.odb
CLOCK_TOP_SPEF    ?= $(TOP_RESULTS)/6_final.spef
CLOCK_TILE_REPORT ?= $(TILE_BUILD)/clock_report.txt

check-clock-flood_detector: $(CLOCK_TOP_DB) $(CLOCK_TOP_SPEF) $(TOP_SDC) $(CLOCK_TILE_REPORT) scripts/top_clock.tcl \
  scripts/check_clock.py
	rm -rf $(TOP_CLOCK)
	mkdir -p $(TOP_CLOCK)
	@$(foreach corner,slow fast,CLOCK_DB=$(CLOCK_TOP_DB) PARASITICS=$(CLOCK_TOP_SPEF) CORNER_NAME=$(corner) \
	  LIBERTY="$(TOP_LIBS_$(corner))" TOP_SDC=$(CURDIR)/$(TOP_SDC) \
	  $(LAYPNR) -threads $(CHECK_THREADS) -exit scripts/top_clock.tcl > $(TOP_CLOCK)/$(corner).log 2>&1 \
	  || { tail -5 $(TOP_CLOCK)/$(corner).log; exit 1; };)
	grep -h '^\(slow\|fast\):' $(TOP_CLOCK)/slow.log $(TOP_CLOCK)/fast.log > $(TOP_CLOCK)/arrivals.txt
	$(PYTHON) scripts/check_clock.py --tile-report $(CLOCK_TILE_REPORT) --top-report $(TOP_CLOCK)/arrivals.txt

# DETECT-ONLY MUTANTS
# The sign-off command draws its mutants over the whole design. These are the detect-only logic's own: each
# sed script in tests/detect_only_mutants changes one thing in a copy of the RTL, and the bench's runs that
# touch MODE, VERSION and DROPPED must catch it. The simulator runs the RTL with the clock gate's cell model
# and the register-file models.
DETECT_ONLY_RUNS := +test=detect_only|+test=registers|+test=reset_register,reset_transfer|+test=workload|+test=mixed +detect_only

.PHONY: check-detect-only-mutants selftest-detect-only-mutants

# $(1) folder of mutants, $(2) work folder
detect_only_mutants = rm -rf $(2) && mkdir -p $(2) \
  && $(PYTHON) scripts/cell_models.py --kit $(CELL_MODELS) --out $(2)/cells.v $(TOP_RTL) > $(2)/cells.log \
  && $(PYTHON) scripts/detect_only_mutants.py --design design.json --mutants $(1) --work $(2)/runs \
       --sim "$(POPPY) sim $(POPPY_OPTIONS) --timescale 1ns/1ps --top flood_detector_tb" \
       --models $(2)/cells.v $(MACRO_MODELS) --runs "$(DETECT_ONLY_RUNS)" --period-ns 0.75

check-detect-only-mutants: $(TOP_RTL) design.json
	@$(call detect_only_mutants,tests/detect_only_mutants,$(CHECKS)/detect_only_mutants)

# A mutant that changes no function survives every run, so the check fails.
selftest-detect-only-mutants: $(TOP_RTL) design.json
	@if $(call detect_only_mutants,tests/cases/detect_only_mutant_equivalent,$(CHECKS)/selftest/detect_only_mutants); then \
	  echo "FAIL: the detect-only mutant check passed a mutant that no run catches"; exit 1; \
	else echo "pass: the detect-only mutant check fails on a mutant that no run catches"; fi

# MUTANT COMPARE
# The mutants that the benches leave alive because they change nothing at the ports. Each one is a sed script
# on a copy of the RTL whose modules are renamed, so that the original and the mutant run side by side in one
# simulation on the same random inputs, with every output compared each cycle. The macro models plant a fault
# of each kind in both copies, at the top in the tiles that mutants 0 and 93 change. Outside CI and the own
# checks: about four minutes at the defaults on four threads.
COMPARE_SEEDS       ?= 1 2 3
COMPARE_TILE_CYCLES ?= 400000
COMPARE_TOP_CYCLES  ?= 200000
COMPARE_TILE_FAULTS ?= +mbist_fault=rows[4],macros[1] +mbist_coupling=ways[2] +mbist_neighbour=rows[0],macros[0] \
  +mbist_mask=rows[2],macros[0]
COMPARE_TOP_FAULTS  ?= +mbist_fault=rows[4],macros[1] +mbist_coupling=u_tile_nw,macros[0] \
  +mbist_neighbour=u_tile_sw,macros[1] +mbist_mask=u_tile_ne,rows[2],macros[0]
COMPARE_SURVIVORS   := $(sort $(wildcard tests/compare_mutants/*.sed))
COMPARE_KILLED      := $(addprefix tests/cases/compare_mutant_,lane_tile_0.sed flood_detector_0.sed flood_detector_93.sed)

.PHONY: compare-mutants selftest-compare-mutants

# $(1) sed scripts, $(2) work folder, $(3) outcome that every run must give (same or differ)
compare_mutants = rm -rf $(2) && mkdir -p $(2) \
  && $(PYTHON) scripts/cell_models.py --kit $(CELL_MODELS) --out $(2)/cells.v $(TOP_RTL) > $(2)/cells.log \
  && $(PYTHON) scripts/compare_mutants.py --rtl $(TOP_RTL) --mutants $(1) --expect $(3) --work $(2)/runs \
       --sim "$(POPPY) sim --threads 1 --build-threads 1 --top {top}" \
       --models $(2)/cells.v $(MACRO_MODELS) model/flood_model.sv tb/flood_tb_pkg.sv \
       --bench lane_tile=tests/compare_tile_tb.sv --bench flood_detector=tests/compare_top_tb.sv \
       --cycles lane_tile=$(COMPARE_TILE_CYCLES) --cycles flood_detector=$(COMPARE_TOP_CYCLES) \
       --plusargs "lane_tile=$(COMPARE_TILE_FAULTS)" --plusargs "flood_detector=$(COMPARE_TOP_FAULTS)" \
       --seeds $(COMPARE_SEEDS) --jobs $(CHECK_THREADS)

compare-mutants: $(TOP_RTL) $(COMPARE_SURVIVORS) tests/compare_tile_tb.sv tests/compare_top_tb.sv
	@$(call compare_mutants,$(COMPARE_SURVIVORS),$(CHECKS)/compare_mutants,same)

# Tile mutant 0 and top mutants 0 and 93 are killed by the bench, so the compare must see them differ.
selftest-compare-mutants: $(TOP_RTL) $(COMPARE_KILLED) tests/compare_tile_tb.sv tests/compare_top_tb.sv
	@$(call compare_mutants,$(COMPARE_KILLED),$(CHECKS)/selftest/compare_mutants,differ)

# EXEMPT MUTANTS
# The exempt class and VERSION of release 2.2. Each sed script in tests/exempt_mutants changes the RTL, and the
# bench's exempt and VERSION runs must catch it.
EXEMPT_RUNS := +test=exempt,version|+test=workload +exempt_percent=25

.PHONY: check-exempt-mutants selftest-exempt-mutants

# $(1) folder of mutants, $(2) work folder
exempt_mutants = rm -rf $(2) && mkdir -p $(2) \
  && $(PYTHON) scripts/cell_models.py --kit $(CELL_MODELS) --out $(2)/cells.v $(TOP_RTL) > $(2)/cells.log \
  && $(PYTHON) scripts/detect_only_mutants.py --name exempt --design design.json --mutants $(1) --work $(2)/runs \
       --sim "$(POPPY) sim $(POPPY_OPTIONS) --timescale 1ns/1ps --top flood_detector_tb" \
       --models $(2)/cells.v $(MACRO_MODELS) --runs "$(EXEMPT_RUNS)" --period-ns 0.75

check-exempt-mutants: $(TOP_RTL) design.json
	@$(call exempt_mutants,tests/exempt_mutants,$(CHECKS)/exempt_mutants)

# A mutant that changes no function survives every run, so the check fails.
selftest-exempt-mutants: $(TOP_RTL) design.json
	@if $(call exempt_mutants,tests/cases/exempt_mutant_equivalent,$(CHECKS)/selftest/exempt_mutants); then \
	  echo "FAIL: the exempt mutant check passed a mutant that no run catches"; exit 1; \
	else echo "pass: the exempt mutant check fails on a mutant that no run catches"; fi

# BENCH SWEEP
# Every run of both levels' benches at 889 and 750 ps over eight seeds, in Verilator as the sign-off command
# builds the bench and in poppy. Verilator compiles at -O0 here, because the bench's main process becomes one
# C++ function that takes it 20 minutes at -O1. Outside CI and the own checks. A run that fails and is to stay
# so is listed in tests/bench_sweep_misses.txt.
SWEEP_PERIODS   ?= 0.889,0.75
SWEEP_SEEDS     ?= 1-8
SWEEP_JOBS      ?= $(CHECK_THREADS)
SWEEP_OPTIONS   := --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir {obj} --top-module {top} -o bench \
  --x-initial unique --x-assign unique
SWEEP_VERILATOR := verilator --cc --main --exe --prefix Vbench $(SWEEP_OPTIONS) --output-groups {jobs} \
  --output-split-cfuncs 1000 {files} && make -s -C {obj} -f Vbench.mk -j {jobs} OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0
SWEEP_POPPY     := $(POPPY) verilate --binary $(SWEEP_OPTIONS) -j {jobs} {files}
SWEEP_SIMS      := --sim "verilator=$(SWEEP_VERILATOR)" --sim "poppy=$(SWEEP_POPPY)"
SWEEP_MODELS    := $(CHECKS)/bench_sweep_models

.PHONY: bench-sweep selftest-bench-sweep

$(SWEEP_MODELS)/cells.v: $(TOP_RTL)
	@mkdir -p $(@D)
	$(PYTHON) scripts/cell_models.py --kit $(CELL_MODELS) --out $@ $(TOP_RTL) > $(@D)/cells.log

bench-sweep: $(SWEEP_MODELS)/cells.v design.json designs/lane_tile.json
	@$(PYTHON) scripts/bench_sweep.py --set top=design.json --set tile=designs/lane_tile.json $(SWEEP_SIMS) \
	  --models $(SWEEP_MODELS)/cells.v $(MACRO_MODELS) --periods $(SWEEP_PERIODS) --seeds $(SWEEP_SEEDS) \
	  --misses tests/bench_sweep_misses.txt --jobs $(SWEEP_JOBS) --work $(CHECKS)/bench_sweep

# Both cases plant the faults of the top bench's last bist_fault run. The sketch-row check of release 2.2
# (commit d124b0b, its patched copy) reads row 4 through the stuck bit at 750 ps and seed 1 in Verilator,
# and the present bench with the guard taken out does so at seed 2, so every run must fail.
SWEEP_RELEASE := d124b0b
SWEEP_CASE    := mbist_fault=rows[4],macros[1]
SWEEP_CASES   := $(CHECKS)/selftest/bench_sweep_cases
SWEEP_FOLDERS := rtl tb model

selftest-bench-sweep: $(SWEEP_MODELS)/cells.v design.json tests/cases/sketch_rows_unguarded.sed
	@rm -rf $(SWEEP_CASES) && mkdir -p $(SWEEP_CASES)/release/src $(SWEEP_CASES)/unguarded \
	  && git archive $(SWEEP_RELEASE) rtl tb model eco | tar -x -C $(SWEEP_CASES)/release \
	  && cp -r $(addprefix $(SWEEP_CASES)/release/,$(SWEEP_FOLDERS)) $(SWEEP_CASES)/release/src/ \
	  && for patch in $(SWEEP_CASES)/release/eco/*.patch; do \
	       patch -d $(SWEEP_CASES)/release/src -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done \
	  && cp -r $(SWEEP_FOLDERS) $(SWEEP_CASES)/unguarded/ \
	  && sed -i -f tests/cases/sketch_rows_unguarded.sed $(SWEEP_CASES)/unguarded/tb/flood_detector_tb.sv \
	  && if cmp -s $(SWEEP_CASES)/unguarded/tb/flood_detector_tb.sv tb/flood_detector_tb.sv; then \
	       echo "FAIL: tests/cases/sketch_rows_unguarded.sed changes nothing"; exit 1; fi \
	  && $(PYTHON) scripts/bench_sweep.py --set release-2.2=design.json \
	       $(foreach folder,$(SWEEP_FOLDERS),--map release-2.2:$(folder)/=$(SWEEP_CASES)/release/src/$(folder)/) \
	       --sim "verilator=$(SWEEP_VERILATOR)" \
	       --models $(SWEEP_MODELS)/cells.v $(MACRO_MODELS) --periods 0.75 --seeds 1 --only "$(SWEEP_CASE)" \
	       --expect fail --jobs $(SWEEP_JOBS) --work $(CHECKS)/selftest/bench_sweep_release \
	  && $(PYTHON) scripts/bench_sweep.py --set unguarded=design.json \
	       $(foreach folder,$(SWEEP_FOLDERS),--map unguarded:$(folder)/=$(SWEEP_CASES)/unguarded/$(folder)/) $(SWEEP_SIMS) \
	       --models $(SWEEP_MODELS)/cells.v $(MACRO_MODELS) --periods 0.75 --seeds 2 --only "$(SWEEP_CASE)" \
	       --expect fail --jobs $(SWEEP_JOBS) --work $(CHECKS)/selftest/bench_sweep_unguarded

# SCRUB COMPARE
# Release 3.0's tile and the present one side by side in tests/scrub_compare_tb.sv, on the same random inputs,
# with every port and every macro word compared each cycle and the present tile's macro clock pulses held to
# the pass rule. The short run is CI's, and the long one runs four seeds at once that each cross an epoch
# wrap. The prerequisites and the broken copies of the tile RTL are set in the Makefile.
SCRUB_COMPARE_SHORT ?= 400000
SCRUB_COMPARE_LONG  ?= 3000000
SCRUB_COMPARE_SEEDS ?= 1 2 3 4
SCRUB_COMPARE_FILES  = $(MACRO_MODELS) model/flood_model.sv tb/flood_tb_pkg.sv $(SCRUB_RELEASE_RTL)

.PHONY: check-scrub-compare check-scrub-compare-short selftest-scrub-compare

# $(1) tile RTL files, $(2) work folder, $(3) seeds, $(4) cycles, $(5) plusargs
scrub_compare = rm -rf $(2) && mkdir -p $(2) \
  && $(PYTHON) scripts/cell_models.py --kit $(CELL_MODELS) --out $(2)/cells.v $(1) $(SCRUB_RELEASE_RTL) > $(2)/cells.log \
  && { printf '%s\n' $(3) | xargs -P $(CHECK_THREADS) -I SEED sh -c '$(POPPY) sim --threads 1 --build-threads 1 \
         --top scrub_compare_tb $(2)/cells.v $(SCRUB_COMPARE_FILES) $(1) tests/scrub_compare_tb.sv +seed=SEED \
         +cycles=$(4) $(5) > $(2)/seed_SEED.log 2>&1'; status=$$?; \
       for seed in $(3); do grep -h '^seed\|^epoch\|^pulses\|^saving\|^coverage\|^ERROR\|SCRUB COMPARE' $(2)/seed_$$seed.log \
         || tail -5 $(2)/seed_$$seed.log; done; \
       [ $$status -eq 0 ] && [ $$(cat $(2)/seed_*.log | grep -c '^SCRUB COMPARE PASS') -eq $(words $(3)) ]; }

check-scrub-compare-short:
	@$(call scrub_compare,$(TILE_RTL),$(CHECKS)/scrub_compare_short,1,$(SCRUB_COMPARE_SHORT),)

check-scrub-compare:
	@$(call scrub_compare,$(TILE_RTL),$(CHECKS)/scrub_compare,$(SCRUB_COMPARE_SEEDS),$(SCRUB_COMPARE_LONG),+require_wrap)

# A case that skips a needed operation must fail on a port or a macro word, and one that only adds operations
# on the pulse count, with no port or word differing.
SCRUB_DIFFERS := cycle [0-9]*: \(port [a-z_]* differs\|.* word [0-9]* differs\)
SCRUB_PULSE   := cycle [0-9]*: .* pulse in 3.1 on a scrub outside a pass

scrub_case_rtl = $(addprefix $(SCRUB_CASE_RTL)/$(1)/,$(notdir $(TILE_RTL)))

# $(1) case, $(2) line that the failure must hold, $(3) line that it must not hold, $(4) what the case does
selftest_scrub_compare = if $(call scrub_compare,$(call scrub_case_rtl,$(1)),$(CHECKS)/selftest/scrub_compare_$(1),1,$(SCRUB_COMPARE_SHORT),) \
    > $(CHECKS)/selftest/scrub_compare_$(1).log; then \
    echo "FAIL: the scrub compare passed $(4)"; exit 1; fi; \
  if ! grep -m 1 '$(2)' $(CHECKS)/selftest/scrub_compare_$(1)/seed_1.log; then \
    echo "FAIL: the scrub compare failed $(4), but not on '$(2)'"; exit 1; fi; \
  if [ -n '$(3)' ] && grep -m 1 '$(3)' $(CHECKS)/selftest/scrub_compare_$(1)/seed_1.log; then \
    echo "FAIL: the scrub compare failed $(4) on a difference, not on the pulse count alone"; exit 1; fi; \
  echo "pass: the scrub compare fails on $(4)"

selftest-scrub-compare:
	mkdir -p $(CHECKS)/selftest
	@$(call selftest_scrub_compare,scrub_epoch_event_dropped,$(SCRUB_DIFFERS),,a pass that an epoch change does not start)
	@$(call selftest_scrub_compare,scrub_ttl_zero_dropped,$(SCRUB_DIFFERS),,a pass that TTL 0 does not hold)
	@$(call selftest_scrub_compare,scrub_pass_shortened,$(SCRUB_DIFFERS),,a pass of 512 scrub slots)
	@$(call selftest_scrub_compare,scrub_decision_gated,$(SCRUB_DIFFERS),,a drop table that decides no scrub outside a pass)
	@$(call selftest_scrub_compare,scrub_gate_open,$(SCRUB_PULSE),$(SCRUB_DIFFERS),every scrub slot reading the macros)
	@$(call selftest_scrub_compare,scrub_pass_lengthened,$(SCRUB_PULSE),$(SCRUB_DIFFERS),a pass of 2$(comma)048 scrub slots)

# Survivors of the tile's mutants check that only add register-file pulses change no port and no macro word,
# so the locked bench can't see them. Each must fail the scrub compare on a pulse that 3.0 does not give, with
# no port or word differing.
SCRUB_EXTRA := cycle [0-9]*: .* pulse in 3.1

.PHONY: check-scrub-survivors

check-scrub-survivors:
	mkdir -p $(CHECKS)/selftest
	@$(call selftest_scrub_compare,survivor_lane_tile_9,$(SCRUB_EXTRA),$(SCRUB_DIFFERS),tile survivor 9 (row 4 write gate open))
	@$(call selftest_scrub_compare,survivor_lane_tile_19,$(SCRUB_EXTRA),$(SCRUB_DIFFERS),tile survivor 19 (row 4 macro 0 always read))
	@$(call selftest_scrub_compare,survivor_lane_tile_98,$(SCRUB_EXTRA),$(SCRUB_DIFFERS),tile survivor 98 (pass restart inverted))
	@$(call selftest_scrub_compare,survivor_lane_tile_99,$(SCRUB_EXTRA),$(SCRUB_DIFFERS),tile survivor 99 (row 0 macro 1 always read))
	@$(call selftest_scrub_compare,survivor_lane_tile_100,$(SCRUB_EXTRA),$(SCRUB_DIFFERS),tile survivor 100 (row 0 macro 0 always read))
	@$(call selftest_scrub_compare,survivor_lane_tile_103,$(SCRUB_EXTRA),$(SCRUB_DIFFERS),tile survivor 103 (every scrub slot full))
	@$(call selftest_scrub_compare,survivor_lane_tile_106,$(SCRUB_EXTRA),$(SCRUB_DIFFERS),tile survivor 106 (way 3 always read))

# A copy whose only change is a comment must pass the scrub compare, so the survivor check fails on it.
.PHONY: selftest-scrub-survivors

selftest-scrub-survivors:
	mkdir -p $(CHECKS)/selftest
	@if ( $(call selftest_scrub_compare,scrub_harmless,$(SCRUB_EXTRA),$(SCRUB_DIFFERS),a copy with a comment changed) ) \
	  > $(CHECKS)/selftest/scrub_harmless_check.log 2>&1; then \
	  echo "FAIL: the survivor check passed a copy of the tile with only a comment changed"; exit 1; \
	else grep FAIL $(CHECKS)/selftest/scrub_harmless_check.log; \
	  echo "pass: the survivor check fails on a copy of the tile with only a comment changed"; fi
