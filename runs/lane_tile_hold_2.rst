lane_tile_hold_2
================

The tile held 1,383 hold buffers in 10,679 cells, 822 of them on scan hops. We read its hold paths before
repair and ran four trials of the tile flow from the same netlist, to find where the hold need comes from.

What was read
-------------

On the clock-tree database before repair, at FF with placement parasitics, a scan hop (QN to the next SI)
inside one clock leaf keeps about 12 ps: clock to QN is 28.5 ps against 6.2 ps of hold time and 10 ps of
uncertainty, and the common clock path cancels the derates. Only 4 SI endpoints were negative, all fed from a
scan_in port, but 764 were under 15 ps, 67 under 8 ps and 26 under 5 ps. A repair margin of 15 ps therefore
buffers almost every lightly loaded hop. That margin was set in lane_tile_hold_1 for flat timing, on the
assumption that hold inside a block reads worse there. Flat timing of the top with the four tile netlists,
in shift at FF, read all 2,344 SI endpoints and every internal D endpoint of ``u_tile_nw`` within 0.01 ps of
the tile alone, and the port-fed D endpoints better (15.5 ps against 10.7 ps). The assumption does not hold
for this tile.

The chains are stitched by location before the tree exists, so 755 of the 2,340 hops cross between clock
leaves, and those keep less:

=================  ======  ==========  ============
Hop                Hops    Mean slack  Under 15 ps
=================  ======  ==========  ============
same leaf          1,585   19.7 ps     322
neighbouring leaf  602     16.0 ps     312
distant leaf       153     11.0 ps     126
=================  ======  ==========  ============

No register sits behind a clock gate (the 28 gates feed only the register files), and 2,277 of the hops are
under 5 um, so neither gating nor hop length is a cause. About 460 to 500 buffers sit on input ports, whose
minimum delay of 0 counts from the register nearest the mean clock arrival; that follows from the port budget
and was left alone.

Trials
------

=====================  ======  ============  ======  ======  ======  ===================  ========
Variant                Margin  Chain order   Hold    on SI   Cells   Hold FF/TT/SS (ps)   Setup SS
=====================  ======  ============  ======  ======  ======  ===================  ========
as built               15      location      1,383   822     10,679  10.3 / 16.2 / 30.6   183.0
margin 8 (adopted)     8       location      632     116     9,928   7.4 / 13.2 / 23.7    188.6
margin 5               5       location      622     109     9,918   7.0 / 13.2 / 23.6    181.9
leaf order, margin 15  15      by leaf       1,116   559     10,409  not signed off       not run
leaf order, margin 5   5       by leaf       541     19      9,834   8.3 / 14.7 / 27.5    123.7
=====================  ======  ============  ======  ======  ======  ===================  ========

Slacks are the sign-off command's slack check on each trial's routed layout. Regrouping each chain by clock
leaf saves 267 buffers at 15 ps but only 81 at 5 ps, and its trial lost 65 ps of setup on a register path
(``merge_source`` to ``result[6]``) that the repair sized differently; it was not taken.

Fix
---

The tile's repair margin goes back to 8 ps (``HOLD_SLACK_MARGIN``), which the port paths need, since sign-off
picks its own reference register for the port budgets. The rebuilt tile has 632 hold buffers and 30,078
components with fill, and sign-off reads setup +188.7 ps at SS and hold +7.4 ps at FF (slack, clocks,
electrical and parasitics pass, ``build/signoff/tile_margin8``). The top's hold cells are counted in
flood_detector_signoff_6.

Unchecked in this record: the whole sign-off run of the rebuilt tile, which lane_tile_signoff_4 makes.
