# DESIGN
# CLOCK_DB is a database with a built tree, LIBERTY the views of one corner, CORNER_NAME its name and
# TILE_SDC the constraints, read in the func mode. PARASITICS is placement, global or a SPEF file. MIN_LEAD
# (ps) is the lead that the macro clock pins must have over the register leaves; the script fails below it.
foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
read_db $::env(CLOCK_DB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
switch $::env(PARASITICS) {
  placement {estimate_parasitics -placement}
  global    {estimate_parasitics -global_routing}
  default   {read_spef $::env(PARASITICS)}
}

# The port delays count from the register nearest the mean clock arrival, which the constraints find
# when they are read, so the parasitics come first.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]
set corner $::env(CORNER_NAME)
set min_lead [expr {[info exists ::env(MIN_LEAD)] ? $::env(MIN_LEAD) : 30.0}]

proc summary {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}]
  list [lindex $sorted 0] $mean [lindex $sorted end]
}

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

proc arrival {pin} {
  get_property $pin arrival_max_rise
}

# CLOCK PINS
# Register-file clock pins sit behind the per-access clock gates, whose own clock pins are counted apart.
# The write clock has no arc to an output, so macro pins are taken by is_clock.
set registers {}
set gates {}
set macros {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input" || ![get_property $pin is_clock]} {
    continue
  }
  set master [get_property [get_property $pin instance] ref_name]
  if {[string match fakeregfile_* $master]} {
    lappend macros $pin
  } elseif {[string match ICG* $master]} {
    if {[get_property [get_property $pin liberty_port] name] eq "CLK"} {
      lappend gates $pin
    }
  } elseif {[get_property $pin is_register_clock]} {
    lappend registers $pin
  }
}

# Spare flops have their clock pin tied low, so no clock reaches them. Any other register without a clock
# arrival is an error.
set spares 0
set clocked {}
foreach pin $registers {
  if {![string is double -strict [arrival $pin]] || [arrival $pin] < -1e30} {
    if {![string match spare_* [get_property [get_property $pin instance] full_name]]} {
      error "report_clock.tcl: no clock reaches [get_full_name $pin]"
    }
    incr spares
    continue
  }
  lappend clocked $pin
}
set registers $clocked
if {[llength $macros] == 0 || [llength $gates] == 0 || [llength $registers] == 0} {
  error "report_clock.tcl: no register, clock gate or macro clock pins found"
}

set register_arrivals [lmap pin $registers {arrival $pin}]
set macro_arrivals [lmap pin $macros {arrival $pin}]
set gate_arrivals [lmap pin $gates {arrival $pin}]
lassign [summary $register_arrivals] register_min register_mean register_max
lassign [summary $macro_arrivals] macro_min macro_mean macro_max
lassign [summary $gate_arrivals] gate_min gate_mean gate_max

puts [format "%s: register leaves %d: latency %.1f / %.1f / %.1f ps (min / mean / max)" \
  $corner [llength $registers] $register_min $register_mean $register_max]
puts [format "%s: spare flops %d, not clocked" $corner $spares]
puts [format "%s: clock gates %d: latency %.1f / %.1f / %.1f ps" \
  $corner [llength $gates] $gate_min $gate_mean $gate_max]
puts [format "%s: macro clock pins %d: latency %.1f / %.1f / %.1f ps" \
  $corner [llength $macros] $macro_min $macro_mean $macro_max]

# LEAD
# The worst lead pairs the latest macro clock pin with the earliest register leaf.
set lead_mean [expr {$register_mean - $macro_mean}]
set lead_worst [expr {$register_min - $macro_max}]
puts [format "%s: macro lead %.1f ps mean, %.1f ps worst" $corner $lead_mean $lead_worst]

# SKETCH LOOPS
# The rows are found from their macros. Each row's loop runs from the read data registers of its two
# macros and the merge stage into the result, and from the result back into itself.
set loop_rows {}
foreach pin $macros {
  if {[regexp {^rows\[([0-9]+)\]\.u_row\.} [get_full_name [get_property $pin instance]] -> row]} {
    lappend loop_rows $row
  }
}
set loop_rows [lsort -integer -unique $loop_rows]
foreach row $loop_rows {
  set loop($row) {}
}
foreach pin $registers {
  set name [get_full_name [get_property $pin instance]]
  if {[regexp {^rows\[([0-9]+)\]\.u_row\.(macros\[[0-9]+\]\.u_ram\.read_data|merge_|result)} $name -> row]
      && [info exists loop($row)]} {
    lappend loop($row) [arrival $pin]
  }
}
puts [format "%s: sketch rows %d" $corner [llength $loop_rows]]
foreach row $loop_rows {
  puts [skew_line $corner "sketch loop row $row" $loop($row)]
}

# MACRO PINS
set hold_worst 1e30
set setup_worst 1e30
set hold_failing 0
set macro_inputs 0
foreach inst [get_cells -hierarchical *] {
  if {![string match fakeregfile_* [get_property $inst ref_name]]} {
    continue
  }
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] ne "input" || [get_property $pin is_clock]} {
      continue
    }
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if {$hold > 1e20} {
      continue
    }
    incr macro_inputs
    set hold_worst [expr {min($hold_worst, $hold)}]
    set setup_worst [expr {min($setup_worst, $setup)}]
    if {$hold < 0} {
      incr hold_failing
    }
  }
}
puts [format "%s: macro inputs %d: worst hold %.1f ps, %d below 0, worst setup %.1f ps" \
  $corner $macro_inputs $hold_worst $hold_failing $setup_worst]

# WHOLE TILE
puts [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold worst %.1f ps, TNS %.1f ps" $corner \
  [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}] \
  [expr {1e12 * [sta::worst_slack_cmd min]}] [expr {1e12 * [sta::total_negative_slack_cmd min]}]]

if {$corner eq "fast" && $lead_worst < $min_lead} {
  puts "FAIL: $corner: the macro clock pins lead the register leaves by [format %.1f $lead_worst] ps, under $min_lead"
  exit 1
}
