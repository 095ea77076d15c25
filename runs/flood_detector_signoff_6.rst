flood_detector_signoff_6
========================

The top's whole sign-off run on the fresh clone of lane_tile_signoff_5 (commit ``bfcc7ec``, build/ empty),
with ``--record``. The top was synthesized, laid out and streamed in that clone's ``make signoff``, on the
tile's views from the same build.

In that ``make signoff`` the top's run stopped at once with "holds files that signoff did not write": an
earlier, stopped attempt in a clone at the same path had left a run going, which wrote into the same output
folder. The folder was emptied and the top's command of the recipe was run again by hand, followed by the
recipe's last step (``make flat-timing checks``, run own_checks_2). The layouts are those that the clone's
``make signoff`` built.

.. code-block:: text

   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        6 of 6 items passed
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS flood_detector: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=================================  ======================================
Figure                             Value
=================================  ======================================
Setup, SS (func, bist)             +71.1 ps
Hold, FF                           +9.1 ps
Clock skew, port skew              20.4 ps, 10.7 ps
Mutants                            27 of 30, control 14 of 20
Coverage                           100% lines, 100% branches
Bench                              1.000 verdicts a cycle, latency 11, pass-through 2, BIST 2,093 cycles, 0 windows unexamined
Static drop                        1.68% VDD, 1.70% VSS (2%)
Power, workload at TT              225.5 mW, each tile counted with its own run
Placed cells                       20,116 (all levels 59,828 with four tiles)
Die area                           67,520.4 um2 (goal 67,521)
DRC                                0 markers on 138 of 690 windows
=================================  ======================================

Against flood_detector_signoff_5: setup fell from +94.4 to +71.1 ps (the top was rebuilt on the tile's new
views and grid, and its worst path is still the 48-bit statistics counter), the drop rose from 1.63% and
1.65% (flood_detector_grid_1) to 1.68% and 1.70% because each tile now counts with the 52.4 mW of its own
bench's workload, and the closing burst of the workload at threshold 1 raised the top's power from 219.7 mW.

The deck judged a fifth of the die's windows, as the sign-off command does for a die of this size.
