# DESIGN
# TIMING_DB is the routed tile, PARASITICS its SPEF, LIBERTY the slow-corner views and TILE_SDC the
# constraints, read in func. EXTRA_SDC, if set, is read after them.
foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
read_db $::env(TIMING_DB)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
  read_sdc $::env(EXTRA_SDC)
}
set_propagated_clock [all_clocks]
read_spef $::env(PARASITICS)

set min_slack 45.0
set report $::env(REPORT)

# MACRO PINS
# An input pin is a path endpoint. An output pin is a start point, and its slack is that of the worst
# path through it. Output bits that drive nothing have no path and are counted apart, as are inputs
# tied to a constant (the drop table's write mask).
sta::find_logic_constants
set macros 0
set failures 0
set untimed_inputs 0
set worst_path_pin ""
set worst_overall 1e30
set cells {}
foreach cell [get_cells -hierarchical *] {
  if {[string match fakeregfile_* [get_property $cell ref_name]]} {
    lappend cells [list [get_full_name $cell] $cell]
  }
}
foreach entry [lsort -index 0 $cells] {
  lassign $entry inst cell
  set master [get_property $cell ref_name]
  incr macros
  foreach direction {input output} {
    set worst 1e30
    set worst_pin ""
    set timed 0
    set untimed 0
    set tied 0
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin direction] ne $direction || [get_property $pin is_clock]} {
        continue
      }
      if {[sta::pin_sim_logic_value $pin] in {0 1}} {
        incr tied
        continue
      }
      set slack [get_property $pin slack_max]
      if {$slack > 1e20} {
        incr untimed
        continue
      }
      incr timed
      if {$slack < $worst} {
        set worst $slack
        set worst_pin [get_full_name $pin]
      }
    }
    if {$direction eq "input"} {
      incr untimed_inputs $untimed
    }
    if {$timed == 0} {
      puts "FAIL: $inst ($master): no timed $direction pin"
      incr failures
      continue
    }
    set status [expr {$worst >= $min_slack ? "pass" : "FAIL"}]
    if {$status eq "FAIL"} {
      incr failures
    }
    puts [format "%s: %s %s: %d %ss timed, %d tied, %d untimed, worst setup slack %.1f ps at %s" \
      $status $inst $master $timed $direction $tied $untimed $worst [lindex [split $worst_pin /] end]]
    if {$worst < $worst_overall} {
      set worst_overall $worst
      set worst_path_pin $worst_pin
    }
  }
}

# WORST PATH
if {$worst_path_pin ne ""} {
  report_checks -path_delay max -through [get_pins $worst_path_pin] -format full_clock_expanded > $report
}

# VERDICT
# Every macro input must be timed, since each one is driven from a register.
if {$macros == 0} {
  puts "FAIL: no register-file macro found"
  exit 1
}
if {$untimed_inputs > 0} {
  puts "FAIL: $untimed_inputs macro inputs are not timed"
  incr failures
}
set figures [format "%d macros, worst setup slack %.1f ps at %s (at least %.0f ps)" $macros $worst_overall \
  $worst_path_pin $min_slack]
if {$failures > 0} {
  puts "FAIL macro slack: $figures, $failures failures"
  exit 1
}
puts "PASS macro slack: $figures"
