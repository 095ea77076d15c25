# CELL AND MACRO AREA
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set macro_height {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $width * $height}]
    dict set macro_height [$master getName] $height
  } else {
    set cell_area [expr {$cell_area + $width * $height}]
  }
}

# SITE
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# CORE
# The row count comes from the floorplan study: the lowest tile within the area goal whose outline leaves the
# spine its floor. The macros stand in a north and a south band with the logic strip between them, and the
# width then gives the starting utilization of cells and macros together.
set utilization [expr {$::env(TILE_UTILIZATION) / 100.0}]
set sketch_height [dict get $macro_height fakeregfile_128x64]
set core_height [expr {$::env(TILE_CORE_ROWS) * $row_height}]
set strip [expr {$core_height - 2 * $sketch_height}]
if {$strip < 10.0} {
  error "outline.tcl: $::env(TILE_CORE_ROWS) rows leave a logic strip of [format %.2f $strip] um between the bands"
}
set core_width [expr {($cell_area + $macro_area) / $utilization / $core_height}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]

# DIE
set margin [expr {4 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "Outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]
