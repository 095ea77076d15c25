flood_detector_eco_signoff_1
============================

The ECO'd top's whole sign-off run (``signoff/flood_detector_eco.toml``) in ``make signoff`` on a fresh clone
of release 1.1 (commit ``6f1875f``) with build/ empty, ``SIGNOFF_JOBS=8``, after lane_tile_signoff_6. The
layout is the ECO of flood_detector_eco_1 on the 1.0 top rebuilt in the same clone; the netlist is proved
against the synthesis of the patched RTL, and the bench is the patched one.

.. code-block:: text

   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  frozen       4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  slack        63 of 63 items passed
   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        10 of 10 items passed
   N/A   lock         (the clone had no locked limits beside it to compare)
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS flood_detector_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

=====================================  ==================================================
Figure                                 Value
=====================================  ==================================================
Setup, SS                              +71.0 ps (release 1.0: +71.1 ps)
Hold, FF                               +8.6 ps (release 1.0: +9.1 ps)
Frozen                                 pins, pin order, outline, placement: 0 changes
ECO figures                            22 cells added, 0 removed, 0 resized, 0 moved; 54 nets rerouted
Equivalence with the patched RTL       599 outputs, 4,129 registers, 668 macro inputs
Mutants                                28 of 30, control 14 of 20
Coverage                               100% lines (518), 100% branches (205)
Static drop                            1.68% VDD, 1.70% VSS (2%)
Power, workload at TT                  225.4 mW (release 1.0: 225.5 mW)
Cell area, die area                    2,877.1 um2, 67,520.4 um2
=====================================  ==================================================

Equivalence and the functional checks run on the ECO netlist with ``scan_en`` and ``test_mode`` at 0, as
``[[inserted]]`` holds them; the new scan hop is covered by the scan shift simulation (own_checks_3). The
worst setup path is the 48-bit statistics counter, as in release 1.0. The sign-off command's mutant draw
does not fall on the changed lines; the changed logic's own mutants are in own_checks_3.

Fill under except
-----------------

The change asked for the removed fill under ``[frozen] except``. Before this run, on the same layout in the
working build, the configuration was tried with the 35 names there (``--only frozen``, its own output
folder):

.. code-block:: text

   FAIL  frozen       4 of 5 items passed
           pass placement: 0 changes
           fail listed: 35 frozen.except names that match no change: FILLER_105_2785, FILLER_108_2764, ...
   figures: cells_added=22 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=54

The placement freeze does not count fill, so removed fill is no change to it, and an exception that matches
no change fails. The configuration therefore lists none; eco/removed_fill.txt names the fill and ``make
check-eco-fill`` holds it to the ECO's report and fails on any removed cell that is not fill.
