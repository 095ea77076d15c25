flood_detector_signoff_5
========================

The first whole sign-off run of the top, on the layout of flood_detector_signoff_4 and the bench as it
stood before the mutant cases were added. The tile's whole run (lane_tile_signoff_3) came first.

Result
------

.. code-block:: text

   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  coverage     3 of 3 items passed
   PASS  ir           2 of 2 items passed
   FAIL  drc          3 of 4 items passed
           fail rule/M9.W.5: 25 of 'Max. width of M9 : 2000nm' at (155.36, 114.16) in flood_detector, ...
   FAIL  levels       0 of 1 items passed
           fail lane_tile: build/signoff/lane_tile/report.json says FAIL
   SIGNOFF FAIL flood_detector (not signed off): 26 passed; failed: drc, levels, record; open: mutants

Twenty-six checks pass, gate-level simulation of every bench run on both netlists among them.

Cause
-----

- drc: the M9 straps were widened to 6 um to bring the static drop under the top's 2%
  (flood_detector_signoff_2 and _3), and the kit allows at most 2 um on M9. Only the deck sees it; the
  router's checker and the grid check passed. The fix is more M9 straps of at most 2 um at a closer pitch,
  after which IR must be read again. It is not made yet.
- levels: the tile's whole run fails its mutant bar (23 of 30 after the sharper bench, against 26) and
  has no row in runs/signoff.csv yet.
- record: no row in runs/signoff.csv, which a run with --record writes.
- mutants: 24 of 30 and 13 of 20 in this run; with the sharper bench the top's mutant check alone
  catches 27 of 30 and 14 of 20 (a mutant run of its own), so that row leaves the pending list.

Figures: setup +94.4 ps at SS, hold +11.8 ps at FF, power 219.7 mW, IR 1.75%, placed cells 21,103.
