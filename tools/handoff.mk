# HAND-OFF
# The views of the tile and the signed-off top in one folder for chip integration, with the constraints of each mode and a
# manifest. The constraint files source the sign-off helper, which integration does not have, so each mode
# is read by the timing tool on the routed layout and written out again with plain values.
HANDOFF       := $(CURDIR)/build/handoff
HANDOFF_WORK  := $(CURDIR)/build/handoff_work
HANDOFF_MODES := func bist shift
HANDOFF_VIEWS := _slow.lib _typical.lib _fast.lib .lef .gds .v .spef
SHIFT_VIEWS   := _shift_slow.lib _shift_typical.lib _shift_fast.lib

TILE_HANDOFF_VIEWS := $(addprefix $(HANDOFF)/lane_tile,$(HANDOFF_VIEWS))
TILE_HANDOFF_SHIFT := $(addprefix $(HANDOFF)/lane_tile,$(SHIFT_VIEWS))
TOP_HANDOFF_VIEWS  := $(addprefix $(HANDOFF)/flood_detector,$(HANDOFF_VIEWS) $(SHIFT_VIEWS))
TILE_HANDOFF_SDC   := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/lane_tile_$(mode).sdc)
TOP_HANDOFF_SDC    := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/flood_detector_$(mode).sdc)
HANDOFF_FILES      := $(TILE_HANDOFF_VIEWS) $(TILE_HANDOFF_SHIFT) $(TILE_HANDOFF_SDC) $(TOP_HANDOFF_VIEWS) $(TOP_HANDOFF_SDC) \
  $(HANDOFF)/lane_tile_spares.csv $(HANDOFF)/flood_detector_spares.csv

.PHONY: handoff handoff-sdc

handoff: $(HANDOFF)/manifest.csv

handoff-sdc: $(TILE_HANDOFF_SDC) $(TOP_HANDOFF_SDC)

# VIEWS
# The tile's views must be the ones that the top was built and signed off with.
$(TILE_HANDOFF_VIEWS): $(HANDOFF)/%: $(TILE_BUILD)/%
	@mkdir -p $(@D)
	@cmp -s $< $(TILE_VIEWS)/$* || { echo "FAIL: $< differs from the copy that the top was built with"; exit 1; }
	cp $< $@

$(TILE_HANDOFF_SHIFT): $(HANDOFF)/%: $(TILE_BUILD)/%
	@mkdir -p $(@D)
	cp $< $@

$(TOP_HANDOFF_VIEWS): $(HANDOFF)/%: $(TOP_BUILD)/%
	@mkdir -p $(@D)
	cp $< $@

# CONSTRAINTS
# One session a mode, at the slow corner with the extracted parasitics, so that each port delay keeps the
# reference pin (the register nearest the mean clock arrival) that sign-off takes there. The drivers stay
# in, since they are the budgets' assumption. A constraint that matches nothing fails the rule.
define handoff_sdc_script
foreach lib $$::env(LIBERTY) {
  read_liberty $$lib
}
read_db $$::env(HANDOFF_DB)
read_spef $$::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $$::env(HANDOFF_SDC)
write_sdc -no_timestamp $$::env(HANDOFF_OUT)
endef
export handoff_sdc_script

# $(1) level, $(2) mode, $(3) database, $(4) parasitics, $(5) constraints, $(6) libraries, $(7) output
write_mode_sdc = mkdir -p $(HANDOFF_WORK)/logs $(dir $(7)) \
  && { echo "$$handoff_sdc_script" | SIGNOFF_MODE=$(2) LIBERTY="$(6)" HANDOFF_DB=$(3) HANDOFF_SPEF=$(4) \
       HANDOFF_SDC=$(CURDIR)/$(5) HANDOFF_OUT=$(7).tmp $(LAYPNR) -threads $(THREADS) -exit /dev/stdin \
       > $(HANDOFF_WORK)/logs/$(1)_$(2).log 2>&1 || { tail -20 $(HANDOFF_WORK)/logs/$(1)_$(2).log; exit 1; }; } \
  && { ! grep -E 'STA-036[0-9]|does nothing' $(HANDOFF_WORK)/logs/$(1)_$(2).log \
       || { echo "FAIL: $(1) $(2): a constraint matches nothing"; exit 1; }; } \
  && mv $(7).tmp $(7)

$(TILE_HANDOFF_SDC): $(HANDOFF)/lane_tile_%.sdc: $(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.spef $(TILE_SDC)
	@$(call write_mode_sdc,lane_tile,$*,$<,$(TILE_RESULTS)/6_final.spef,$(TILE_SDC),$(TILE_LIBS_slow),$@)

$(TOP_HANDOFF_SDC): $(HANDOFF)/flood_detector_%.sdc: $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef $(TOP_SDC) \
  $(TILE_VIEWS)/lane_tile_slow.lib
	@$(call write_mode_sdc,flood_detector,$*,$<,$(TOP_RESULTS)/6_final.spef,$(TOP_SDC),$(TOP_LIBS_slow),$@)

# MANIFEST
$(HANDOFF)/manifest.csv: $(HANDOFF_FILES)
	@{ echo "file,level,view,corner_or_mode,bytes,sha256"; \
	  for path in $^; do \
	    name=$$(basename $$path); \
	    case $$name in lane_tile*) level=lane_tile ;; *) level=flood_detector ;; esac; \
	    rest=$${name#$$level}; \
	    case $$rest in \
	      _*.lib) view=liberty; detail=$${rest#_}; detail=$${detail%.lib} ;; \
	      _*.sdc) view=constraints; detail=$${rest#_}; detail=$${detail%.sdc} ;; \
	      .lef) view=abstract; detail=- ;; \
	      .gds) view=layout; detail=- ;; \
	      .v) view=netlist; detail=- ;; \
	      .spef) view=parasitics; detail=- ;; \
	      _spares.csv) view=spares; detail=- ;; \
	    esac; \
	    echo "$$name,$$level,$$view,$$detail,$$(stat -c %s $$path),$$(sha256sum $$path | cut -d' ' -f1)"; \
	  done; } > $@.tmp
	mv $@.tmp $@
	column -s, -t $@ | cut -c1-90
