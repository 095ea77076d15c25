# The flow sources this file inside a procedure, so the names that the procedures share are global.
global block db
set block [ord::get_db_block]
set db [ord::get_db]

proc new_buffer {name master input output x y} {
  global block db
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

# CLOCK SINKS
# The station registers in the west channel are taken apart. The tiles' clock pins stay on the port net with
# the other spine registers, so that the tree builder feeds each tile early by the insertion delay that its
# timing view gives.
set clock [[$block findBTerm clk] getNet]
set region [$block findRegion ptb_stations]
set stations {}
set spine {}
foreach iterm [$clock getITerms] {
  if {![$iterm isInputSignal]} continue
  if {[[$iterm getInst] getRegion] eq $region} {
    lappend stations $iterm
  } else {
    lappend spine $iterm
  }
}

# STATION LEAVES
# The station channel is a region that the tree builder does not place into, so from the channel mouth its
# leaf buffers would drive wires across the whole channel. The leaves are built here instead: each station-1
# register and the station-2 register of the same name, which it feeds, form a pair, the pairs are cut into
# groups of neighbours along the channel, and each group gets a buffer at its centre, inside the region. A
# pair then shares its leaf.
set group_size 16
set pairs [dict create]
foreach iterm $stations {
  set name [[$iterm getInst] getName]
  if {![regexp {^u_ptb_station[12]\.(.*)$} $name -> bit]} {
    error "clock_tree.tcl: $name is in the station region but in no station"
  }
  dict lappend pairs $bit $iterm
}
set ordered {}
dict for {bit members} $pairs {
  set sum_x 0
  foreach iterm $members {
    set sum_x [expr {$sum_x + [lindex [[$iterm getInst] getLocation] 0]}]
  }
  lappend ordered [list [expr {$sum_x / [llength $members]}] $members]
}
set ordered [lsort -integer -index 0 $ordered]
set pairs_per_leaf [expr {$group_size / 2}]
set leaf_count 0
for {set first 0} {$first < [llength $ordered]} {incr first $pairs_per_leaf} {
  set group {}
  foreach entry [lrange $ordered $first [expr {$first + $pairs_per_leaf - 1}]] {
    lappend group {*}[lindex $entry 1]
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $group {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [ord::dbu_to_microns [expr {$sum_x / [llength $group]}]]
  set y [ord::dbu_to_microns [expr {$sum_y / [llength $group]}]]
  set output [odb::dbNet_create $block clock_station_group_$leaf_count]
  foreach iterm $group {
    $iterm disconnect
    $iterm connect $output
  }
  set leaf [new_buffer clock_station_leaf_$leaf_count BUFx4f_ASAP7_75t_L $clock $output $x $y]
  $region addInst $leaf
  incr leaf_count
}

# COUNTER GROUP
# The statistics counters sit together in the spine and hang on one branch of their own, whose root stands at
# their centre, so that the tree builder gives all of them one leaf group and their leaves arrive together.
set counters {}
set others {}
foreach iterm $spine {
  if {[string match u_csr_block.g_counter* [[$iterm getInst] getName]]} {
    lappend counters $iterm
  } else {
    lappend others $iterm
  }
}
if {[llength $counters] == 0} {
  error "clock_tree.tcl: no statistics counter register on clk"
}
set sum_x 0
set sum_y 0
foreach iterm $counters {
  lassign [[$iterm getInst] getLocation] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set counter_net [odb::dbNet_create $block clock_counter]
foreach iterm $counters {
  $iterm disconnect
  $iterm connect $counter_net
}
set counter_root [new_buffer clock_counter_root BUFx12f_ASAP7_75t_L $clock $counter_net \
  [ord::dbu_to_microns [expr {$sum_x / [llength $counters]}]] [ord::dbu_to_microns [expr {$sum_y / [llength $counters]}]]]
set_dont_touch [get_cells clock_counter_root]

detailed_placement
puts [format "Clock tree: %d station leaves of up to %d registers, %d counter registers on their own branch, and %d other sinks on the port" \
  $leaf_count $group_size [llength $counters] [llength $others]]
