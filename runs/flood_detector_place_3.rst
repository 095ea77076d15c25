flood_detector_place_3
======================

Synthesis and placement of the top on the RTL with five sketch rows, against the views of the placed tile of
lane_tile_place_3. The constraints now give the scan ports 40% of the core period outside in the func and bist
modes, where they had none: the sign-off command's early run refused a port delay of 0 ns there.

================================  ====================================
Figure                            Value
================================  ====================================
Tile                              91.69 x 105.84 um
Die                               296.30 x 227.88 um (1.30 wide to tall)
Spine column                      108.59 um
Channels                          11.90 um (west and east)
Spine cells after synthesis       13,311, of which 4,128 registers
Cells after placement             16,243 (taps aside), 2,935 buffers
SLVT cells                        374 (2.3%)
Cell area                         2,572.0 um2
Spine utilization                 9.7% of the core outside the tiles
Global placement overflow         0.0958
Spine scan chains                 16 to 21: 580 flops, 22: 574, 23: 70
================================  ====================================

Timing at SS in the func mode, with ideal clocks and placement parasitics:

==================================  ==========
Group                               Slack (ps)
==================================  ==========
Worst setup                         +56.9
Setup TNS                           0
Stream inputs                       +332.7
Pass-through inputs                 +276.7
Verdict outputs                     +251.1
Scan outputs (from the tiles)       +90.1
Paths into tile pins                +414.6
Worst hold (before the tree)        +9.4
==================================  ==========

.. code-block:: text

   Endpoint: u_csr_block.g_counter[6].u_counter.count[47]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
   Required 835.32   Actual 778.45   Slack 56.86 (MET)

The worst paths are again the carries of the 48-bit statistics counters. The synthesis estimate had put
``u_pkt_parser.window_start`` into ``u_window_cutter.cut_examined`` within 6 ps of the period as well.

The early run of the sign-off command passes on this placement in all three modes (sdc, constrained,
exceptions and taps), with a port entry for the scan ports in func and bist that the configuration still
needs:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed
   PASS  constrained  26 of 26 items passed
   PASS  sdc          30 of 30 items passed

Unchecked: clock tree, routing and extraction; the tile views come from a tile without its clock tree.
