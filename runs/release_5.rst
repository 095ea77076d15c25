release_5
=========

Release 2.2, built from commit ``d124b0b`` on a fresh clone with build/ empty, in a folder beside the
project's so that the lock was compared. ``make signoff`` built the 2.1 tile and top from rtl/, held the
top's final DEF to release 2.1's fingerprint (``ECO START PASS``), made the metal-only change, judged the tile
and the changed top with ``--record`` (lane_tile_signoff_12, flood_detector_eco_signoff_3), ran the drc draw
of seed 3, then flat timing and the own checks (own_checks_9); it took 36.2 minutes on 15 cores
with ``SIGNOFF_JOBS=8``. ``make release`` then ran the release bars on the tile and the changed top, each in a
folder of its own, in 22.4 minutes.

Verdicts
--------

.. code-block:: text

   lane_tile            make signoff   SIGNOFF PASS lane_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   lane_tile            --release      SIGNOFF PASS lane_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   flood_detector_eco   make signoff   SIGNOFF PASS flood_detector_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   flood_detector_eco   --release      SIGNOFF PASS flood_detector_eco: 31 passed; not applicable: antenna, rebuilt, faults

The lock check passed in every run (the 2 locked limits files equal and included). Every own check passed:
the start check (``ECO START PASS``), the spare list and the spare check against it (6 used cells, reach
18.49 um over the free cells), the mask list (10 of 47 layers changed: M2 to M6 and V1 to V5), the 13 windows
of the change judged by seeds 0 and 3, flat timing in func, bist and shift at SS and FF (+35.7 ps setup,
+5.0 ps hold), scan shift of all 24 chains on the changed top, the four-state reset on the 2.1 and 2.2 RTL and
netlists (20 exempt hits, none dropped on 2.2), the exempt and ``VERSION`` tests on the changed top's netlist,
13 of 13 exempt mutants and 14 of 14 detect-only mutants, SLVT 2.0%, macro slack 271.6 ps, IR split, the
clock checks, 30 bump pads a rail, the neighbours' pin orders and the statistics carry and counters. Every
figure equals that of the working checkout's runs (lane_tile_signoff_11, flood_detector_eco_signoff_2,
own_checks_8). After these runs ``git status`` in the clone was clean: the pictures, generated tables and
runs/signoff.csv came out as committed.

The layout rebuilds exactly: the clone's 2.1 top DEF has release 2.1's fingerprint, and its changed top's
final DEF equals the working checkout's byte for byte (SHA-256 ``ac7478dd...``).

Before and after
----------------

==================================  ============================  ============================
Figure                              Release 2.1                   Release 2.2
==================================  ============================  ============================
Placed cells, tile / top            9,892 / 18,710                9,892 / 18,710
Spare cells used, top               0 of 325                      6 of 325 (groups 4, 13, 14)
Cells added, removed, moved, sized  (base)                        0, 0, 0, 0
Nets rerouted                       (base)                        15 (target at most 17)
Layers changed                      (base)                        M2 to M6, V1 to V5
Worst setup at SS, top / tile       +43.3 / +169.8 ps             +43.3 / +169.8 ps
Worst hold at FF, top / tile        +4.3 / +9.3 ps                +4.3 / +9.3 ps
Flat timing, setup / hold           +35.8 / +5.0 ps               +35.7 / +5.0 ps
Flat timing, setup in shift mode    +209.5 ps                     +197.9 ps
Static drop, top VDD / VSS          1.80% / 1.72%                 1.80% / 1.72%
Power, workload at TT               223.6 mW                      223.6 mW
Mutants, tile all / control         27 / 18 of 30 / 20            27 / 18 of 30 / 20
Mutants, top all / control          30 / 17 of 30 / 20            30 / 17 of 30 / 20
==================================  ============================  ============================

Release 2.1's figures are those of release_4. The top's worst setup path is the same 48-bit counter's carry
in both releases, untouched by the change (flood_detector_eco_2).

Not run or not judged
---------------------

- The DRC deck judged the draws of seed 0 and seed 3, which hold every window that the change crosses, and
  not the die's other windows.
- The scan shift, four-state and gate-level exempt simulations run without cell delays.
- The compare simulations of the surviving mutants (``make compare-mutants``) are outside ``make signoff``
  and ran on the working checkout (compare_mutants_1).
