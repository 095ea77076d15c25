# TILE AND ROW GRID
set db [ord::get_db]
set tile [$db findMaster lane_tile]
set tile_width [ord::dbu_to_microns [$tile getWidth]]
set tile_height [ord::dbu_to_microns [$tile getHeight]]
foreach lib [$db getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} {
    set site $found
  }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

# CORE
# The outline is fixed, since the block keeps its place in the chip: two tiles side by side with the spine column
# between them, and two tiles stacked with a channel between them. The channel holds the pass-through stations
# and must stay within 12 um, and the spine needs at least the 40 um that its stream pins take on M5 and M7
# (specification, "Floorplan study of release 2.0"). The flow stops rather than grow the outline.
set maximum_channel 12.0
set minimum_spine 40.0
set margin_x [expr {40 * $site_width}]
set margin_y [expr {8 * $row_height}]
set die_width $::env(TOP_DIE_WIDTH)
set die_height $::env(TOP_DIE_HEIGHT)
set core_width [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$die_height - 2 * $margin_y}]
set sites [expr {$core_width / $site_width}]
set rows [expr {$core_height / $row_height}]
if {abs($sites - round($sites)) > 1e-6 || abs($rows - round($rows)) > 1e-6} {
  error "outline.tcl: the core of [format %.3f $core_width] x [format %.3f $core_height] um is not a whole number of sites and rows"
}
set spine_width [expr {$core_width - 2 * $tile_width}]
set channel_height [expr {$core_height - 2 * $tile_height}]
if {$spine_width < $minimum_spine} {
  error [format "outline.tcl: tiles of %.3f um leave the spine %.2f um, under %.0f um" $tile_width $spine_width $minimum_spine]
}
if {$channel_height < 0 || $channel_height > $maximum_channel} {
  error [format "outline.tcl: tiles of %.3f um leave a channel of %.2f um, outside 0 to %.0f um" \
    $tile_height $channel_height $maximum_channel]
}

# DIE
# The margin of 8 rows and 40 sites keeps the pins clear of the tile and spine rows.
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "Outline %.3f x %.3f um (%.2f wide to tall), spine %.2f um, channel %.2f um, tile %.3f x %.3f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $spine_width $channel_height $tile_width $tile_height]
