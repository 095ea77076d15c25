# DESIGN
# CLOCK_DB is the routed top, PARASITICS its SPEF, LIBERTY the views of one corner with the tile's own,
# CORNER_NAME that corner and TOP_SDC the constraints, read in func.
foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
read_db $::env(CLOCK_DB)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PARASITICS)
set corner $::env(CORNER_NAME)

# CLOCK PINS
# The tiles are cells of their timing view here, so their clock pins are taken by name and kept apart
# from the spine's registers.
set tiles {u_tile_nw u_tile_ne u_tile_sw u_tile_se}
set spine {}
foreach pin [all_registers -clock clk -clock_pins] {
  set owner [get_property [get_property $pin instance] ref_name]
  if {$owner ne "lane_tile"} {
    lappend spine [get_property $pin arrival_max_rise]
  }
}
if {[llength $spine] == 0} {
  error "top_clock.tcl: no spine register on clk"
}
set spine [lsort -real $spine]
set mean [expr {[tcl::mathop::+ {*}$spine] / [llength $spine]}]
puts [format "%s: spine registers %d: arrival %.1f / %.1f / %.1f ps (min / mean / max)" \
  $corner [llength $spine] [lindex $spine 0] $mean [lindex $spine end]]

foreach tile $tiles {
  set pin [get_pins $tile/clk]
  puts [format "%s: %s clock pin: arrival %.1f ps" $corner $tile [get_property $pin arrival_max_rise]]
}
