# RELEASE 1.1 ECO: DETECT-ONLY MODE
# A functional ECO on the routed and filled top of release 1.0. It adds the MODE register (a scan flop on a
# leaf of the core tree that already clocks csr_block), its write and reset logic, the read-back of MODE and
# VERSION, the gate on the input of the verdict_drop register and the DROPPED event on any lane hit, and
# stitches the flop into a clk chain (16 to 22) beside a flop on the same leaf, with an inverter on the next
# hop. Every object is found by query, by the RTL's register and port names. New cells replace fill only
# where they stand and are placed without legalization, so no cell of 1.0 moves; hold misses on the new
# paths get delay cells; only the touched nets lose their wires and are routed again; fill goes back last.
# The script stops on anything it cannot find or place. It writes its own database and, under ECO_REPORTS,
# eco.txt (its choices, the worst slack before and after, the slack through each touched net),
# removed_fill.txt and added_cells.txt.

# DESIGN
# The routed and filled 1.0 top, timed at both corners on its extracted parasitics.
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
# Objects are found by the RTL's register names, and the nets between them by their drivers and loads.
# The database keeps the escapes of bus names (read_held\[0\]); the patterns are matched without them.
proc plain_name {inst} {
  string map [list "\\" ""] [$inst getName]
}

proc register {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [plain_name $inst]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "[llength $found] registers match $pattern"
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

proc master_name {inst} {
  [$inst getMaster] getName
}

proc is_buffer {inst} {
  regexp {^(BUF|HB)} [master_name $inst]
}

proc is_inverter {inst} {
  regexp {^INV} [master_name $inst]
}

proc is_register {inst} {
  regexp {^(SDF|DFF)} [master_name $inst]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc loads {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend result $iterm
    }
  }
  return $result
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Registers reached backwards from a net within a number of gates.
proc fanin_registers {net depth} {
  set inst [driver $net]
  if {$inst eq "NULL"} {
    return {}
  }
  if {[is_register $inst]} {
    return [list [plain_name $inst]]
  }
  if {$depth == 0} {
    return {}
  }
  set result {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend result {*}[fanin_registers [$iterm getNet] [expr {$depth - 1}]]
    }
  }
  lsort -unique $result
}

set drop [register {u_verdict_merge.verdict_drop$*}]
set held0 [register {u_reg_bridge.read_held\[0\]$*}]
set held8 [register {u_reg_bridge.read_held\[8\]$*}]
set write [register {u_reg_bridge.access_write$*}]
set wdata0 [register {u_reg_bridge.access_wdata\[0\]$*}]
set hold2 [register {u_core_reset.hold_stage2$*}]
foreach bit {2 3 4 5 6 7 8 9 10 11 12 13 14 15} {
  set address_n($bit) [pin_net [register "u_reg_bridge.access_address\\\[$bit\\\]\$*"] QN]
}
foreach lane {0 1 2 3} {
  set mask_n($lane) [pin_net [register "u_verdict_merge.verdict_lane_mask\\\[$lane\\\]\$*"] QN]
}
set write_n [pin_net $write QN]
set wdata0_n [pin_net $wdata0 QN]

# The read strobe is the AND of the access strobe and the write flag's QN. The access strobe is the
# gate input whose cone holds the handshake's registers.
set read_strobe NULL
foreach iterm [loads $write_n] {
  set inst [$iterm getInst]
  if {![string match AND2x* [master_name $inst]]} continue
  foreach other [$inst getITerms] {
    if {![$other isInputSignal] || [$other getNet] eq $write_n} continue
    set cone [fanin_registers [$other getNet] 4]
    if {[lsearch -glob $cone u_reg_bridge.acknowledge*] >= 0
        && [lsearch -glob $cone u_reg_bridge.u_request_sync.sync_stage2*] >= 0
        && [lsearch -glob $cone u_core_reset.hold_stage2*] >= 0} {
      set access [$other getNet]
      set read_strobe [output_net $inst]
    }
  }
}
if {$read_strobe eq "NULL"} {
  fail "no read strobe next to u_reg_bridge.access_write"
}

# The core reset, high while reset, is the OR of the last plain stage's QN and the test-mode bypass. It must
# lie in the cone of the access strobe, which carries the reset too.
set core_reset NULL
foreach iterm [loads [pin_net $hold2 QN]] {
  set inst [$iterm getInst]
  if {[string match OR2x* [master_name $inst]]} {
    set core_reset [output_net $inst]
  }
}
if {$core_reset eq "NULL"} {
  fail "no core reset gate after u_core_reset.hold_stage2"
}
proc in_cone {net target depth} {
  if {$net eq $target} {
    return 1
  }
  set inst [driver $net]
  if {$inst eq "NULL" || [is_register $inst] || $depth == 0} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
        && [in_cone [$iterm getNet] $target [expr {$depth - 1}]]} {
      return 1
    }
  }
  return 0
}
if {![in_cone $access $core_reset 4]} {
  fail "the core reset [$core_reset getName] is not in the cone of the access strobe"
}
note "access strobe [$access getName], read strobe [$read_strobe getName], core reset [$core_reset getName]"

# DROPPED EVENT
# The DROPPED counter reads the drop register through buffers and inverters. Its gates move to the OR of the
# lane mask, each on the polarity it had. The port and the scan hop stay on the register.
set counter_sinks {}
proc walk_drop {net inverted} {
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      walk_drop [output_net $inst] $inverted
    } elseif {[is_inverter $inst]} {
      walk_drop [output_net $inst] [expr {!$inverted}]
    } elseif {[[$iterm getMTerm] getName] eq "SI"} {
      continue
    } else {
      lappend ::counter_sinks [list $iterm $inverted]
    }
  }
}
walk_drop [pin_net $drop QN] 1
proc fanout_registers {net depth} {
  set result {}
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      lappend result [plain_name $inst]
    } elseif {$depth > 0 && [output_net $inst] ne "NULL"} {
      lappend result {*}[fanout_registers [output_net $inst] [expr {$depth - 1}]]
    }
  }
  lsort -unique $result
}
foreach sink $counter_sinks {
  set iterm [lindex $sink 0]
  foreach name [fanout_registers [output_net [$iterm getInst]] 12] {
    if {![string match {u_csr_block.g_counter\[2\].u_counter.*} $name]} {
      fail "drop gate [[$iterm getInst] getName] feeds $name, not only the DROPPED counter"
    }
  }
}
note "DROPPED counter gates on the drop register: [llength $counter_sinks]"

# SCAN CHAINS
# A chain runs from its scan_in port through buffers to each flop's SI and on from the flop's QN.
proc next_scan_pin {net} {
  set found {}
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    if {[is_buffer $inst] || [is_inverter $inst]} {
      lappend found {*}[next_scan_pin [output_net $inst]]
    } elseif {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  return $found
}
proc chain {index} {
  set net [[$::block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  while 1 {
    set next [next_scan_pin $net]
    if {[llength $next] != 1} {
      fail "scan chain $index branches or ends after [llength $flops] flops"
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$index\]"} {
        fail "scan chain $index ends at $object"
      }
      return $flops
    }
    lappend flops $object
    set net [pin_net $object QN]
  }
}
set leaf_of_csr {}
foreach inst [$block getInsts] {
  if {[string match u_csr_block.* [plain_name $inst]] && [is_register $inst]} {
    dict set leaf_of_csr [[pin_net $inst CLK] getName] 1
  }
}

# The new flop goes beside the drop register, the read-back registers and the write data it reads.
proc center {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
  }
  list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}
lassign [center [list $drop $held0 $wdata0]] target_x target_y
set best {}
set best_distance inf
foreach index {16 17 18 19 20 21 22} {
  set flops [chain $index]
  for {set position 0} {$position < [llength $flops] - 1} {incr position} {
    set flop [lindex $flops $position]
    if {![dict exists $leaf_of_csr [[pin_net $flop CLK] getName]]} continue
    lassign [center [list $flop]] x y
    set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $index $flop [lindex $flops [expr {$position + 1}]]]
    }
  }
}
if {$best eq ""} {
  fail "no flop of chains 16 to 22 on a leaf that clocks csr_block"
}
lassign $best chain_index scan_before scan_after
note "scan: chain $chain_index, after [$scan_before getName], before [$scan_after getName], leaf [[pin_net $scan_before CLK] getName]"

# NETLIST CHANGE
# Global routing follows the edits, so that only the touched nets get new guides.
set_routing_layers -signal M2-M7
global_route -start_incremental
set new_cells {}
set touched_nets {}

proc new_cell {name master_name} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    fail "no master $master_name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  lappend ::new_cells $inst
  return $inst
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  lappend ::touched_nets $net
  return $net
}

proc hook {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    lappend ::touched_nets [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::touched_nets $net
}

# A cell from a list of pin and net pairs. Its output drives a new net, named after the cell with _net, since
# a Verilog netlist can't give a cell and a net one name.
proc gate {name master inputs output_pin output} {
  set inst [new_cell $name $master]
  foreach {pin net} $inputs {
    hook $inst $pin $net
  }
  set net [new_net ${output}_net]
  hook $inst $output_pin $net
  return $net
}

# MODE register and its page decode: MODE at word 6 and VERSION at word 7, address bits 15 to 5 low.
set mode [new_cell {u_csr_block.detect_only$_SDFFE_PP0P_} SDFHx1_ASAP7_75t_L]
set mode_n [new_net eco_detect_only_n]
hook $mode QN $mode_n
set page_high [gate eco_page_high AND5x1_ASAP7_75t_L [list A $address_n(15) B $address_n(14) C $address_n(13) \
  D $address_n(12) E $address_n(11)] Y eco_page_high]
set page_middle [gate eco_page_middle AND5x1_ASAP7_75t_L [list A $address_n(10) B $address_n(9) C $address_n(8) \
  D $address_n(7) E $address_n(6)] Y eco_page_middle]
set page_low [gate eco_page_low NOR2x1_ASAP7_75t_L [list A $address_n(4) B $address_n(3)] Y eco_page_low]
set page [gate eco_page AND4x1_ASAP7_75t_L [list A $page_high B $page_middle C $address_n(5) D $page_low] Y eco_page]

# Read-back: MODE in bit 0, and VERSION (0x101) in bits 0 and 8, join the held read data while the read strobe
# is high.
set mode_q [gate eco_detect_only_q INVx1_ASAP7_75t_L [list A $mode_n] Y eco_detect_only_q]
set address2 [gate eco_address2 INVx1_ASAP7_75t_L [list A $address_n(2)] Y eco_address2]
set read_page [gate eco_read_page AND2x2_ASAP7_75t_L [list A $read_strobe B $page] Y eco_read_page]
set read_mode [gate eco_read_mode AND3x1_ASAP7_75t_L [list A $read_page B $address_n(2) C $mode_q] Y eco_read_mode]
set read_version [gate eco_read_version AND2x2_ASAP7_75t_L [list A $read_page B $address2] Y eco_read_version]
set held0_d [pin_net $held0 D]
set held8_d [pin_net $held8 D]
hook $held0 D [gate eco_read_bit0 OR3x1_ASAP7_75t_L [list A $held0_d B $read_mode C $read_version] Y eco_read_bit0]
hook $held8 D [gate eco_read_bit8 OR2x2_ASAP7_75t_L [list A $held8_d B $read_version] Y eco_read_bit8]

# Write: the core reset clears MODE, and a write to word 6 loads bit 0 of the write data.
set write_q [gate eco_write INVx1_ASAP7_75t_L [list A $write_n] Y eco_write]
set mode_write [gate eco_mode_write AND4x1_ASAP7_75t_L [list A $access B $page C $address_n(2) D $write_q] Y \
  eco_mode_write]
set mode_keep [gate eco_mode_keep INVx1_ASAP7_75t_L [list A $mode_write] Y eco_mode_keep]
set mode_next_n [gate eco_mode_next_n AO22x1_ASAP7_75t_L [list A1 $mode_write A2 $wdata0_n B1 $mode_keep B2 $mode_n] Y \
  eco_mode_next_n]
set mode_d [gate eco_mode_next NOR2x1_ASAP7_75t_L [list A $core_reset B $mode_next_n] Y eco_mode_next]
hook $mode D $mode_d

# Drop: the register's input is gated by MODE.
set drop_d [pin_net $drop D]
hook $drop D [gate eco_drop_gate AND2x2_ASAP7_75t_L [list A $drop_d B $mode_n] Y eco_drop_gate]

# DROPPED event: any lane of the mask, in both polarities that the counter's gates read.
set any_lane_n [gate eco_any_lane_n AND4x1_ASAP7_75t_L [list A $mask_n(0) B $mask_n(1) C $mask_n(2) D $mask_n(3)] Y \
  eco_any_lane_n]
set any_lane [gate eco_any_lane INVx1_ASAP7_75t_L [list A $any_lane_n] Y eco_any_lane]
foreach sink $counter_sinks {
  lassign $sink iterm inverted
  lappend touched_nets [$iterm getNet]
  $iterm disconnect
  $iterm connect [expr {$inverted ? $any_lane_n : $any_lane}]
}

# Scan: the flop joins the chain after a flop on its own leaf, and an inverter on the next hop keeps
# the chain's polarity.
set scan_net [[$scan_after findITerm SI] getNet]
hook $mode SI $scan_net
hook $mode CLK [pin_net $scan_before CLK]
hook $mode SE [pin_net $scan_before SE]
hook $scan_after SI [gate eco_scan_inverter INVx1_ASAP7_75t_L [list A $mode_n] Y eco_scan_mode]

note "cells added: [llength $new_cells]"

# PLACEMENT
# Each new cell takes the nearest stretch of a row where only fill stands, and that fill is removed. No
# placed cell moves and no legalizer runs.
set fill_masters $::env(FILL_CELLS)
set spans [dict create]
set row_of [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set row_of [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] [$box yMax]]
  dict set spans [$box yMin] {}
}
set row_height [expr {[lindex [dict get $row_of [lindex [dict keys $row_of] 0]] 4] - [lindex [dict keys $row_of] 0]}]
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] >= 0 || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  set fill [expr {[lsearch -exact $fill_masters [master_name $inst]] >= 0}]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    if {[dict exists $spans $y]} {
      dict lappend spans $y [list [$box xMin] [$box xMax] $inst $fill]
    }
  }
}

# A cell's target is the mean place of the cells on its nets; a net of more than eight pins counts by its
# driver alone.
proc target {inst} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set others {}
    if {[llength [$net getITerms]] > 8} {
      set others [list [driver $net]]
    } else {
      foreach other [$net getITerms] {
        lappend others [$other getInst]
      }
    }
    foreach other $others {
      if {$other eq "NULL" || $other eq $inst || ![$other isPlaced]} continue
      set box [$other getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    fail "no placed neighbour for [$inst getName]"
  }
  list [expr {$x / $count}] [expr {$y / $count}]
}

set removed_fill {}
proc place_near {inst target_x target_y} {
  set width [[$inst getMaster] getWidth]
  set best {}
  set best_cost inf
  dict for {y row} $::row_of {
    if {abs($y - $target_y) > 20000} continue
    lassign $row row_x0 row_x1 orient site
    set blocked {}
    foreach span [dict get $::spans $y] {
      if {![lindex $span 3]} {
        lappend blocked [lrange $span 0 1]
      }
    }
    set blocked [lsort -integer -index 0 $blocked]
    lappend blocked [list $row_x1 $row_x1]
    set free_x0 $row_x0
    foreach span $blocked {
      set free_x1 [lindex $span 0]
      if {$free_x1 - $free_x0 >= $width} {
        set x [expr {$target_x - $width / 2}]
        set x [expr {max($free_x0, min($x, $free_x1 - $width))}]
        set x [expr {$row_x0 + (($x - $row_x0) / $site) * $site}]
        if {$x < $free_x0} {
          incr x $site
        }
        if {$x + $width <= $free_x1} {
          set cost [expr {abs($x + $width / 2 - $target_x) + abs($y - $target_y)}]
          if {$cost < $best_cost} {
            set best_cost $cost
            set best [list $x $y $orient]
          }
        }
      }
      set free_x0 [expr {max($free_x0, [lindex $span 1])}]
    }
  }
  if {$best eq ""} {
    fail "no room near $target_x $target_y for [$inst getName]"
  }
  lassign $best x y orient
  set kept {}
  foreach span [dict get $::spans $y] {
    lassign $span x0 x1 other fill
    if {$fill && $x0 < $x + $width && $x1 > $x} {
      lappend ::removed_fill [$other getName]
      odb::dbInst_destroy $other
    } else {
      lappend kept $span
    }
  }
  lappend kept [list $x [expr {$x + $width}] $inst 0]
  dict set ::spans $y $kept
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# The flop goes first, beside the flop before it in the chain; the gates follow in the order they were made.
lassign [center [list $scan_before]] x y
place_near $mode $x $y
foreach inst $new_cells {
  if {$inst eq $mode} continue
  lassign [target $inst] x y
  place_near $inst $x $y
}
note "fill removed for the logic cells: [llength $removed_fill]"
foreach inst $new_cells {
  note "  [$inst getName] [master_name $inst] at [$inst getLocation]"
}

# SUPPLIES AND GLOBAL ROUTE
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
global_route -end_incremental
estimate_parasitics -global_routing

# HOLD
# A new path that misses hold at the fast corner gets a delay cell in front of its end, placed like the
# other cells. Setup is only reported: the new gates sit on paths with room.
proc worst_through {net path_delay corner} {
  set paths [find_timing_paths -through [get_nets [$net getName]] -path_delay $path_delay -corner $corner \
    -group_path_count 1]
  if {$paths eq ""} {
    return {inf {}}
  }
  set path [lindex $paths 0]
  list [get_property $path slack] [get_full_name [get_property $path endpoint]]
}
set hold_margin $::env(ECO_HOLD_MARGIN)
set delay_cells 0
for {set round 0} {$round < 4} {incr round} {
  set misses {}
  foreach net [lsort -unique $touched_nets] {
    if {[catch {$net getName}] || [$net getSigType] ne "SIGNAL"} continue
    lassign [worst_through $net min fast] slack endpoint
    if {$slack ne "inf" && $slack < $hold_margin} {
      dict set misses $endpoint $slack
    }
  }
  if {[dict size $misses] == 0} break
  global_route -start_incremental
  dict for {endpoint slack} $misses {
    set end_pin [get_pins $endpoint]
    set end_inst [$block findInst [get_full_name [get_cells -of_objects $end_pin]]]
    set end_iterm [$end_inst findITerm [get_property $end_pin lib_pin_name]]
    set end_net [$end_iterm getNet]
    incr delay_cells
    set cell [new_cell eco_hold_$delay_cells HB1xp67_ASAP7_75t_L]
    set delayed [new_net eco_hold_net_$delay_cells]
    hook $cell A $end_net
    hook $end_inst [[$end_iterm getMTerm] getName] $delayed
    hook $cell Y $delayed
    lassign [center [list $end_inst]] x y
    place_near $cell $x $y
    note "hold: [format %.1f $slack] ps at $endpoint, delay cell [$cell getName]"
  }
  global_connect
  global_route -end_incremental
  estimate_parasitics -global_routing
}
foreach net [lsort -unique $touched_nets] {
  if {[catch {$net getName}] || [$net getSigType] ne "SIGNAL"} continue
  lassign [worst_through $net max slow] setup setup_end
  lassign [worst_through $net min fast] hold hold_end
  if {$setup ne "inf"} {
    note [format "  %-40s setup %7.1f  hold %7.1f" [$net getName] $setup $hold]
  }
}
note "fill removed in all: [llength $removed_fill], delay cells added: $delay_cells"
note "after, on global-route estimates: setup [worst max slow] ps at slow, hold [worst min fast] ps at fast"

# DETAILED ROUTE
# Each net whose pins changed loses its wires and is routed again. The rest keep theirs.
set rerouted 0
foreach net [lsort -unique $touched_nets] {
  if {[catch {$net getName}]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
note "nets routed again: $rerouted"
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -verbose 0
note "wiring faults: [check_wiring]"

# FILL
filler_placement $fill_masters
global_connect
check_placement
write_db $::env(ECO_OUT_DB)

set report [open $reports/removed_fill.txt w]
puts $report [join [lsort $removed_fill] "\n"]
close $report
set report [open $reports/added_cells.txt w]
foreach inst $new_cells {
  puts $report "[$inst getName] [master_name $inst]"
}
close $report
close $eco_log
