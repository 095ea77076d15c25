# OUTLINE AND TILES
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set die_y0 [ord::dbu_to_microns [$die yMin]]
set die_y1 [ord::dbu_to_microns [$die yMax]]
foreach name {u_tile_nw u_tile_sw u_tile_ne u_tile_se} {
  set box [[$block findInst $name] getBBox]
  set tile_x0($name) [ord::dbu_to_microns [$box xMin]]
  set tile_x1($name) [ord::dbu_to_microns [$box xMax]]
}
set west_x0 [expr {min($tile_x0(u_tile_nw), $tile_x0(u_tile_sw))}]
set west_x1 [expr {max($tile_x1(u_tile_nw), $tile_x1(u_tile_sw))}]
set east_x0 [expr {min($tile_x0(u_tile_ne), $tile_x0(u_tile_se))}]

# FREE TRACKS
# The pins go in after the grid, so that each takes a vertical track that keeps one pitch clear of every supply strap
# on its layer.
proc free_tracks {block tech layer_name x0 x1} {
  set layer [$tech findLayer $layer_name]
  set clearance [$layer getPitchX]
  set straps {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia] && [$shape getTechLayer] eq $layer} {
          lappend straps [list [$shape xMin] [$shape xMax]]
        }
      }
    }
  }
  set low [ord::microns_to_dbu $x0]
  set high [ord::microns_to_dbu $x1]
  set free {}
  foreach x [[$block findTrackGrid $layer] getGridX] {
    if {$x < $low || $x > $high} continue
    set clear 1
    foreach strap $straps {
      if {$x > [lindex $strap 0] - $clearance && $x < [lindex $strap 1] + $clearance} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend free [ord::dbu_to_microns $x]
    }
  }
  return $free
}

# Picks count tracks spread evenly over the list, in order.
proc spread {tracks count} {
  set available [llength $tracks]
  if {$count > $available} {
    error "pins: $count pins need more than the $available free tracks"
  }
  set picked {}
  for {set index 0} {$index < $count} {incr index} {
    lappend picked [lindex $tracks [expr {int(($index + 0.5) * $available / $count)}]]
  }
  return $picked
}

# Keeps every other track of a list, so that each pin wire has a free track beside it.
proc alternate {tracks pitch} {
  set kept {}
  foreach x $tracks {
    if {[llength $kept] == 0 || $x - [lindex $kept end] > 1.5 * $pitch} {
      lappend kept $x
    }
  }
  return $kept
}

proc bus_bits {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

proc place_edge_pins {names layer xs y} {
  foreach name $names x $xs {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
  }
}

# PASS-THROUGH BUS
# Bit order runs west to east over the west tiles, data first, and each output leaves on the south edge at the x of
# its input. Every other free M7 track is used, so the bus keeps a free track beside each wire.
set bus_in [concat [bus_bits ptb_in_data 512] [bus_bits ptb_in_side 32]]
set bus_out [concat [bus_bits ptb_out_data 512] [bus_bits ptb_out_side 32]]
set m5_pitch [ord::dbu_to_microns [[$tech findLayer M5] getPitchX]]
set m7_pitch [ord::dbu_to_microns [[$tech findLayer M7] getPitchX]]
set bus_tracks [alternate [free_tracks $block $tech M7 $west_x0 $west_x1] $m7_pitch]
set bus_xs [spread $bus_tracks [llength $bus_in]]
place_edge_pins $bus_in M7 $bus_xs $die_y1
place_edge_pins $bus_out M7 $bus_xs $die_y0

# STREAM INPUT
# The stream's pins stand over the spine, because the top crosses a tile only on M7, which runs north to south.
# They take every other free track of M5 and of M7 there, the two layers merged in x and the bits in order
# west to east.
set stream [concat [bus_bits s_axis_tdata 512] [bus_bits s_axis_tkeep 64] [bus_bits s_axis_tuser 16] \
  s_axis_tlast s_axis_tvalid]
set spine_x0 [expr {$west_x1 + 1.0}]
set spine_x1 [expr {$east_x0 - 1.0}]
set spine_m5 [alternate [free_tracks $block $tech M5 $spine_x0 $spine_x1] $m5_pitch]
set spine_m7 [alternate [free_tracks $block $tech M7 $spine_x0 $spine_x1] $m7_pitch]
set spine_tracks [lsort -real -index 0 [concat [lmap x $spine_m5 {list $x M5}] [lmap x $spine_m7 {list $x M7}]]]
puts "Stream pins: [llength $stream] on [llength $spine_m5] M5 and [llength $spine_m7] M7 tracks over the spine"
foreach name $stream track [spread $spine_tracks [llength $stream]] {
  lassign $track x layer
  place_pin -pin_name $name -layer $layer -location [list $x $die_y1] -force_to_die_boundary
}

# SOUTH EDGE
# Verdict, clocks, resets, the register port and the scan ports leave the south end of the spine on every other
# free M5 track, with the clocks in the middle where the trunk starts.
set south [concat [bus_bits scan_in 24] test_mode scan_en \
  verdict_valid verdict_drop [bus_bits verdict_lane_mask 4] [bus_bits verdict_tag 16] [bus_bits reg_rdata 32] \
  rst_n clk reg_clk reg_rst_n \
  reg_ack reg_req reg_we [bus_bits reg_addr 16] [bus_bits reg_wdata 32] [bus_bits scan_out 24]]
place_edge_pins $south M5 [spread $spine_m5 [llength $south]] $die_y0

# CHECK
set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    puts "Unplaced pin [$bterm getName]"
    incr unplaced
  }
}
if {$unplaced} {
  error "pins: $unplaced signal pins have no place"
}
