# DESIGN
# One corner a session: LIBERTY holds that corner's views alone, because with several corners loaded
# every model takes the slow corner's clock-to-output. TIMING_VIEW keeps drivers out of the constraints,
# or each arc would carry the driving cell of the clock port. The test pins stay free (no mode), so the
# model keeps the scan arcs for the parent's shift mode.
foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)
set ::env(TIMING_VIEW) 1
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]

# VIEWS
# The parent's clock tree brings its own source latency.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(VIEW_NAME) -cell_name lane_tile $::env(VIEW_LIB)
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
