# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# SPINE AND CHANNEL GRID
# Rails and the M5 and M6 straps stop at the tiles. M7 straps run over the whole core and carry the tiles' M6 supply
# pins, and M8 and M9 carry power only, with the block's supply pins on M9. The supplies enter at bumps on M9
# about 40 um apart, and the tiles draw most of the power, so M8 and M9 are at the widest strap that the rules
# allow (2 um), and M9 puts three straps of each rail under every 16 um bump pad.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.96 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.6 -pitch 7.2 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# The default via arrays between M6 and M7 put V6 cuts 34 nm apart, under the 45 nm the rules ask for, and those
# between M8 and M9 break the V8 rules, so both connections get an explicit cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# TILES
# Each tile's M6 supply pins join the M7 straps above them. The west tiles share their M7 with the
# pass-through bus, but the east tiles carry no wires on M7, so their own grid puts the M7 straps twice as
# close as the core grid does. That doubles the vias into their M6 pins, which their current crowds.
set block [ord::get_db_block]
set die_centre [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set west {}
set east {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "lane_tile"} continue
  if {[[$inst getBBox] xMin] < $die_centre} {
    lappend west [$inst getName]
  } else {
    lappend east [$inst getName]
  }
}
set halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
define_pdn_grid -name west_tiles -voltage_domains CORE -macro -instances $west -halo $halo
add_pdn_connect -grid west_tiles -layers {M6 M7} -cut_pitch {0.34 0.08}

define_pdn_grid -name east_tiles -voltage_domains CORE -macro -instances $east -halo $halo
add_pdn_stripe -grid east_tiles -layer M7 -width 0.544 -spacing 0.96 -pitch 5.4 -offset 1.0
add_pdn_connect -grid east_tiles -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid east_tiles -layers {M7 M8}
