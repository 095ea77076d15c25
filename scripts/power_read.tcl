# DESIGN
# NETLIST and PARASITICS are one level's routed netlist and SPEF, DESIGN its module and SDC its constraints, read
# in func. LIBERTY holds the typical-corner views, with the tile's timing view at the top, where the tiles are
# cells of no power that LEFT_OUT names. ACTIVITY is the net table of one instance and one window, and OUT the
# folder of the reports.
foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PARASITICS)
set left_out [expr {[info exists ::env(LEFT_OUT)] ? $::env(LEFT_OUT) : ""}]
set out $::env(OUT)
file mkdir $out

# ACTIVITY
# The simulator writes the activity of nets, not of cell pins, so every pin on a net takes the net's toggles
# per clk cycle and its share of time high. Escaped names are compared without their backslashes.
set table [open $::env(ACTIVITY)]
set activity [dict create]
while {[gets $table line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] != 3} {
    puts "FAIL: activity line not read: $line"
    exit 1
  }
  lassign $fields name toggles duty
  dict set activity $name [list $toggles $duty]
}
close $table

set nets 0
set matched 0
foreach net [get_nets *] {
  incr nets
  set name [string map {\\ {}} [get_full_name $net]]
  if {![dict exists $activity $name]} {
    continue
  }
  incr matched
  lassign [dict get $activity $name] toggles duty
  set pins {}
  foreach pin [get_pins -of_objects $net] {
    if {[get_property [get_property $pin instance] ref_name] ni $left_out} {
      lappend pins $pin
    }
  }
  if {[llength $pins] > 0} {
    set_power_activity -pins $pins -activity $toggles -duty $duty -clock clk
  }
}

# CLASSES
# A cell that drives the clock network belongs to the tree, so the clock gates count there and not with the
# registers. The activity that the analysis takes at each register-file clock pin is written out, to be held
# against the pulses of the simulation.
#
# The analysis gives every pin of the ungated clock network the clock's own activity in place of the one set
# on it, which is the same two edges a cycle, so a pin counts as annotated when its activity comes from the
# simulation or from the clock.
set classes [open $out/classes.tsv w]
set macro_pins [open $out/macro_clocks.tsv w]
set origins [dict create user 0 clock 0]
set pins 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set name [string map {\\ {}} [get_full_name $cell]]
  if {$master in $left_out} {
    set class left_out
  } elseif {[get_property $cell is_memory] || [get_property $cell is_macro]} {
    set class macro
    foreach port {rclk wclk} {
      set pin [get_pins -of_objects $cell -filter "name == $port"]
      puts $macro_pins "$name\t$port\t[join [get_property $pin activity] \t]"
    }
  } else {
    set class ""
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin direction] eq "output" && [sta::is_clock $pin]} {
        set class [expr {[get_property $cell is_clock_gate] ? "clock_gate" : "clock_tree"}]
        break
      }
    }
    if {$class eq ""} {
      set class [expr {[get_property $cell is_sequential] ? "register" : "logic"}]
    }
  }
  if {$class ne "left_out"} {
    foreach pin [get_pins -of_objects $cell] {
      incr pins
      dict incr origins [lindex [get_property $pin activity] 2]
    }
  }
  puts $classes "$name\t$master\t$class"
}
close $classes
close $macro_pins

# POWER
report_power -format json -digits 6 > $out/groups.json
report_power -instances [get_cells *] -format json -digits 6 > $out/instances.json

set summary [open $out/summary.txt w]
puts $summary "design $::env(DESIGN)"
puts $summary "activity entries [dict size $activity]"
puts $summary "nets $nets"
puts $summary "nets matched $matched"
puts $summary "pins $pins"
dict for {origin count} $origins {
  puts $summary "pins $origin $count"
}
close $summary
puts "power read: $::env(DESIGN), $matched of $nets nets, pins by the source of their activity: $origins"
