lane_tile_place_3
=================

Placement of the tile with five sketch rows (``SKETCH_ROWS`` = 5, 2,344 flops, 14 macros), with no
change to the flow scripts but the floorplan's margin check.

The fifth row's pair takes a third column in the north band, west of the other two. At 54% utilization
the core is 89.532 um wide, which leaves 5.8 um of rows between the spine edge and that pair. The
floorplan script had refused anything under 10 um there. It now asks for 4 um, since the third column
covers only the north band and the middle and south bands keep a 34 um strip on the spine side.

================================  ==========================  ==========================
Figure                            lane_tile_place_2 (4 rows)  This run (5 rows)
================================  ==========================  ==========================
Die                               79.110 x 105.840 um         91.692 x 105.840 um
Cells (taps aside)                8164                        9209
SLVT cells                        43 (0.5%)                   26 (0.3%)
Area of cells and macros          4537.0 um2                  5267.3 um2
Utilization with macros           56.9%                       56.7%
Global placement overflow         0.0995                      0.0995
Scan chains                       521, 521, 521, 519          586 each
Worst setup, SS func (ps)         +122.3                      +118.0
Paths into macros (ps)            +298.8                      +310.0
Paths out of macros (ps)          +592.5                      +590.7
Input port paths (ps)             +374.0                      +365.0
Output port paths (ps)            +270.1                      +269.7
Worst hold before the tree (ps)   -12.1                       -11.1
================================  ==========================  ==========================

.. code-block:: text

   Startpoint: rows[4].u_row.macros[0].u_ram.read_data[12]$_DFF_P_
   Endpoint: rows[4].u_row.result[3]$_DFF_P_
   Fanout    Cap   Slew  Delay   Time   Description
        4    3.4   54.1   73.6   73.6 ^ rows[4].u_row.macros[0].u_ram.read_data[12]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
       14    8.7   63.1   64.3  317.3 ^ _10681_/Y (OA222x2_ASAP7_75t_L)
        1    0.6   12.3   10.5  717.9 ^ _10828_/Y (INVx1_ASAP7_75t_L)
                             835.9   data required time
                             118.0   slack (MET)

The worst path is again the sketch row's update, here from the read data register of the fifth row
through the counter select, decay and saturating add into the result register. The abstract and timing
views in ``build/lane_tile`` are written from this database.

Unchecked: clock tree, routing and extraction, as in lane_tile_place_2.
