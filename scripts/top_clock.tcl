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
# counter changes. Every register of a group must be clocked, or the group would shrink unseen.
set counters {}
set stations {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name [get_property $pin instance]]
  if {[string match {u_csr_block.g_counter\[*} $name]} {
    set group counters
  } elseif {[string match {u_ptb_station[12].*} $name]} {
    set group stations
  } else {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || $arrival < -1e30} {
    error "top_clock.tcl: no clock reaches [get_full_name $pin]"
  }
  lappend $group $arrival
}
puts [skew_line $corner "counters" $counters]
puts [skew_line $corner "stations" $stations]
