# CORE AND GRID
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set row [lindex [$block getRows] 0]
set site_width [ord::dbu_to_microns [[$row getSite] getWidth]]
set row_height [ord::dbu_to_microns [[$row getSite] getHeight]]

# TILES
# Each tile sits in a corner of the core. The east pair is upright and the west pair is mirrored about the spine, so
# every tile's pin edge faces the spine column.
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lane_tile"} {
    lappend tiles $inst
  }
}
if {[llength $tiles] != 4} {
  error "floorplan: expected four lane_tile instances, found [llength $tiles]"
}
foreach inst $tiles {
  set name [$inst getName]
  set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
  switch -glob $name {
    *_nw { set x $core_x0; set y [expr {$core_y1 - $height}]; set orientation MY }
    *_sw { set x $core_x0; set y $core_y0; set orientation MY }
    *_ne { set x [expr {$core_x1 - $width}]; set y [expr {$core_y1 - $height}]; set orientation R0 }
    *_se { set x [expr {$core_x1 - $width}]; set y $core_y0; set orientation R0 }
    default { error "floorplan: no quadrant for tile $name" }
  }
  set x [expr {$core_x0 + floor(($x - $core_x0) / $site_width + 1e-6) * $site_width}]
  set y [expr {$core_y0 + floor(($y - $core_y0) / $row_height + 1e-6) * $row_height}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

proc tile_box {block name} {
  set box [[$block findInst $name] getBBox]
  lmap edge {xMin yMin xMax yMax} { ord::dbu_to_microns [$box $edge] }
}
lassign [tile_box $block u_tile_sw] sw_x0 sw_y0 sw_x1 sw_y1
lassign [tile_box $block u_tile_nw] nw_x0 nw_y0 nw_x1 nw_y1
lassign [tile_box $block u_tile_se] se_x0 se_y0 se_x1 se_y1
lassign [tile_box $block u_tile_ne] ne_x0 ne_y0 ne_x1 ne_y1
puts [format "Spine column %.2f um, channels %.2f um (west) and %.2f um (east)" \
  [expr {min($ne_x0, $se_x0) - max($nw_x1, $sw_x1)}] [expr {$nw_y0 - $sw_y1}] [expr {$ne_y0 - $se_y1}]]

# PASS-THROUGH STATIONS
# Both stations sit in the west channel, under the bus that crosses the NW and SW tiles on M7. Each bit is a short
# chain of a flop, its inverter (the flops give QN), a flop and an inverter, and the whole chain joins the region so
# that it stays under its own column of the bus. The placer keeps other cells out of the region.
set region [odb::dbRegion_create $block ptb_stations]
odb::dbBox_create $region \
  [ord::microns_to_dbu $core_x0] [ord::microns_to_dbu $sw_y1] \
  [ord::microns_to_dbu [expr {max($nw_x1, $sw_x1)}]] [ord::microns_to_dbu $nw_y0]
$region setRegionType INCLUSIVE

proc single_input {inst} {
  regexp {^(INV|BUF)x} [[$inst getMaster] getName]
}

set members {}
foreach inst [$block getInsts] {
  if {![string match {u_ptb_station[12]*} [$inst getName]]} continue
  lappend members $inst
  set source [[[$inst findITerm D] getNet] getFirstOutput]
  if {$source ne "NULL" && [single_input [$source getInst]]} {
    lappend members [$source getInst]
  }
  foreach load [[[$inst findITerm QN] getNet] getITerms] {
    if {[$load isInputSignal] && [single_input [$load getInst]]} {
      lappend members [$load getInst]
    }
  }
}
foreach inst [lsort -unique $members] {
  $region addInst $inst
}
puts "Station region holds [llength [lsort -unique $members]] cells"
