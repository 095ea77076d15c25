# DESIGN
# Both levels from their routed netlists. The tile's netlist takes the place of its timing view, so every
# path through a tile, and the tile's own clock tree, is timed on its cells and wires.
set corner $::env(CORNER_NAME)
set mode $::env(SIGNOFF_MODE)
set tiles {u_tile_nw u_tile_ne u_tile_sw u_tile_se}
foreach lib $::env(LIBERTY_$corner) {
  read_liberty $lib
}
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design flood_detector

# PARASITICS AND CONSTRAINTS
# Each tile copy takes the tile's extracted parasitics under its own instance name. The constraints are
# read after the parasitics and the top's are read again behind them, since the loads that the
# constraints set are timed wrongly until then.
read_spef $::env(TOP_SPEF)
foreach tile $tiles {
  read_spef -path $tile $::env(TILE_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(TOP_SPEF)

# ANNOTATION
# Drivers whose nets have no load (unused adder outputs in the tile) carry no parasitics and are not counted.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
foreach line [split $annotation "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr unannotated
    puts "No parasitics: $name"
  }
}

# CLOCK BALANCE
# Mean clock arrival at the spine's registers and at each tile's, from the port.
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  expr {$sum / [llength $pins]}
}
set spine_pins {}
foreach pin [all_registers -clock clk -clock_pins] {
  set name [get_full_name $pin]
  set owner [lindex [split $name /] 0]
  if {$owner in $tiles} {
    dict lappend tile_pins $owner $pin
  } else {
    lappend spine_pins $pin
  }
}
set balance [format "spine %.1f ps" [mean_arrival $spine_pins]]
foreach tile $tiles {
  if {[dict exists $tile_pins $tile]} {
    append balance [format ", %s %.1f ps" $tile [mean_arrival [dict get $tile_pins $tile]]]
  }
}

# REPORTS
set report $::env(REPORT_DIR)/${mode}_$corner.rpt
report_checks -path_delay max -group_path_count 10 -format end > $report
report_checks -path_delay min -group_path_count 10 -format end >> $report
report_checks -path_delay max -fields {slew cap fanout} -format full_clock_expanded >> $report
report_checks -path_delay min -fields {slew cap fanout} -format full_clock_expanded >> $report

set setup_wns [expr {1e12 * [sta::worst_slack_cmd max]}]
set setup_tns [expr {1e12 * [sta::total_negative_slack_cmd max]}]
set hold_wns [expr {1e12 * [sta::worst_slack_cmd min]}]
set hold_tns [expr {1e12 * [sta::total_negative_slack_cmd min]}]
set figures [format "setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps, clock arrival: %s" \
  $setup_wns $setup_tns $hold_wns $hold_tns $balance]

# TILE EDGE
# Every tile chain enters from a spine register and leaves into another, so the worst hold of the paths into and
# out of the tiles' scan pins is given apart.
set edge_pins [concat [get_pins {u_tile_*/scan_in*}] [get_pins {u_tile_*/scan_out*}]]
set edge_paths [find_timing_paths -path_delay min -through $edge_pins -group_path_count 1 -sort_by_slack]
if {[llength $edge_paths] == 0} {
  puts "FAIL flat $mode $corner: no timed path through the tiles' scan pins"
  exit 1
}
set edge_hold [get_property [lindex $edge_paths 0] slack]
append figures [format ", hold through the tiles' scan pins %.1f ps" $edge_hold]
report_checks -path_delay min -through $edge_pins -fields {slew cap fanout} -format full_clock_expanded >> $report

# VERDICT
# Any negative slack fails, and so does a driver without parasitics.
if {$setup_wns < 0 || $hold_wns < 0 || $unannotated > 0} {
  puts "FAIL flat $mode $corner: $figures, $unannotated drivers without parasitics"
  exit 1
}
puts "PASS flat $mode $corner: $figures"
