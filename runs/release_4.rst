release_4
=========

Release 2.1, built from commit ``1f6d500`` on a fresh clone with build/ empty, in a folder beside the
project's so that the lock was compared. ``make signoff`` built both levels from rtl/ with the spare groups,
judged the tile and the top with ``--record`` (lane_tile_signoff_10, flood_detector_signoff_11), then ran
flat timing and the own checks (own_checks_7); it took 30.0 minutes on 15 cores with ``SIGNOFF_JOBS=8``.
``make release`` then ran the release bars on the same layouts, each level in a folder of its own, in
27.4 minutes.

Verdicts
--------

.. code-block:: text

   lane_tile        make signoff   SIGNOFF PASS lane_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   lane_tile        --release      SIGNOFF PASS lane_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   flood_detector   make signoff   SIGNOFF PASS flood_detector: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   flood_detector   --release      SIGNOFF PASS flood_detector: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lock check passed in every run (the 2 locked limits files equal and included). In the release runs the
record check held every figure to runs/signoff.csv (17 items at the tile), the top's levels check found the
tile's run PASS, and its goals held (BIST 2,093 cycles, verdict latency 11, die area 51,058 um2 against
56,000). Every own check passed:
flat timing in func, bist and shift at SS and FF (+35.8 ps setup, +5.0 ps hold), scan shift of all 24
chains, four-state reset on the RTL and the routed top, SLVT 2.0%, macro slack 271.6 ps, IR split 2.58% and
2.39%, the clock checks, 30 bump pads a rail, the neighbours' pin orders, the statistics carry and counters,
14 of 14 detect-only mutants and the spare groups of both levels (reach 19.60 um in the tile, 18.49 um at the
top). Every figure of both reports equals that of the working checkout's run at ``d807e4e``
(flood_detector_signoff_10) but the mutants, whose bench grew since: top 30 of 30 and 17 of 20, tile 27 of 30
and 18 of 20, with coverage at 100% of lines and branches at both levels. The bench's ``bist_sweep`` run read
each of the 56 macros' own fail bit alone, 2,092 cycles a run. After these runs ``git status`` in the clone
was clean: the pictures, the generated tables and runs/signoff.csv came out as committed.

The layout rebuilds exactly: the clone's final DEFs of both levels equal the working checkout's byte for
byte, and the top's GDS holds the same layout (KLayout's layout comparison; the files differ in their write
time).

Before and after
----------------

==================================  ============================  ============================
Figure                              Release 2.0                   Release 2.1
==================================  ============================  ============================
Placed cells, tile / top            9,685 / 18,846                9,892 / 18,710
Spare cells, tile / top             0 / 0                         195 / 325 (15 and 25 groups)
Spare area share of cell area       none                          1.69% / 1.63%
Placed cells, whole design          57,586                        58,278 (1,105 spares)
Cell area after routing, tile/top   1,573.5 / 2,781.0 um2         1,602.8 / 2,766.8 um2
Utilization after routing, tile     58.0%                         58.4%
Hold cells, top / tile / block      2,637 / 329 / 3,953           2,199 / 351 / 3,603
Worst setup at SS, top / tile       +76.0 / +167.6 ps             +43.3 / +169.8 ps
Worst hold at FF, top / tile        +4.4 / +9.4 ps                +4.3 / +9.3 ps
Flat timing, setup / hold           +70.4 / +5.1 ps               +35.8 / +5.0 ps
Static drop, top VDD / VSS          1.80% / 1.72%                 1.80% / 1.72%
Static drop, tile VDD / VSS         0.62% / 0.73%                 0.78% / 0.68%
Power, workload at TT               223.8 mW                      223.6 mW
Mutants, tile all / control         27 / 18 of 30 / 20            27 / 18 of 30 / 20
Mutants, top all / control          28 / 14 of 30 / 20            30 / 17 of 30 / 20
==================================  ============================  ============================

Release 2.0's figures are those of release_3 and flood_detector_hold_2. The top's utilization after routing
counts its tiles as macros (84.8% in both releases). The top's setup margin fell with the new tile views:
its worst path is still a statistics counter's carry, and where the tree puts its flops decides it
(flood_detector_signoff_10).

Not run or not judged
---------------------

- The DRC deck judged a sample of each die's windows (104 of 520 at the top), as in every release.
- The compare simulations behind the survivors that change nothing at the ports (bench_survivors_1) ran
  outside the project.
- The scan shift and four-state simulations run without cell delays.
