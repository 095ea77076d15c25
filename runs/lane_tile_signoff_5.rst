lane_tile_signoff_5
===================

The tile's whole sign-off run in ``make signoff`` on a fresh clone at commit ``bfcc7ec`` with build/ empty:
the tile was synthesized, laid out and streamed from the committed sources, and judged with ``--record``.
The tile's own bench (eleven runs) now tests it, and the layout is that of lane_tile_hold_2.

.. code-block:: text

   PASS  gatesim      22 of 22 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  coverage     3 of 3 items passed
   PASS  ir           2 of 2 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lane_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=================================  ===========================
Figure                             Value
=================================  ===========================
Setup, SS (func, bist)             +188.6 ps
Hold, FF                           +7.4 ps
Clock skew, port skew (SS)         7.9 ps, 3.9 ps
Mutants                            27 of 30, control 18 of 20
Coverage                           100% lines, 100% branches
Static drop                        0.53% VDD, 0.77% VSS (1%)
Power, workload at TT              52.4 mW (register files 44.1 mW)
Placed cells, cell area            9,928, 1,602.1 um2
Die area                           9,704.7 um2 (goal 9,705)
=================================  ===========================

The power rose from 51.0 mW because the workload is now the tile bench's own, which keeps every window
slot busy. The layout, slacks and drop equal those of lane_tile_hold_2, so the flow repeated exactly from a
clean build.

Not judged by this run: the tile inside the top (levels), and flat timing, which own_checks_2 covers.
