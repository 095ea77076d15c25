lane_tile_signoff_4
===================

A whole sign-off run of the tile rebuilt with the 8 ps hold margin (lane_tile_hold_2), with the top's bench
at the tile instance as before. It was started with ``--record``; its row of runs/signoff.csv was not kept,
since the bench was about to change.

.. code-block:: text

   PASS  gatesim, drc, lvs, coverage, equiv, rtl, crossings, power, ir, slack, clocks ... (29 checks)
   OPEN  mutants      23 of 30 caught (at least 26); control 18 of 20 (at least 14)
   FAIL  record       nothing fails under the pending row lane_tile:record: remove the row

Every layout, deck, logic and timing check passes on the rebuilt tile: setup +188.6 ps at SS, hold +7.4 ps
at FF, static drop 0.53% VDD and 0.77% VSS against 1%, 50.96 mW on the workload at TT. The record item fails
only because a run with ``--record`` leaves nothing failing under its pending row. The mutant score is the
one left to close, which the tile's own bench takes up.
