spares_1
========

The spare groups of release 2.1 at both levels, placed by flow/common/spares.tcl after global placement
and scan stitching, on the outline and scripts of release 2.0. Each build ran the whole flow of both levels
(tile, then the top on the tile's new views) and was read with scripts/check_spares.py on its final DEFs.

Count and reach
---------------

The cover takes the runs of free row that bring the most placed cells within the reach less the margin.
A first build at a margin of 2 um gave the tile 18 groups, 2.02% of its cell area after routing, over the
2% that we had expected. The greedy cover does not fall steadily with the margin:

=============  ==============  ==================  =====================  ====================
Margin         Tile groups     Tile spare share    Tile worst reach       Top groups (reach)
=============  ==============  ==================  =====================  ====================
2 um           18              2.02%               18.06 um               25 (17.98 um)
1.5 um         15              1.69%               19.60 um               25 (18.49 um)
1 um           16              not built           not built              not built
=============  ==============  ==================  =====================  ====================

We took 1.5 um. The tile's farthest cell after routing (``_14974_`` in the logic strip) stood within
18.5 um of group 9 after global placement, and legalization moved it by about a micron. The check on the
final DEF in ``make signoff`` holds the reach at 20 um, so a later change that moves it further fails
there.

At the top four groups stand in the west channel; in the top's final database the region ``ptb_stations``
holds their 52 cells among its 4,123, read with a short query of the database (not committed).

Faults found on the way
-----------------------

The first builds left the spare flops' clock pins open: the script tied the signal pins only, and the
flop's CLK is a clock pin in the LEF. A whole sign-off run of the tile on that layout failed structure
(36 undriven pins, ``spare_0_flop0.CLK`` and the rest) and constrained (36 register clock pins with no
clock). With CLK on the tie net both pass: a clock pin held at a constant is not counted as unclocked.
The tile's clock report then counted the spare flops as register leaves with no arrival (a lead of -inf
at FF); it now leaves them out and fails on any other register that no clock reaches.

The timing repair warns that each tie cell drives too many pins (29 inputs, one tie a group); the tie
cells and their nets are dont_touch, so it leaves them. ``TIELOx1`` has no fanout or capacitance limit in
the Liberty, and the electrical check of sign-off passed with one tie a group at both levels.

Rebuilding
----------

A clean clone of commit ``9e02d4d``, built by CI's own command, gave the tile's final DEF and abstract
byte for byte equal to the working checkout's. A clean clone of release 2.0 (``e21adfe``) gave the same
107 hold cells in the top's setup repair as the recorded run (flood_detector_hold_3).
