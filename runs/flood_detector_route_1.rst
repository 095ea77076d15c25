flood_detector_route_1
======================

First routes of the top, from the clock tree of flood_detector_cts_1 to GDS, with the pass-through bus on M7
over the west tiles and M8 and M9 left to the supply grid. Every route here ended with no overflow at global
route and no violation after detailed route (five to six iterations), and the GDS merged with the tile's.
Three settings came out of them.

Crosstalk buffering
-------------------

The repair at global route buffered every net over or into a tile against noise from its neighbours:

It found 2,964 such nets and inserted 3,138 buffers in 2,810 of them. No limit of this design asks for
that, and the bus wires over the tiles cannot take a buffer anyway. A global route hook of the layout
tool (in tools/hooks) turns that repair off, and the database keeps the setting for the later steps. The same route then inserted no buffers for slew or load.

Hold padding
------------

Nearly all hold buffers sit on the clocked ports, because the port budgets count from the mean clock
arrival and that reference gets no credit for the clock path it shares with the capturing register. With
a spine latency of about 360 ps at SS, that costs about 36 ps of hold at every input and output, on top
of the uncertainty and margin. The platform's list of barred cells also bars the HB delay cells, since
they share the pattern of the weak fractional cells, so the repair padded with chains of BUFx2. The
configuration now bars the weak cells by name and frees the HB cells for repair. The tree keeps to plain
buffers by its own list.

=====================================  ===============  ===============
Hold buffers (CTS, global route)       BUFx2 only       HB cells free
=====================================  ===============  ===============
Run on the same placement              3857 + 1751      2021 + 1283
Into ``u_stream_input`` (593 ports)    3093             1276
Into ``u_ptb_station1`` (544 ports)    1672             1336
=====================================  ===============  ===============

Repair on extracted wires
-------------------------

Hold at FF came out negative at a few pass-through inputs once the routed top was extracted:

.. code-block:: text

   u_ptb_station1.side_out[31]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  242.59  236.23   -6.36 (VIOLATED)

Part of the gap is the reference register. The flow picks it when the constraints are read after the tree,
and keeps it in the SDC that it writes for the later steps, while sign-off picks it afresh on the routed
top. On one route the two readings differed by 7.5 ps at FF (+10.0 ps by the flow's SDC, +2.5 ps
read afresh). A hook after detailed routing therefore extracts and repairs once more, with a hold margin
of 10 ps.

=======================================  ===========  ===========  ===========
FF hold, read afresh                     No repair    Margin 5     Margin 10
=======================================  ===========  ===========  ===========
Worst slack                              -6.4 ps      -1.0 ps      +2.5 ps
Hold buffers added after routing         0            39           481
=======================================  ===========  ===========  ===========

Result
------

The committed flow on the routed tile views, with the supply grid of flood_detector_signoff_1:

=====================================  ===================================
Figure                                 Value
=====================================  ===================================
Cells (taps and fill aside)            20,735, of which 4,114 hold buffers
Cell area                              2,932.1 um2
SLVT cells                             419 (2.0%)
Wire                                   313,600 um, 136,000 um of it on M7
Overflow at global route               0
Router violations                      0
Setup WNS at SS (extracted)            +111.7 ps, TNS 0
Hold WNS at SS / FF (extracted)        +34.9 ps / +10.6 ps
Core clock latency, SS                 363 to 376 ps (mean 370)
Core clock latency, FF                 220 to 236 ps (mean 228)
Tile clock pins, SS / FF               134 to 136 ps / 83 to 86 ps
Register clock latency, SS             84 to 85 ps
=====================================  ===================================

Flat timing over both levels (both routed netlists and their SPEF) agrees: setup +111.7 ps at SS, hold
+34.9 ps at SS and +9.4 ps at FF, in every mode. The tiles' registers are clocked 5 to 7 ps after the
spine's at SS and 1 to 4 ps before them at FF, so the tree fed the tiles early by their insertion delay
(231 ps at SS, 137 ps at FF in the tile's views).

The flat timing script was seen to fail on two bad inputs: with 30 ps of hold uncertainty added to the
constraints (hold -14.2 ps at FF) and with one net in fifty cut from the tile's SPEF (884 drivers without
parasitics).

Unchecked here: DRC and LVS decks.
