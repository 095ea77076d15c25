# RELEASE 2.2 ECO: EXEMPT CLASS AND VERSION 0x0000_0102
# A metal-only change on the routed and filled 2.1 top. Spare cells that stand in the layout take the new
# logic; no cell is added, removed, moved or resized. Only the nets whose pins change lose their wires, and
# they are routed again with M6 as their top layer, so V6 and everything above keep the 2.1 masks.

# DESIGN
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env(LIBERTY_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_START_SPEF)
}

set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(ECO_REPORTS)
file mkdir $reports
set eco_log [open $reports/eco.txt w]

proc note {text} {
  puts $::eco_log $text
  puts $text
}

proc fail {text} {
  note "FAIL: $text"
  close $::eco_log
  error $text
}

proc worst {path_delay corner} {
  set paths [find_timing_paths -path_delay $path_delay -corner $corner -group_path_count 1 -sort_by_slack]
  if {$paths eq ""} {
    return inf
  }
  format %.1f [get_property [lindex $paths 0] slack]
}

note "before: setup [worst max slow] ps at slow, hold [worst min fast] ps at fast"

# QUERIES
# The database keeps the escapes of bus names (read_held\[0\]); names are compared without them.
proc plain_name {object} {
  string map [list "\\" ""] [$object getName]
}

proc register {prefix} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string first $prefix [plain_name $inst]] == 0 && [regexp {^SDFH} [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "[llength $found] registers are named $prefix"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    fail "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Every layer that a net's wire reaches, vias counted by both their layers.
proc wire_layers {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set layers {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      set via [$decoder getTechVia]
      lappend layers [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      set via [$decoder getVia]
      lappend layers [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
    } elseif {[$decoder getLayer] ne "NULL"} {
      lappend layers [[$decoder getLayer] getName]
    }
  }
  lsort -unique $layers
}

set frozen_layers {M7 M8 M9}

proc check_low {net role} {
  set high {}
  foreach layer [wire_layers $net] {
    if {$layer in $::frozen_layers} {
      lappend high $layer
    }
  }
  if {$high ne ""} {
    fail "$role [$net getName] has wire on [join $high {, }], which the change must not touch"
  }
}

# REGISTERS
# Synthesis keeps each register's polarity, so D carries the RTL's next value and QN its complement.
set drop_register [register {u_verdict_merge.verdict_drop$}]
set tag_register  [register {u_verdict_merge.delay_tag[111]$}]
set held_register(0) [register {u_reg_bridge.read_held[0]$}]
set held_register(1) [register {u_reg_bridge.read_held[1]$}]

set drop_d   [pin_net $drop_register D]
set not_tag  [pin_net $tag_register QN]
set held_d(0) [pin_net $held_register(0) D]
set held_d(1) [pin_net $held_register(1) D]

# NAMED NETS
# The word decode and the load enable's inverse have no names of their own in the netlist. The start is
# held to its fingerprint, so the names given with the patch stand, and each is checked by its driver.
set named_file [open $::env(ECO_NAMED_NETS)]
while {[gets $named_file line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} continue
  lassign $line role net_name master
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "$role: no net $net_name"
  }
  set iterm [driver $net]
  if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] getName] ne $master} {
    fail "$role: $net_name is not driven by a $master"
  }
  set named($role) $net
}
close $named_file
foreach role {not_word7 not_load} {
  if {![info exists named($role)]} {
    fail "no net is named for $role"
  }
}

foreach {role net} [list "verdict_drop D" $drop_d "delay_tag\[111\] QN" $not_tag "read_held\[0\] D" $held_d(0) \
    "read_held\[1\] D" $held_d(1) "NOT word 7" $named(not_word7) "NOT load" $named(not_load)] {
  check_low $net $role
  note "$role: [$net getName]"
}

# SPARE GROUPS
# A group is chosen by its distance from the register that its last cell drives, among the groups whose
# cells of the kinds needed are still free.
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_([a-z]+)(\d+)$} [$inst getName] -> group kind index]} {
    dict lappend free $group $kind [$inst getName]
  }
}
if {![info exists free]} {
  fail "the start holds no spare cells"
}

proc take {group kind} {
  set names [dict get $::free $group]
  set position [lsearch -exact $names $kind]
  set name [lindex $names [expr {$position + 1}]]
  dict set ::free $group [lreplace $names $position [expr {$position + 1}]]
  set inst [$::block findInst $name]
  $inst setDoNotTouch 0
  lappend ::used $inst
  return $inst
}

proc has_kinds {group kinds} {
  set names [dict get $::free $group]
  foreach kind [lsort -unique $kinds] {
    set count 0
    foreach {free_kind name} $names {
      if {$free_kind eq $kind} {
        incr count
      }
    }
    if {$count < [llength [lsearch -all -exact $kinds $kind]]} {
      return 0
    }
  }
  return 1
}

proc nearest_group {target kinds} {
  lassign [$target getLocation] target_x target_y
  set best ""
  dict for {group names} $::free {
    if {![has_kinds $group $kinds]} continue
    foreach {kind name} $names {
      if {$kind ni $kinds} continue
      lassign [[$::block findInst $name] getLocation] x y
      set distance [expr {hypot($x - $target_x, $y - $target_y) / 1000.0}]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $group $distance]
      }
    }
  }
  if {$best eq ""} {
    fail "no group has [join $kinds { and }] free"
  }
  note [format "group %s for %s, %.1f um away" [lindex $best 0] [plain_name $target] [lindex $best 1]]
  lindex $best 0
}

# NETLIST CHANGE
# Each spare input leaves its group's tie net, so those nets are routed again too.
set_routing_layers -signal M2-M7
global_route -start_incremental
set used {}
set touched {}
set held_nets {}

# The tie nets are dont_touch, like their cells, and are so again after the change.
proc hook {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old_net [$iterm getNet]
  if {$old_net ne "NULL"} {
    lappend ::touched $old_net
    if {[$old_net isDoNotTouch]} {
      $old_net setDoNotTouch 0
      lappend ::held_nets $old_net
    }
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::touched $net
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  lappend ::touched $net
  return $net
}

# The drop register loads its old function AND NOT tag bit 15: INV(NAND2(old D, NOT tag)), so an unknown tag
# still gives 0 wherever the old function is 0.
set group [nearest_group $drop_register {nand inv}]
set nand [take $group nand]
set inverter [take $group inv]
hook $nand A $drop_d
hook $nand B $not_tag
hook $nand Y [new_net eco_drop_nand]
hook $inverter A [pin_net $nand Y]
hook $inverter Y [new_net eco_drop_d]
hook $drop_register D [pin_net $inverter Y]

# VERSION moves from bit 0 to bit 1 of the held read data, gated by the load enable so that a held value
# never changes: bit 0 = INV(OAI22(NOT load, NOT word 7, old D0, old D0)), bit 1 = OAI22(NOT load, NOT word 7,
# NOT old D1, NOT old D1).
set group [nearest_group $held_register(0) {oai inv}]
set gate [take $group oai]
set inverter [take $group inv]
hook $gate A1 $named(not_load)
hook $gate A2 $named(not_word7)
hook $gate B1 $held_d(0)
hook $gate B2 $held_d(0)
hook $gate Y [new_net eco_version0_oai]
hook $inverter A [pin_net $gate Y]
hook $inverter Y [new_net eco_version0_d]
hook $held_register(0) D [pin_net $inverter Y]

set group [nearest_group $held_register(1) {oai inv}]
set gate [take $group oai]
set inverter [take $group inv]
hook $inverter A $held_d(1)
hook $inverter Y [new_net eco_version1_inv]
hook $gate A1 $named(not_load)
hook $gate A2 $named(not_word7)
hook $gate B1 [pin_net $inverter Y]
hook $gate B2 [pin_net $inverter Y]
hook $gate Y [new_net eco_version1_d]
hook $held_register(1) D [pin_net $gate Y]

foreach inst $used {
  $inst setDoNotTouch 1
}
foreach net [lsort -unique $held_nets] {
  $net setDoNotTouch 1
}

set touched [lsort -unique $touched]
set touched_names {}
foreach net $touched {
  lappend touched_names [$net getName]
}
set_net_routing -layers M2-M6 [get_nets $touched_names]
global_route -end_incremental
estimate_parasitics -global_routing

# TIMING ON GLOBAL ROUTES
proc worst_through {net path_delay corner} {
  set paths [find_timing_paths -through [get_nets [$net getName]] -path_delay $path_delay -corner $corner \
    -group_path_count 1]
  if {$paths eq ""} {
    return {inf {}}
  }
  set path [lindex $paths 0]
  list [get_property $path slack] [get_full_name [get_property $path endpoint]]
}

note "through the touched nets, on global-route estimates:"
foreach net $touched {
  if {[$net getSigType] ne "SIGNAL"} continue
  lassign [worst_through $net max slow] setup
  lassign [worst_through $net min fast] hold
  if {$setup ne "inf"} {
    note [format "  %-24s setup %7.1f  hold %7.1f" [$net getName] $setup $hold]
  } else {
    note [format "  %-24s untimed" [$net getName]]
  }
}
note "after, on global-route estimates: setup [worst max slow] ps at slow, hold [worst min fast] ps at fast"

# DETAILED ROUTE
# The touched nets lose their wires and are routed again; every other net keeps its own.
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
note "nets routed again: [llength $touched]"
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -verbose 0
set faults [check_wiring]
note "wiring faults: $faults"
if {$faults != 0} {
  fail "the touched nets are not routed cleanly"
}
foreach net $touched {
  check_low $net "touched net"
}
check_placement
write_db $::env(ECO_OUT_DB)

# REPORTS
set report [open $reports/spares_used.txt w]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $used] {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      lappend pins "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
    }
  }
  puts $report "[$inst getName] [join $pins { }]"
}
close $report
set report [open $reports/eco_nets.txt w]
puts $report [join [lsort $touched_names] "\n"]
close $report
close $eco_log
