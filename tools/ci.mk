# LANDING CHECKS
# The landing check's tile is legalized after global placement, so that the floorplan check sees cells
# in rows, and goes out as DEF, since the sign-off command reads DEF. Its floorplan goes out as DEF too,
# for the starting utilization.
TILE_CI_DEF           := $(TILE_BUILD)/ci_placed.def
TILE_CI_FLOORPLAN_DEF := $(TILE_BUILD)/ci_floorplan.def

.PHONY: ci-early ci-early-lane_tile ci-early-flood_detector

$(TILE_CI_DEF): $(call tile_results,ci)/3_3_place_gp.odb
	$(call tile_orfs,ci) $(call tile_results,ci)/4_cts.odb > $(TILE_BUILD)/ci_legalize.log 2>&1 \
	  || (tail -30 $(TILE_BUILD)/ci_legalize.log; exit 1)
	PLACED_DB=$(call tile_results,ci)/4_cts.odb PLACED_DEF=$@ $(LAYPNR) -exit flow/common/write_def.tcl > $(TILE_BUILD)/ci_def.log 2>&1 \
	  || (tail -20 $(TILE_BUILD)/ci_def.log; exit 1)

$(call tile_results,ci)/3_3_place_gp.odb: ci-place-lane_tile ;

$(TILE_CI_FLOORPLAN_DEF): $(call tile_results,ci)/3_3_place_gp.odb
	PLACED_DB=$(call tile_results,ci)/2_1_floorplan.odb PLACED_DEF=$@ $(LAYPNR) -exit flow/common/write_def.tcl \
	  > $(TILE_BUILD)/ci_floorplan_def.log 2>&1 || (tail -20 $(TILE_BUILD)/ci_floorplan_def.log; exit 1)

ci-early: ci-early-lane_tile ci-early-flood_detector

ci-early-lane_tile: $(TILE_CI_DEF)
	$(SIGNOFF) run signoff/lane_tile.toml -j $(SIGNOFF_JOBS) --early $(TILE_CI_DEF) --out build/signoff/ci_early_lane_tile

ci-early-flood_detector: $(TOP_NETLIST)
	$(SIGNOFF) run signoff/flood_detector.toml -j $(SIGNOFF_JOBS) --early $(TOP_NETLIST) --out build/signoff/ci_early_flood_detector
