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
# The outline is fixed: the tile must fit the die of release 2.0, whose place in the top and whose pins
# every neighbour relies on. The macros stand in a north and a south band with the logic strip between
# them. The starting utilization of cells and macros together is measured on this core, and the flow
# stops rather than grow the outline when it leaves the specification's band.
set margin [expr {4 * $row_height}]
set die_width $::env(TILE_DIE_WIDTH)
set die_height $::env(TILE_DIE_HEIGHT)
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
set sites [expr {$core_width / $site_width}]
set rows [expr {$core_height / $row_height}]
if {abs($sites - round($sites)) > 1e-6 || abs($rows - round($rows)) > 1e-6} {
  error "outline.tcl: the core of [format %.3f $core_width] x [format %.3f $core_height] um is not a whole number of sites and rows"
}
set sketch_height [dict get $macro_height fakeregfile_128x64]
set strip [expr {$core_height - 2 * $sketch_height}]
if {$strip < 10.0} {
  error "outline.tcl: [expr {round($rows)}] rows leave a logic strip of [format %.2f $strip] um between the bands"
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set low [expr {$::env(TILE_UTILIZATION) - 0.5}]
set high [expr {$::env(TILE_UTILIZATION) + 0.5}]
puts [format "Outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height $utilization]
if {$utilization < $low || $utilization >= $high} {
  error [format "outline.tcl: starting utilization %.2f%% lies outside %.1f%% to %.1f%% on the fixed outline" \
    $utilization $low $high]
}

# DIE
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
