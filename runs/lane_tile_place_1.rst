lane_tile_place_1
=================

First floorplan and placement of the tile (RTL with 2,066 flops). Two faults stopped it.

Detailed placement failed on tap cells under a placement blockage:

.. code-block:: text

   [WARNING DPL-9532] 9 of them are fixed and lie under a placement blockage, first
   TAP_TAPCELL_ROW_129_2249. Make the blockage -soft, or leave these cells out of it.
   [ERROR DPL-0033] detailed placement checks failed during check placement.

The blockage covered the strip between the backs of the two macro columns over the full core height,
including the gaps between macro bands, where the tap step had already placed end caps. The strip is
now 1.944 um wide, narrower than the two 1 um row halos, so no row is left in it and no blockage is
needed.

The resizer then found every flop clock pin floating:

.. code-block:: text

   [WARNING RSZ-0095] found 2066 floating pins.
    epoch[0]$_DFF_P_/CLK

The scan swap rebuilds each flop as an SDFH and carried over only pins of signal type, so CLK (a clock
pin) was dropped. It now carries over every pin that is not a supply.

=======================  =========  =========
Figure                   Before     After
=======================  =========  =========
Detailed placement       DPL-0033   legal
Floating clock pins      2066       0
Setup WNS, SS func (ps)  n/a        +57.2
Worst hold (ps)          n/a        -12.7
=======================  =========  =========

The worst setup path after the fixes was the sketch row's read-modify-write loop, from
``rows[0].u_row.merge_source[6]`` to ``rows[0].u_row.result[3]``, 778.7 ps of arrival through the
forward mux, the decay shift and the saturating add.

Unchecked: timing is with an ideal clock and placement parasitics; hold is repaired after the tree.
