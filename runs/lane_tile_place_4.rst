lane_tile_place_4
=================

The tile of release 2.0, from its floorplan to a routed layout at commit 8527176, on the netlist of release
1.0 (the tile's RTL did not change). The floorplan study in *Flood detector specification*, section Floorplan
study of release 2.0, set the core to 329 rows, and the width follows from 54% as before.

===========================  =======================  ===========================
Figure                       lane_tile_place_3 (1.0)  This run
===========================  =======================  ===========================
Die                          91.692 x 105.840 um      106.650 x 90.990 um
Die area                     9,704.7 um2              9,704.1 um2
Core                         89.532 x 103.680 um      104.490 x 88.830 um
Macro bands                  three                    two, 21.60 um strip between
Rows at the spine edge       5.8 um beside row 4      10.17 um beside the singles
Utilization after placement  56.7%                    58.0%
Global placement overflow    0.0995                   0.0994
Scan chains                  586 flops each           586 flops each
===========================  =======================  ===========================

Each band holds three pair columns from the east edge (sketch rows 0 and 1 north, 2 and 3 south, then a
drop-table pair) and one macro of row 4, which stands alone at the spine end facing the spine edge:

.. code-block:: text

   Outline: cells 1266.6 um2, macros 3745.3 um2, core 104.490 x 88.830 um, die 106.650 x 90.990 um
   Macro bands: 21.60 um of logic strip between them, 10.17 um of channel on the spine side

The layout routed with no violation on the first try, and global routing's tightest spot was at 91% of what
detailed routing can fill. The flow's worst setup after routing was +177.4 ps at SS (release 1.0: +188.6 ps at
sign-off), and 641 hold cells were placed, against 632 in release 1.0. A sign-off run on this
layout passed every check but the record, which still held release 1.0's wire length (76,644 um against
73,289 um).

The landing check of the tile (scripts/check_floorplan.py) now checks the two bands, the strip between them,
the row count and the tile goal, and allows the one single sketch macro a band that faces the spine edge.

Unchecked here: flat timing with the top, which the top's own runs give.
