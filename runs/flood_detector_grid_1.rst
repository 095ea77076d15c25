flood_detector_grid_1
=====================

The top's M9 straps were 6 um wide at a 21.6 um pitch, and the deck allows 2 um (M9.W.5, 25 markers in
flood_detector_signoff_5). We rebuilt the top grid within the width rules and read the drop again.

Change
------

- M9 straps of 2 um at a 7.2 um pitch, 1.6 um apart, in place of 6 um at 21.6 um. Each rail keeps the same
  share of M9 (2/7.2 = 6/21.6 = 27.8%). M8 stays at 2 um every 6 um, and the M8 to M9 vias keep their cut
  pitch of 0.114 um. The west tiles' M7 tracks for the pass-through bus are unchanged.
- The bump pads (16 um) were placed anew on the narrower straps. Pads alternate between the rails at a
  21.6 um pitch in rows 40 um apart, each row starting with the other rail, so both rails get 39 pads. Each
  pad feeds the two straps of its rail that lie under it at three points along the pad (234 points a rail,
  against 126 before). The old array put a VDD and a VSS pad 10.8 um apart, which 16 um pads cannot be.
  The points are generated from the routed DEF by ``scripts/bump_sites.py``, and ``make check-bump-sites``
  holds the configuration to each new layout (it fails on a point moved off its strap).

Result
------

Layout checks on the rebuilt top (``build/signoff/top_pdn``) and the deck on its own run
(``build/signoff/top_pdn_drc``):

.. code-block:: text

   PASS  grid         7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   FAIL  drc          3 of 4 items passed
           fail pending/*: nothing fails under the pending row flood_detector:drc: remove the row
           note: the deck ran on 138 of the die's 690 windows; --seed draws others

=============================  ======================  ======================
Figure                         6 um M9 (signoff_5)     2 um M9 (this run)
=============================  ======================  ======================
M9.W.5 markers                 25                      0
Static drop, VDD               1.630% (11.4 mV)        1.631% (11.4 mV)
Static drop, VSS               1.729% (12.1 mV)        1.649% (11.5 mV)
Worst place                    u_tile_nw, u_tile_sw    u_tile_nw, u_tile_ne
Tile plus top, worst rail      2.50%                   2.42%
Power (workload, TT)           219.7 mW                219.7 mW
=============================  ======================  ======================

The tile's share is 0.77% (lane_tile_power_1), so the split stays within 3%. The drop is still set by the
tiles' M6 pins under the M7 straps, not by M9, which is why the narrower straps moved it so little.

The deck runs on a sample of windows. The run judged 138 of 690, so a marker elsewhere would not be seen
until another seed or a release run draws its window.
