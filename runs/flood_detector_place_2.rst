flood_detector_place_2
======================

Placement of the top on the views of the placed tile (lane_tile_place_2), with no change to the flow.

================================  ====================================
Figure                            Value
================================  ====================================
Tile                              79.11 x 105.84 um
Die                               296.30 x 227.88 um (1.30 wide to tall)
Spine column                      133.76 um
Channels                          11.90 um (west and east)
Cells (taps aside)                17,120, of which 3,634 buffers
Flops                             4,120 (4,116 scan, 4 reset)
SLVT cells                        364 (2.1%)
Cell area                         2,660.6 um2
Spine utilization                 8.4% of the core outside the tiles
Global placement overflow         0.0964
Spine scan chains                 16 to 22: 578 flops each; 23: 70
================================  ====================================

Timing at SS in the func mode, with ideal clocks and placement parasitics:

==================================  ==========
Group                               Slack (ps)
==================================  ==========
Worst setup                         +47.4
Setup TNS                           0
Stream inputs                       +329.5
Pass-through inputs                 +286.1
Pass-through outputs                +137.6
Verdict outputs                     +275.8
Paths from tile pins                +357.0
Paths into tile pins                +328.0
Worst hold (before the tree)        +9.4
==================================  ==========

.. code-block:: text

   Startpoint: u_csr_block.g_counter[2].u_counter.count[0]$_DFFE_PP_
   Endpoint: u_csr_block.g_counter[2].u_counter.count[46]$_DFFE_PP_
     6    3.7   51.4   74.3   74.3 v u_csr_block.g_counter[2].u_counter.count[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
     2    1.5   15.7   24.7  415.5 v _15758_/Y (OR2x2_ASAP7_75t_SL)
     3    2.8   19.4   27.4  722.3 v _15821_/Y (OR2x2_ASAP7_75t_SL)
     1    0.6   16.7   26.6  787.9 ^ _15827_/Y (AO32x1_ASAP7_75t_L)
                             835.3   data required time
                              47.4   slack (MET)

The worst paths are the carries of the 48-bit statistics counters (``stat_counter``), a chain of 28 gates
from bit 0 to bits 45 to 47. The next are the window starts of ``u_pkt_parser``, where the VLAN decode of
the EtherType selects the UDP length for four 16-bit comparisons (+116.9 ps).

The tile is narrower than the plan's 112 x 100 um, so the spine widens to 133.76 um to keep the outline
1.3 times as wide as tall, and stands mostly empty. A global route of this placement, outside the flow,
ended with no overflow, with the bus on M7 over the west tiles.

Unchecked: clock tree, detailed routing and extraction. The tile views come from a placed tile without its
clock tree.
