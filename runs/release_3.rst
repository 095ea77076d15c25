release_3
=========

Release 2.0, built from commit ``e21adfe`` on a fresh clone with build/ empty, in a folder beside the
project's so that the lock was compared. ``make signoff`` built both levels from rtl/ (the tile, its views,
the top on the tile's views, the hand-off, pictures, floorplan study and hold-cell counts), judged the tile
and the top with ``--record`` (lane_tile_signoff_8, flood_detector_signoff_9), then ran flat timing and the
own checks (own_checks_5); it took 39.8 minutes on 15 cores. ``make release`` then ran the release bars on
the same layouts, each level in a folder of its own, in 36.0 minutes.

Verdicts
--------

.. code-block:: text

   lane_tile        make signoff   SIGNOFF PASS lane_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   lane_tile        --release      SIGNOFF PASS lane_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   flood_detector   make signoff   SIGNOFF PASS flood_detector: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   flood_detector   --release      SIGNOFF PASS flood_detector: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lock check passed in every run (9 locked files equal, no pending row off the locked list). In the
release runs the record check held every figure to runs/signoff.csv (17 items at the tile, 20 at the top),
the top's levels check found the tile's run PASS, and its goals held (die area at most 56,000 um2). Every figure
of both reports equals flood_detector_signoff_8's, and the own checks printed the lines of own_checks_4.
After these runs ``git status`` in the clone was clean: the pictures, the generated tables and
runs/signoff.csv came out as committed.

Before and after
----------------

==================================  ============================  ============================
Figure                              Release 1.0                   Release 2.0
==================================  ============================  ============================
Die                                 296.298 x 227.880 um          257.634 x 198.180 um
Die area                            67,520.4 um2                  51,057.9 um2 (-24.4%)
Tile                                91.692 x 105.840 um           106.650 x 90.990 um
Spine column                        108.59 um                     40.01 um
Cells over the core outside tiles   10.9% (2,875.0 um2)           27.0% (2,781.0 um2)
Placed cells, whole design          59,828                        57,586
Hold cells, top / tile / block      3,538 / 632 / 6,066           2,637 / 329 / 3,953
Wire length, top + 4 tiles          313,253 + 4 x 73,289 um       249,819 + 4 x 77,068 um
Worst setup at SS, top / tile       +71.1 / +188.6 ps             +76.0 / +167.6 ps
Worst hold at FF, top / tile        +9.1 / +7.4 ps                +4.4 / +9.4 ps
Flat timing, setup / hold           +66.3 / +7.4 ps               +70.4 / +5.1 ps
Static drop, top VDD / VSS          1.68% / 1.70%                 1.80% / 1.72%
Static drop, tile VDD / VSS         0.53% / 0.77%                 0.62% / 0.73%
Power, workload at TT               225.5 mW                      223.8 mW
==================================  ============================  ============================

Release 1.0's figures are those of its release runs (release_1, flood_detector_signoff_6, lane_tile_signoff_5,
own_checks_2). Its top's hold cells were counted in flood_detector_hold_1, and its tile's, which release 1.1
kept, in flood_detector_hold_2. The share of cells outside the tiles is the top's cell area over its core
less the four tiles.

What changed from release 1.1
-----------------------------

- Sources: release 1.1's patches are folded into rtl/, tb/ and model/, and make builds the function from rtl/
  alone. The bench and models equal their locked copies, and the open list is tb/pending, which is empty.
- Tile: 329 rows of core, two macro bands with a 21.6 um logic strip, sketch row 4 split into two single
  macros facing the spine edge (lane_tile_place_4), and M6 supply straps of 0.576 um
  (flood_detector_signoff_8).
- Top: 40.01 um spine, stream pins on M5 and M7 over it, 30 bump pads a rail (flood_detector_place_4).
- Hold: chains ordered by clock leaf after the tree, and hold repaired once on extracted wires with a 5 ps
  margin at both levels (flood_detector_hold_2).
- make: no 1.0 base, ECO stage or ECO checks; the 14 mutants of the detect-only logic run on rtl/.

Unchecked: as in own_checks_4, cell delays in the scan shift and four-state simulations; the DRC deck ran on a
sample of each die's windows.
