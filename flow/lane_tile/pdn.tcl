# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 under every row, M5 straps down to them, and M6 straps across that are also the
# supply pins, which the parent's M7 straps land on. The parent's drop analysis takes the tile's current
# into each M6 pin at one point, under the tile's centre, and leads it along the pin to the nearest M7
# straps, so the pins' resistance sets most of what the top reads at the tiles: at 0.288 um wide that was
# 3.14% of VDD, over the top's 2%. The M6 straps are therefore twice that wide, and at 750 ps they stand
# twice as close (2.7 um), so that each pin carries half the current. The M5 straps stand 2.7 um apart
# too: at 5.4 um the rows of a channel between two register files were fed by one pair of straps, and the
# thin rails there dropped 1.01% of VSS at a clock buffer (run tile_grid_1). M5 and M6 carried 14% and
# 12% of their routing capacity in signals.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.576 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRIDS
# The register files bring their supplies as M4 bars across their full width. Two pairs of M5 straps
# over each macro pick the bars up and join the M6 straps above.
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells {fakeregfile_64x64 fakeregfile_128x64} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 4.0 -offset 1.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
