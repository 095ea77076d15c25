flood_detector_hold_2
=====================

The hold cells of both levels on the layout of release 2.0, read by cause and cut where a change at the cause
removes them. ``make hold-cells`` (scripts/hold_causes.py) counts the ``hold*`` instances of each final DEF
by the path that each pads: an input port path, a scan hop (QN to SI) or any other register path. The port
model of the sign-off constraints was not changed.

=====================================================  ================================  ==============================
Layout                                                 Top (port / scan / other = all)   Tile (port / scan / other = all)
=====================================================  ================================  ==============================
Release 1.1 (flood_detector_eco_signoff_1)             2,626 / 636 / 276 = 3,538         473 / 116 / 43 = 632
First 2.0 layout, commit 8527176                       3,271 / 1,013 / 386 = 4,670       487 / 146 / 8 = 641
Top's hold repaired after routing only, margin 10 ps   2,427 / 971 / 261 = 3,659         unchanged
Chains ordered by clock leaf, commit 10fd4e8           2,357 / 195 / 463 = 3,015         486 / 17 / 6 = 509
Top's margin 5 ps, on the same tile views              2,043 / 68 / 193 = 2,304          509
Tile's hold repaired after routing, margin 5 ps        2,732 / 58 / 210 = 3,000          298 / 22 / 1 = 321
Tile's M6 supply straps widened, commit b84c4ff        2,397 / 75 / 165 = 2,637          303 / 21 / 5 = 329
=====================================================  ================================  ==============================

The last row is the layout that flood_detector_signoff_8 signs off; the row before it was signed off but
for its drop at the tiles (flood_detector_signoff_8 tells why the straps changed). Over the whole block
(four tiles and the top) the count fell from 7,234 on the first 2.0 layout to 3,953, against 6,066 in
release 1.1.

Scan hops
---------

On the layout of the third row, 2,922 of the top's 4,117 shift hops ran between two flops of one clock leaf
and took 5 hold cells between them, while the 1,195 hops between leaves took 1,010. A hop between leaves needs padding
for the skew of the two leaves and for the derates of their separate clock paths; a hop inside one leaf needs
almost none, because the flop's own clock-to-output covers the hold time. The chains were stitched by
placement after global placement, before the tree existed, so they crossed leaves wherever a band of rows
did. flow/common/scan_reorder.tcl now runs once the tree is built: each chain keeps its flops and its ends
and takes the rest leaf by leaf, in the order the stitch first reached the leaves. Hops between leaves fell
from 1,195 to 294 at the top and from 625 to 120 in the tile.

Repair on estimated wires
-------------------------

Both levels repaired hold after the tree and again at global route on estimated wires. Extracted, the top's
stream inputs then kept a median of 34.3 ps of hold at FF (512 paths, minimum 22.5 ps) against a margin of
12 ps, and the pass-through inputs 24.3 ps; the tile's window inputs kept 17.0 ps against 8 ps. Both levels
now repair only setup before routing and repair hold once, on extracted wires after detailed routing (the
top's hook did so already as a last round). Detailed routing then reroutes round the added cells and ends
clean at both levels. The setup repair after the tree still places a few hold cells with a margin of 0
(107 at the top and none in the tile on the last layout, by its log's RSZ-0032 line); we did not find why
and left them.

Margin
------

On the layout of the fourth row, with the top's margin at 10 ps, the worst flat hold read +8.0 ps at FF and
a sign-off run of the top +9.5 ps (its slack check; the run was stopped before its last checks).
The margin is now 5 ps at both levels, which leaves +5.2 ps of flat hold at FF. Each picosecond of margin
costs cells on some 1,100 input port paths of the top.

What remains
------------

The input port paths keep most of the cells: the constraints give every input a minimum delay of 0 from a
reference register near the mean clock arrival, and the reference's clock path and the capturing flop's are
derated apart with no common-path credit, about 20 ps at FF on a 200 ps tree (flood_detector_hold_1). How
many cells that takes on the stream inputs depends on where the tree puts their leaves against the mean: on
three sets of tile views the same top scripts gave 2,043, 2,732 and 2,397 port cells. We did not try to
steer the tree.

The window stations' inputs from the window cutter carried most of the other cells (130 of 210 on the
layout of the sixth row), on a register-to-register wire down the spine.
