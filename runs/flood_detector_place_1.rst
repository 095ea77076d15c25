flood_detector_place_1
======================

First floorplan and placement of the top, on an estimated tile abstract of 112.05 x 99.90 um with every
port registered and every pin on the spine edge, ahead of the tile's own views. The outline came out at
280.80 x 216.00 um with a 52.4 um spine and 11.89 um channels.

The first placement missed by 159 ps, every failing path ending on a pass-through output:

.. code-block:: text

   Endpoint: ptb_out_data[14] (output port clocked by clk)
     2   28.7  366.7  189.2  189.2 ^ u_ptb_station2.data_out[14]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     1    1.0   76.4  100.8  290.1 v _12844_/Y (INVx1_ASAP7_75t_L)
     1   57.1   40.8   64.4  354.5 v rebuffer2737/Y (BUFx8_ASAP7_75t_L)
               676.4  223.7  578.2 v ptb_out_data[14] (out)
                             -159.2   slack (VIOLATED)

The station flops sat in their region in the west channel, but the inverter behind each QN and the port
buffers did not belong to it, and the placer kept them out of the channel. Each bit therefore ran from the
channel into the spine and back over the tile, about 110 um each way. The resizer then cut the port wires
over the tiles into segments with three buffers each, which it could only place in the spine.

Three changes followed. The floorplan puts the inverters next to every station flop into the region. The
port buffers are made ahead of global placement, so that those of the bus join the region too. The bus
wires between the pins and their buffers, which cross a tile on M7 where no cell can stand, are never
buffered.

=======================  ==========  =========
Figure                   Before      After
=======================  ==========  =========
Worst setup (SS)         -159.2 ps   +79.6 ps
Setup TNS                -6104 ps    0
Buffers added by repair  1053        56
Worst path               bus output  statistics counter
=======================  ==========  =========

The estimate prices every wire at the mean of the layers, while the bus crosses the tiles on M7 at about
a third of that resistance, so its paths read slow here. Unchecked: clock tree, routing, extraction.
