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
# Two tiles side by side with the spine column between them, and two tiles stacked with a channel between them.
# The channel holds the pass-through stations and must stay within 12 um, so it is rounded down to whole rows. The
# spine takes what width brings the outline to 1.3 times as wide as tall, and never less than the 40 um that its
# stream pins need on M5 and M7 (specification, "Floorplan study of release 2.0").
set channel_height 12.0
set aspect 1.3
set minimum_spine 40.0
set margin_x [expr {40 * $site_width}]
set margin_y [expr {8 * $row_height}]
set core_height [expr {floor((2 * $tile_height + $channel_height) / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $margin_y}]
set spine_width [expr {max($minimum_spine, $aspect * $die_height - 2 * $tile_width - 2 * $margin_x)}]
set core_width [expr {ceil((2 * $tile_width + $spine_width) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]

# DIE
# The margin of 8 rows and 40 sites keeps the pins clear of the tile and spine rows.
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "Outline %.2f x %.2f um (%.2f wide to tall) from a tile of %.2f x %.2f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $tile_width $tile_height]
