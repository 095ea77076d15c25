flood_detector_signoff_8
========================

``make signoff`` on the working checkout of release 2.0: both levels built from their sources, signed off
with ``--record``, then flat timing and the own checks (own_checks_4). The first run, at commit 002b117,
failed the top on its static drop alone; the second, started at commit b84c4ff with the tile's M6 supply
straps widened, passed both levels. Its own checks ran with the pin order check of commit ac5db52, which was
committed while the run went on and first accepts the stream pins on M7.

Drop at the tiles
-----------------

At 002b117 the top passed every check but ``ir``:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 1105 s
           fail drop/VDD: 3.1389 % (at most 2), 22 mV at u_tile_sw (55.485, 47.337)
           fail drop/VSS: 2.8723 % (at most 2), 20.1 mV at u_tile_sw (55.485, 46.953)

Release 1.1 read 1.68% and 1.70%, also at a tile. The analysis's current file shows how a tile draws its
current there: on the SE tile's M6 pin at y = 47.337 um, 3.1 and 2.5 mA flow away from x = 202.149 um, the
tile's centre, to the nearest V6 vias 2.2 and 3.2 um away, while no other segment of that pin carries more
than 0.45 mA. Each tile's current enters each of its 17 M6 pins at one point under its centre, and the drop
read at the tiles is mostly the pin's own resistance (0.288 um wide, about 1.3 ohm/um) between that point and
the top's M7 straps. The west tiles, whose M7 straps stand 10.8 um apart under the pass-through bus, read the
most; the east tiles, at 5.4 um, 14.7 mV. In release 1.1 a VDD strap of the west tiles passed 0.1 um from the
tile's centre.

We measured grid changes with OpenROAD's static grid analysis of the same final DEF, with the run's
instance power and the same source points (a script of our own that was not committed); it read the same
3.14% on VDD:

============================================  ==================  ==================
Top grid and tile pins                        SW tile, VDD / VSS  SE tile, VDD / VSS
============================================  ==================  ==================
As at 002b117                                 22.0 / 20.1 mV      14.7 / 13.3 mV
West M7 at 7.2 um                             11.7 / 16.2 mV      14.8 / 13.3 mV
West M7 at 7.2 um, east M7 at 2.7 um          11.8 / 16.2 mV      7.9 / 9.5 mV
Tile's M6 straps 0.576 um, top as before      12.6 / 12.0 mV      9.0 / 8.0 mV
============================================  ==================  ==================

Denser M7 helps only where a strap happens to pass near a tile's centre, and the bus leaves the west tiles
no room below 7.2 um. Widening the tile's M6 straps lowers the drop along every pin and improves the tile's
own grid as well, so the tile's M6 straps are now 0.576 um wide (flow/lane_tile/pdn.tcl).

Figures
-------

========================  ====================================  ====================================
Figure                    lane_tile                             flood_detector
========================  ====================================  ====================================
Verdict                   SIGNOFF PASS, 28 checks               SIGNOFF PASS, 29 checks
Die                       106.650 x 90.990 um, 9,704.1 um2      257.634 x 198.180 um, 51,057.9 um2
Placed cells              9,685                                 18,846
Cell area                 1,573.5 um2                           2,781.0 um2
Worst setup, SS           +167.6 ps                             +76.0 ps
Worst hold, FF            +9.4 ps                               +4.4 ps
Static drop, VDD / VSS    0.62% / 0.73%                         1.80% / 1.72%
Wire length               77,068 um                             249,819 um
Power, workload at TT     52.3 mW                               223.8 mW
Mutants, all / control    90% / 90%                             93.3% / 70.0%
BIST cycles               2,058                                 2,093
========================  ====================================  ====================================

The top's drop is read at the NW tile (12.6 mV on VDD), still in the way described above. The tile's own
analysis feeds its M6 pins whole, so the two figures add up in the IR split check (own_checks_4).

Unchecked: the tile's own M6 pins with the current spread along them, which the top's analysis cannot take.
