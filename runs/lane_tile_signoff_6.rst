lane_tile_signoff_6
===================

The tile's whole sign-off run in ``make signoff`` on a fresh clone of release 1.1 (commit ``6f1875f``) with
build/ empty, ``SIGNOFF_JOBS=8``. The tile is release 1.0's: its sources and flow are unchanged, and it was
rebuilt from them and judged with ``--record``.

.. code-block:: text

   PASS  gatesim      22 of 22 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  coverage     3 of 3 items passed
   PASS  ir           2 of 2 items passed
   N/A   lock         (the clone had no locked limits beside it to compare)
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lane_tile: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

=================================  ===========================
Figure                             Value
=================================  ===========================
Setup, SS (func, bist)             +188.6 ps
Hold, FF                           +7.4 ps
Mutants                            27 of 30, control 18 of 20
Coverage                           100% lines, 100% branches
Static drop                        0.53% VDD, 0.77% VSS (1%)
Power, workload at TT              52.4 mW
Placed cells, cell area            9,928, 1,602.1 um2
Die area                           9,704.7 um2 (goal 9,705)
=================================  ===========================

Every figure equals lane_tile_signoff_5's, and the recorded row of runs/signoff.csv came out unchanged.
The clone stood outside the project's parent folder, so the lock was not compared in this run;
``signoff lock`` on the same commit in the working checkout gave LOCK PASS (0 of 2 locked files missing or
changed).

Not judged by this run: the tile inside the top (levels, in flood_detector_eco_signoff_1) and flat timing
(own_checks_3).
