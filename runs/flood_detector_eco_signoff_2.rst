flood_detector_eco_signoff_2
============================

The changed top's whole sign-off run (``signoff/flood_detector_eco.toml``, ``-j 4 --record``) on the working
checkout at ``d124b0b``'s sources, after lane_tile_signoff_11 passed in ``make signoff``. The layout is the
change of flood_detector_eco_2 on the 2.1 top rebuilt from rtl/; the netlist is proved against the synthesis
of the patched copy, and the bench, coverage and mutants are those of the patched copy (bench_exempt_1).

A first run in ``make signoff`` judged a stale copy of the patched sources: make had applied the RTL patch
but not yet the bench patch, so the bench expected ``VERSION`` 0x0000_0101 and bench, coverage, power and ir
failed on it. make now applies the patches and synthesizes the patched copy in every build, and this run
followed.

.. code-block:: text

   PASS  lock         1 of 1 items passed
   PASS  design       14 of 14 items passed
   PASS  frozen       12 of 12 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  slack        63 of 63 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        11 of 11 items passed
   SIGNOFF PASS flood_detector_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

=====================================  ==================================================
Figure                                 Value
=====================================  ==================================================
Setup, SS                              +43.3 ps (2.1: +43.3 ps)
Hold, FF                               +4.3 ps (2.1: +4.3 ps)
Frozen                                 ports, clock tree, base layers, pins, pin order,
                                       outline, V6, M7, V7, M8, V8, M9: 0 changes
Change figures                         0 cells added, removed, moved or resized;
                                       15 nets rerouted (at most 17)
Equivalence with the patched RTL       599 outputs, 4,129 registers, 668 macro inputs
Mutants                                30 of 30, control 17 of 20
Coverage                               100% lines (518), 100% branches (205)
Static drop                            1.80% VDD, 1.72% VSS (at most 2%)
Power, workload at TT                  223.6 mW (2.1: 223.6 mW)
Die, cell area, placed cells           51,057.9 um2, 2,766.8 um2, 18,710 (as 2.1)
=====================================  ==================================================

The control survivors are 96, 102 and 107, the same changes as the 2.1 top's 96, 102 and 106 (the draw
follows the RTL, which changed, so one number moved). None lies in the changed logic; the one
mutant drawn on the changed line (104, the drop input stuck at 1) is caught. 102 and 107 need 2^32 and 2^45
events and fail the counter bench (``make check-stat-counters``); 96 changes nothing at the ports
(compare_mutants_1). The drc deck judged the 104 windows of the draw of seed 0, which leave out one window
of the change; flood_detector_eco_2 lists the seeded run that judged it.
