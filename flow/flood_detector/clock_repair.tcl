# SCAN ORDER
source $::env(SCAN_REORDER_TCL)

# COUNTER BRANCH
# The tree builder balances the counter root's input with the other sinks, so the counters arrive later than
# the spine by their branch's own insertion delay (about 80 ps at SS). The root therefore moves up the trunk
# to the net whose arrival is nearest that much earlier, which brings the counters back to the spine's mean.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  expr {$sum / [llength $pins]}
}

proc branch_offset {} {
  set counters {}
  set others {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set inst [get_property $pin instance]
    if {[get_property $inst ref_name] eq "lane_tile"} continue
    if {[string match {u_csr_block.g_counter\[*} [get_full_name $inst]]} {
      lappend counters $pin
    } else {
      lappend others $pin
    }
  }
  expr {[mean_arrival $counters] - [mean_arrival $others]}
}

set root [$block findInst clock_counter_root]
set offset [branch_offset]
set wanted [expr {[get_property [get_pins clock_counter_root/A] arrival_max_rise] - $offset}]
set best [[$root findITerm A] getNet]
set best_error $offset
set net $best
while {1} {
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || [$driver findITerm A] eq "NULL"} break
  set net [[$driver findITerm A] getNet]
  set error [expr {abs([get_property [get_pins [$driver getName]/A] arrival_max_rise] - $wanted)}]
  if {$error < $best_error} {
    set best $net
    set best_error $error
  }
}
unset_dont_touch [get_cells clock_counter_root]
[$root findITerm A] disconnect
[$root findITerm A] connect $best
set_dont_touch [get_cells clock_counter_root]
estimate_parasitics -placement
puts [format "Counter branch: %.1f ps after the spine's mean, root moved to %s, now %.1f ps" \
  $offset [$best getName] [branch_offset]]

# PORT BUDGETS
# The constraints count port delays from the mean clock arrival at the registers, which exists only now that
# the tree is built, so they are read again before the timing repair.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TIMING REPAIR
# Setup only. Hold is repaired once, on extracted wires after detailed routing: repaired here and again at global
# route, on estimated wires, the input port paths came out about 25 ps over the margin at the fast corner.
repair_timing_helper -setup
detailed_placement
check_placement -verbose
