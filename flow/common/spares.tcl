# The flow sources this file inside a procedure, so the names that the procedures share are global.
global spare_block spare_dbu group_width row_height bins bin_size cells radius covered
set spare_block [ord::get_db_block]
set spare_db [ord::get_db]
set spare_dbu [$spare_block getDbUnitsPerMicron]

# GROUP
# Cells of one group, west to east in its row. The tie cell stands in the middle, so that its net stays short.
set group_cells {
  inv0 INVx2 nand0 NAND2x1 nor0 NOR2x1 aoi0 AOI22x1 flop0 SDFHx1 tie0 TIELOx1
  flop1 SDFHx1 oai0 OAI22x1 xor0 XOR2x1 nor1 NOR2x1 nand1 NAND2x1 buf0 BUFx4 inv1 INVx2
}
set group_width 0
foreach {kind cell} $group_cells {
  set master [$spare_db findMaster ${cell}_ASAP7_75t_L]
  if {$master eq "NULL"} {
    error "spares: no master ${cell}_ASAP7_75t_L"
  }
  dict set spare_masters $kind $master
  incr group_width [$master getWidth]
}

# Groups are chosen to bring every cell's centre within this distance of a group's outline. It stays under the reach by
# a margin, because the clock tree, repair and legalization still add and move cells after this step.
set radius [expr {round(($::env(SPARE_REACH) - $::env(SPARE_MARGIN)) * $spare_dbu)}]

# FUNCTIONAL CELLS
# Every standard cell but taps, with its centre. Cells are kept in square bins of the radius for the search.
set bin_size $radius
set row_height [[[lindex [$spare_block getRows] 0] getSite] getHeight]
set cells {}
foreach inst [$spare_block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  if {[string match TAPCELL* [$master getName]] || [string match spare_* [$inst getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set index [llength $cells]
  lappend cells [list $x $y]
  dict lappend bins [expr {$x / $bin_size}],[expr {$y / $bin_size}] $index
}

# FREE RUNS OF ROW
# Fixed instances (taps, macros, tiles) and hard blockages are cut out of every row they cross. Placed cells are
# not obstacles: they are still overlapping after global placement, and legalization moves them off the groups.
set obstacles {}
foreach inst [$spare_block getInsts] {
  if {[$inst getPlacementStatus] in {FIXED FIRM LOCKED COVER}} {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$spare_block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set region [$spare_block findRegion ptb_stations]
set region_box {}
if {$region ne "NULL"} {
  set box [lindex [$region getBoundaries] 0]
  set region_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc free_runs {x0 x1 blocked} {
  set runs {}
  set start $x0
  foreach span [lsort -integer -index 0 $blocked] {
    lassign $span from to
    if {$from > $start} {
      lappend runs [list $start [expr {min($from, $x1)}]]
    }
    set start [expr {max($start, $to)}]
  }
  if {$start < $x1} {
    lappend runs [list $start $x1]
  }
  return $runs
}

# CANDIDATES
# A candidate is a run of free sites as long as a group, taken every two microns along every fourth row.
set step [expr {2 * $spare_dbu}]
set candidates {}
set core_y0 [[$spare_block getCoreArea] yMin]
foreach row [$spare_block getRows] {
  set box [$row getBBox]
  set y0 [$box yMin]
  set y1 [$box yMax]
  if {(($y0 - $core_y0) / ($y1 - $y0)) % 4} continue
  set site_width [[$row getSite] getWidth]
  set blocked {}
  foreach obstacle $obstacles {
    lassign $obstacle ox0 oy0 ox1 oy1
    if {$oy0 < $y1 && $oy1 > $y0 && $ox0 < [$box xMax] && $ox1 > [$box xMin]} {
      lappend blocked [list $ox0 $ox1]
    }
  }
  foreach run [free_runs [$box xMin] [$box xMax] $blocked] {
    lassign $run from to
    set origin [$box xMin]
    set from [expr {$origin + (($from - $origin + $site_width - 1) / $site_width) * $site_width}]
    for {set x $from} {$x + $group_width <= $to} {incr x [expr {($step / $site_width) * $site_width}]} {
      set inside 0
      if {[llength $region_box]} {
        lassign $region_box rx0 ry0 rx1 ry1
        set overlaps [expr {$x < $rx1 && $x + $group_width > $rx0 && $y0 < $ry1 && $y1 > $ry0}]
        set inside [expr {$x >= $rx0 && $x + $group_width <= $rx1 && $y0 >= $ry0 && $y1 <= $ry1}]
        if {$overlaps && !$inside} continue
      }
      lappend candidates [list $x $y0 $y1 [$row getOrient] $inside]
    }
  }
}
if {![llength $candidates]} {
  error "spares: no free run of [expr {double($group_width) / $spare_dbu}] um in any row"
}

# COVER
# Greedy cover of the cells: each round takes the candidate that brings the most cells not yet within reach,
# the lowest and then westmost on a tie. Gains only fall as groups are taken, so a candidate is counted again
# only when its last count still leads.
proc candidate_centre {candidate} {
  global group_width
  lassign $candidate x y0 y1
  list [expr {$x + $group_width / 2}] [expr {($y0 + $y1) / 2}]
}

proc reached {centre} {
  global bins bin_size cells radius covered group_width row_height
  lassign $centre cx cy
  set half_width [expr {$group_width / 2}]
  set half_height [expr {$row_height / 2}]
  set found {}
  set reach_x [expr {$radius + $half_width}]
  set reach_y [expr {$radius + $half_height}]
  for {set bx [expr {($cx - $reach_x) / $bin_size}]} {$bx <= ($cx + $reach_x) / $bin_size} {incr bx} {
    for {set by [expr {($cy - $reach_y) / $bin_size}]} {$by <= ($cy + $reach_y) / $bin_size} {incr by} {
      if {![dict exists $bins $bx,$by]} continue
      foreach index [dict get $bins $bx,$by] {
        if {[dict exists $covered $index]} continue
        lassign [lindex $cells $index] x y
        set dx [expr {max(0, abs($x - $cx) - $half_width)}]
        set dy [expr {max(0, abs($y - $cy) - $half_height)}]
        if {$dx + $dy <= $radius} {
          lappend found $index
        }
      }
    }
  }
  return $found
}

set covered {}
set queue {}
set number 0
foreach candidate $candidates {
  lappend queue [list [llength [reached [candidate_centre $candidate]]] $number]
  incr number
}
set chosen {}
set taken {}
while {[dict size $covered] < [llength $cells]} {
  set queue [lsort -integer -decreasing -index 0 [lsort -integer -index 1 $queue]]
  lassign [lindex $queue 0] gain number
  if {$gain == 0} {
    set far {}
    for {set index 0} {$index < [llength $cells] && [llength $far] < 5} {incr index} {
      if {![dict exists $covered $index]} {
        lappend far [lmap value [lindex $cells $index] {expr {double($value) / $spare_dbu}}]
      }
    }
    error "spares: [expr {[llength $cells] - [dict size $covered]}] cells lie beyond every free run, such as $far\
      ([llength $candidates] candidates, [llength $chosen] groups taken)"
  }
  set candidate [lindex $candidates $number]
  lassign $candidate x y0
  set clash 0
  foreach span [dict get [dict merge [dict create $y0 {}] $taken] $y0] {
    if {$x < [lindex $span 1] && $x + $group_width > [lindex $span 0]} {
      set clash 1
    }
  }
  if {$clash} {
    set queue [lrange $queue 1 end]
    continue
  }
  set found [reached [candidate_centre $candidate]]
  if {[llength $found] < $gain} {
    lset queue 0 0 [llength $found]
    continue
  }
  foreach index $found {
    dict set covered $index 1
  }
  dict lappend taken $y0 [list $x [expr {$x + $group_width}]]
  lappend chosen $candidate
  set queue [lrange $queue 1 end]
}

# PRUNING
# Greedy choice leaves groups whose cells all lie within reach of later ones. Each such group goes, the one
# with the fewest cells of its own first.
proc within {centre} {
  global covered
  set saved $covered
  set covered {}
  set found [reached $centre]
  set covered $saved
  return $found
}

set reach_count {}
set members {}
foreach candidate $chosen {
  set found [within [candidate_centre $candidate]]
  lappend members $found
  foreach index $found {
    dict incr reach_count $index
  }
}
while {1} {
  set weakest -1
  set fewest -1
  for {set number 0} {$number < [llength $chosen]} {incr number} {
    set own 0
    foreach index [lindex $members $number] {
      if {[dict get $reach_count $index] == 1} {
        incr own
      }
    }
    if {$own == 0} {
      set weakest $number
      break
    }
  }
  if {$weakest < 0} break
  foreach index [lindex $members $weakest] {
    dict incr reach_count $index -1
  }
  set chosen [lreplace $chosen $weakest $weakest]
  set members [lreplace $members $weakest $weakest]
}

# INSTANCES
# Groups are numbered from the south-west. Every input, the flops' clock, data and scan pins included, takes
# the group's tie-low net; outputs stay open. The cells are fixed where they stand and kept from repair.
set group 0
foreach candidate [lsort -integer -index 0 [lsort -integer -index 1 $chosen]] {
  lassign $candidate x y0 y1 orient inside
  set prefix spare_$group
  set tie_net [odb::dbNet_create $spare_block ${prefix}_low]
  set insts {}
  foreach {kind cell} $group_cells {
    set master [dict get $spare_masters $kind]
    set inst [odb::dbInst_create $spare_block $master ${prefix}_$kind]
    $inst setOrient $orient
    $inst setLocation $x $y0
    $inst setPlacementStatus FIRM
    incr x [$master getWidth]
    lappend insts $inst
  }
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
      if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "L"} {
        $iterm connect $tie_net
      } elseif {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    $inst setDoNotTouch 1
    if {$inside} {
      $region addInst $inst
    }
  }
  $tie_net setDoNotTouch 1
  incr group
}
global_connect
puts [format "Spare groups: %d of %d cells, %.2f um of row each, %d cells within %.1f um" $group \
  [expr {[llength $group_cells] / 2}] [expr {double($group_width) / $spare_dbu}] [llength $cells] \
  [expr {double($radius) / $spare_dbu}]]
