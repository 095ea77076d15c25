lane_tile_place_2
=================

Placement of the tile on the revised RTL (2,082 flops), with no change to the flow. This is the
database behind the first abstract and timing views.

================================  ==========================
Figure                            Value
================================  ==========================
Die                               79.110 x 105.840 um
Core                              76.950 x 103.680 um
Cells (taps aside)                8164, of which 566 buffers
SLVT cells                        43 (0.5%)
Area of cells and macros          4537.0 um2
Utilization with macros           56.9%
Global placement overflow         0.0995
Scan chains                       521, 521, 521 and 519 flops
================================  ==========================

Timing at SS in the func mode, with an ideal clock and placement parasitics:

==================================  ==========
Group                               Slack (ps)
==================================  ==========
Worst setup                         +122.3
Setup TNS                           0
Paths into macros                   +298.8
Paths out of macros                 +592.5
Input port paths                    +374.0
Output port paths                   +270.1
Worst hold (before the tree)        -12.1
==================================  ==========

.. code-block:: text

   Startpoint: rows[1].u_row.merge_source[5]$_DFF_P_
   Endpoint: rows[1].u_row.result[1]$_DFF_P_
   Fanout    Cap   Slew  Delay   Time   Description
        3    2.5   36.0   69.5   69.5 v rows[1].u_row.merge_source[5]$_DFF_P_/QN (SDFHx2_ASAP7_75t_L)
       14    8.8   49.6   59.9  291.3 v _09785_/Y (OA222x2_ASAP7_75t_L)
        1    0.6   11.6   23.4  713.7 ^ _09917_/Y (OA21x2_ASAP7_75t_L)
                             836.0   data required time
                             122.3   slack (MET)

The worst path is still the sketch row's read-modify-write loop, 65 ps shorter than in lane_tile_place_1
after the RTL change. The layout setting (test pins free) gives the same worst paths.

Unchecked: clock tree, routing and extraction. The slack here has no clock skew in it.
