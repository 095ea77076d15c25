# The flow sources this file inside a procedure, so the names that the procedures share are global.
global block core_right column_width back_gap macro_width channel track_origin track_step pin_offset
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [$core xMin]
set core_bottom [$core yMin]
set core_right [$core xMax]
set core_top [$core yMax]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

proc snap {value step} {
  expr {int(floor(double($value) / $step)) * $step}
}

# MACROS
# Each sketch row, and each pair of drop-table ways, is a pair of macros that face each other across a
# channel. Their pins are on the west edge, so the west macro of a pair is MY and the east one R0.
# The database keeps the backslashes of escaped names (rows\[0\].u_row...).
set sketch {}
set drop {}
set macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "fakeregfile_128x64" && [regexp {rows\\?\[(\d+)\\?\].*macros\\?\[(\d+)} $name -> index side]} {
    dict set sketch $index $side $inst
    lappend macros $inst
  } elseif {$master eq "fakeregfile_64x64" && [regexp {ways\\?\[(\d+)} $name -> way]} {
    dict set drop [expr {$way / 2}] [expr {$way % 2}] $inst
    lappend macros $inst
  }
}
if {[dict size $drop] != 2 || [dict size $sketch] != 5 || [llength $macros] != 14} {
  error "floorplan.tcl: expected four drop-table ways and five sketch rows of two macros"
}

set macro_width [[[dict get $drop 0 0] getMaster] getWidth]
set sketch_height [[[dict get $sketch 0 0] getMaster] getHeight]
set drop_height [[[dict get $drop 0 0] getMaster] getHeight]
set channel [snap [expr {10.0 * $dbu}] $site_width]
set back_gap [snap [expr {1.95 * $dbu}] $site_width]
set column_width [expr {2 * $macro_width + $channel}]

# BANDS
# The north band is flush with the core's top edge and the south band with its bottom edge, and the logic
# strip lies between them. Drop-table macros are shorter and keep their band's outer edge too.
# The router reaches a macro pin only where it lies on a track of its layer. The register-file pins are
# M4 bars on a 48 nm pitch, so each macro moves to the nearest height that puts them on the M4 tracks
# (down in the north, up in the south).
set pin_layer [[ord::get_db_tech] findLayer M4]
lassign [[$block findTrackGrid $pin_layer] getGridPatternY 0] track_origin track_count track_step
foreach mterm [[[dict get $drop 0 0] getMaster] getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set pin_offset [expr {([$shape yMin] + [$shape yMax]) / 2}]
    break
  }
}
proc on_track {y direction} {
  global track_origin track_step pin_offset
  set steps [expr {double($y + $pin_offset - $track_origin) / $track_step}]
  set steps [expr {$direction eq "down" ? floor($steps) : ceil($steps)}]
  expr {$track_origin - $pin_offset + int($steps) * $track_step}
}
set north_sketch [on_track [expr {$core_top - $sketch_height}] down]
set north_drop [on_track [expr {$core_top - $drop_height}] down]
set south [on_track $core_bottom up]

# COLUMNS
# Each band holds three pair columns back to back from the east edge, so that only the channels carry macro
# pins: sketch rows 0 and 1 in the north, rows 2 and 3 in the south, and a drop-table pair third. A fourth
# pair column would not fit the width, so row 4 is split. Its two macros stand alone at the spine end of
# the bands, one in each, back to back with the third column and facing the spine edge, and the rows
# between them and the edge are their channel.
proc column_left {column} {
  global core_right column_width back_gap
  expr {$core_right - ($column + 1) * $column_width - $column * $back_gap}
}

proc place_macro_at {inst orient x y} {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

proc place_pair {west east x y} {
  global macro_width channel
  place_macro_at $west MY $x $y
  place_macro_at $east R0 [expr {$x + $macro_width + $channel}] $y
}

foreach index {0 1 2 3} {
  set pair [dict get $sketch $index]
  set y [expr {$index < 2 ? $north_sketch : $south}]
  place_pair [dict get $pair 0] [dict get $pair 1] [column_left [expr {1 - $index % 2}]] $y
}
place_pair [dict get $drop 0 0] [dict get $drop 0 1] [column_left 2] $north_drop
place_pair [dict get $drop 1 0] [dict get $drop 1 1] [column_left 2] $south

set single_x [expr {[column_left 2] - $back_gap - $macro_width}]
place_macro_at [dict get $sketch 4 0] R0 $single_x $north_sketch
place_macro_at [dict get $sketch 4 1] R0 $single_x $south
if {$single_x - $core_left < 4 * $dbu} {
  error "floorplan.tcl: the macros leave under 4 um of core on the spine side"
}
puts [format "Macro bands: %.2f um of logic strip between them, %.2f um of channel on the spine side" \
  [expr {double($north_sketch - $south - $sketch_height) / $dbu}] [expr {double($single_x - $core_left) / $dbu}]]

# HALOS
# Rows are cut 1 um round each macro (MACRO_ROWS_HALO_X and _Y), and the placer keeps the same halo.
# The gap between the backs of two columns is narrower than the two halos, so no sliver of row is left
# there; it stays a routing corridor.
set halo [expr {int(1.0 * $dbu)}]
foreach inst $macros {
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# PINS
# Every pin is on M4 along the west (spine) edge, north to south: configuration, the upper half of the
# window, clock and reset, the lower half of the window, results and memory test. Chain k of the scan
# enters at the top of the k-th quarter of the edge and leaves at its bottom, next to its own flops.
proc bus {name} {
  global block
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^$name\\\[(\\d+)\\\]\$" [$bterm getName] -> bit]} {
      lappend bits $bit
    }
  }
  lmap bit [lsort -integer -decreasing $bits] {string cat $name "\[$bit\]"}
}
set window [bus win_data]
set half [expr {[llength $window] / 2}]
set order [concat cfg_enable [bus cfg_threshold] [bus cfg_ttl] [bus cfg_epoch] \
  win_valid [lrange $window 0 $half-1] clk rst_n [lrange $window $half end] \
  res_valid res_hit res_insert mbist_start mbist_busy mbist_done [bus mbist_fail] test_mode scan_en]

set chains [llength [bus scan_in]]
set share [expr {double([llength $order]) / $chains}]
for {set chain [expr {$chains - 1}]} {$chain >= 0} {incr chain -1} {
  set order [linsert $order [expr {int(ceil(($chain + 1) * $share))}] "scan_out\[$chain\]"]
  set order [linsert $order [expr {int($chain * $share)}] "scan_in\[$chain\]"]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getName] ni $order} {
    error "floorplan.tcl: port [$bterm getName] has no place in the pin order"
  }
}

set die_top [expr {double([[$block getDieArea] yMax]) / $dbu}]
set end_gap 2.0
set pitch [expr {($die_top - 2 * $end_gap) / ([llength $order] - 1)}]
set y [expr {$die_top - $end_gap}]
foreach name $order {
  place_pin -pin_name $name -layer M4 -location [list 0 $y] -force_to_die_boundary
  set y [expr {$y - $pitch}]
}
