release_1
=========

Release 1.0, built from commit ``bfcc7ec`` on a fresh clone with build/ empty. ``make signoff`` built both
levels to GDS and judged them with ``--record`` (lane_tile_signoff_5, flood_detector_signoff_6, where the
top's step was run again by hand on the same build), followed by flat timing and the own checks
(own_checks_2). ``make release`` then ran the release bars on the same layouts, each level in a folder of
its own (``build/signoff/lane_tile_release``, ``build/signoff/flood_detector_release``). The tile's release
run went alongside the top's whole run, and the top's release run after it.

Verdicts
--------

.. code-block:: text

   lane_tile        make signoff   SIGNOFF PASS lane_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   lane_tile        --release      SIGNOFF PASS lane_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   flood_detector   make signoff   SIGNOFF PASS flood_detector: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   flood_detector   --release      SIGNOFF PASS flood_detector: 30 passed; not applicable: frozen, antenna, rebuilt, faults

In the release runs the record check held every figure to runs/signoff.csv (17 items at the tile, 20 at
the top), and the top's levels check found the tile's run PASS on the same GDS and RTL.

Figures
-------

==============  ======  ==========  ===  =======  ===  ======  =========  =========
Level           Stage   WNS         TNS  Hold     DRC  Cells   Cell area  Die area
==============  ======  ==========  ===  =======  ===  ======  =========  =========
lane_tile       GDS     +188.6 ps   0    +7.4 ps  0    9,928   1,602.1    9,704.7
flood_detector  GDS     +71.1 ps    0    +9.1 ps  0    20,116  2,875.0    67,520.4
flat, 4 tiles   timing  +66.3 ps    0    +7.4 ps  -    59,828  -          -
==============  ======  ==========  ===  =======  ===  ======  =========  =========

Areas are in um2, WNS at SS and hold at FF in every mode. Own checks (own_checks_2): flat timing in func,
bist and shift at SS and FF, scan shift of all 24 chains, four-state reset, SLVT 2.0%, macro-pin slack
249.0 ps, IR split 2.20% and 2.47%, clock lead and tile insertion, bump sites, neighbour pin orders and the
statistics carry, all PASS; ``make checks-selftest`` showed each failing on its bad input.

Not run or not judged
---------------------

- The DRC deck ran on a fifth of each die's windows (36 of 110 at the tile, 138 of 690 at the top), as the
  sign-off command samples at these sizes.
- LVS traces metal and vias to the cells' pins; ASAP7 has no device extraction deck.
- Figures at the register files' pins, power and IR drop rest on their typical-only view and are estimates.
- The scan shift and four-state simulations run without cell delays.
