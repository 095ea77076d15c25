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

# An empty group is printed with its count alone, for the check to fail.
proc skew_line {corner group values} {
  if {[llength $values] == 0} {
    return [format "%s: skew %s: 0 flops" $corner $group]
  }
  set sorted [lsort -real $values]
  set low [lindex $sorted 0]
  set high [lindex $sorted end]
  format "%s: skew %s: %d flops, arrival %.1f / %.1f ps (min / max), spread %.1f ps" \
    $corner $group [llength $values] $low $high [expr {$high - $low}]
}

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

# RELATED FLOPS
# The counters are matched by their generate prefix alone, because their registers change names as the
# counter changes. Each station-1 register feeds the station-2 register of the same name, so the stations
# are judged by those pairs: capture less launch. Every register of a group must be clocked, or the group
# would shrink unseen.
set counters {}
set launch [dict create]
set capture [dict create]
foreach pin [all_registers -clock_pins] {
  set name [get_full_name [get_property $pin instance]]
  if {[string match {u_csr_block.g_counter\[*} $name]} {
    set kind counter
  } elseif {[regexp {^u_ptb_station([12])\.(.*)$} $name -> station bit]} {
    set kind station$station
  } else {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || $arrival < -1e30} {
    error "top_clock.tcl: no clock reaches [get_full_name $pin]"
  }
  switch $kind {
    counter  {lappend counters $arrival}
    station1 {dict set launch $bit $arrival}
    station2 {dict set capture $bit $arrival}
  }
}
puts [skew_line $corner "counters" $counters]

if {[lsort [dict keys $launch]] ne [lsort [dict keys $capture]]} {
  error "top_clock.tcl: the stations' registers do not pair by name"
}
set offsets {}
dict for {bit arrival} $launch {
  lappend offsets [expr {[dict get $capture $bit] - $arrival}]
}
if {[llength $offsets] == 0} {
  puts [format "%s: skew station pairs: 0 pairs" $corner]
} else {
  set sorted [lsort -real $offsets]
  set worst [expr {max(abs([lindex $sorted 0]), abs([lindex $sorted end]))}]
  puts [format "%s: skew station pairs: %d pairs, capture less launch %.1f / %.1f ps (min / max), spread %.1f ps" \
    $corner [llength $offsets] [lindex $sorted 0] [lindex $sorted end] $worst]
}
