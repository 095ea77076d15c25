# DESIGN
# One corner a session: LIBERTY holds that corner's views alone, tile view included, because with several
# corners loaded every model takes the slow corner's clock-to-output. TIMING_VIEW keeps drivers out of the
# constraints. The models are written in the mode that SIGNOFF_MODE names, func if none.
foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)
set ::env(TIMING_VIEW) 1
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

# VIEWS
# The parent's clock tree brings its own source latency.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(VIEW_NAME) -cell_name flood_detector $::env(VIEW_LIB)
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
