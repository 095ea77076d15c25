# LANDING CHECKS
# The placed tile of the landing check goes out as DEF, since the sign-off command reads DEF.
TILE_CI_DEF := $(TILE_BUILD)/ci_placed.def

.PHONY: ci-early ci-early-lane_tile ci-early-flood_detector

$(TILE_CI_DEF): $(call tile_results,ci)/3_3_place_gp.odb
	PLACED_DB=$< PLACED_DEF=$@ $(LAYPNR) -exit flow/common/write_def.tcl > $(TILE_BUILD)/ci_def.log 2>&1 \
	  || (tail -20 $(TILE_BUILD)/ci_def.log; exit 1)

$(call tile_results,ci)/3_3_place_gp.odb: ci-place-lane_tile ;

ci-early: ci-early-lane_tile ci-early-flood_detector

ci-early-lane_tile: $(TILE_CI_DEF)
	$(SIGNOFF) run signoff/lane_tile.toml -j $(SIGNOFF_JOBS) --early $(TILE_CI_DEF) --out build/signoff/ci_early_lane_tile

ci-early-flood_detector: $(TOP_NETLIST)
	$(SIGNOFF) run signoff/flood_detector.toml -j $(SIGNOFF_JOBS) --early $(TOP_NETLIST) --out build/signoff/ci_early_flood_detector
