release_7
=========

Release 3.1, built from commit ``f74c297`` on a fresh clone with build/ empty, in a folder beside the
project's so that the lock was compared. ``make signoff`` built both levels from rtl/ at 750 ps, judged the
tile and the top with ``--record`` (lane_tile_signoff_17, flood_detector_signoff_16), then ran flat timing and
the own checks with the power read among them (own_checks_14, power_read_3); it took 35.7 minutes on 15 cores
with ``SIGNOFF_JOBS=8``. ``make release`` then ran the release bars on the tile and the top, each in a folder
of its own, in 27.6 minutes, and ``make checks-selftest`` saw each own check fail on its bad input
(38 cases, 2.0 minutes).

Verdicts
--------

.. code-block:: text

   lane_tile        make signoff   SIGNOFF PASS lane_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   lane_tile        --release      SIGNOFF PASS lane_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   flood_detector   make signoff   SIGNOFF PASS flood_detector: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   flood_detector   --release      SIGNOFF PASS flood_detector: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   power read       make signoff   PASS power read: line rate 148.6 mW, idle 48.6 mW at 65536-cycle epochs

The release bars add the record check, which held every main figure to runs/signoff.csv. The lock check
passed in every run, with tb/pending empty. The goals now hold the sign-off power of each level at 2% above
release 3.0's, and both passed (tile 61.81 mW against 62.95, block 264.65 mW against 269.72). Every own
check passed: flat timing in func, bist and shift at SS and FF (+59.7 ps setup, +5.0 ps hold), scan shift of
the 4 tile chains and all 24 chains, the four-state reset on the RTL and the routed top, SLVT 2.2%, macro
slack 150.1 ps, IR split (1.70% and 1.71%), the clock checks (sketch loops 6.0 ps, counters 2.7 ps, station
pairs 1.0 ps), 30 bump pads a rail, the neighbours' pin orders, the statistics carry and counters and the
counter proof, 14 of 14 detect-only and 13 of 13 exempt mutants, the spare groups of both levels, the
comparison bench against release 3.0's tile (four seeds of 3,000,000 cycles, every port and register-file
word equal), the committed 3.0 tile RTL against ``6149940``, the seven add-only tile survivors failing the
comparison bench on the pulse count, and the power read against release 3.0's figures.

The final DEFs of both levels equal those of the working checkout's run (flood_detector_signoff_15) byte for
byte, as do runs/signoff.csv, the generated spare and tile port tables and the layout pictures, so the
figures of that run and of power_read_2 are this release's. The tile's LEF pins and size, and the top's die
and every pin of its DEF, equal those of release 3.0's release build.

Against release 3.0
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 3.0 (``6149940``, release_6)
     - Release 3.1 (this run)
   * - Power at the line rate, 65,536-cycle epochs, TT
     - 256.8 mW
     - 148.6 mW (42.1% below)
   * - Power at idle, 65,536-cycle epochs, TT
     - 247.1 mW
     - 48.6 mW (80.4% below)
   * - Power with the epoch steady: line rate, idle
     - 256.8 mW, 247.1 mW
     - 145.5 mW, 45.4 mW
   * - Energy of one pass (an epoch change), block
     - 0.2 nJ at the line rate, none at idle
     - 155.0 nJ at the line rate, 155.1 nJ at idle
   * - Power at TT on the sign-off workload: tile, block
     - 61.72 mW, 264.43 mW
     - 61.81 mW, 264.65 mW
   * - Setup at SS: tile, top, flat
     - +72.4 ps, +77.6 ps, +67.6 ps
     - +73.8 ps, +67.1 ps, +59.7 ps
   * - Hold at FF: tile, top, flat
     - +7.8 ps, +4.5 ps, +1.4 ps
     - +9.1 ps, +4.5 ps, +5.0 ps
   * - Worst setup at a macro pin, SS
     - 119.6 ps
     - 150.1 ps
   * - Static drop, VDD: tile, top, both
     - 0.42%, 1.28%, 1.70%
     - 0.42%, 1.29%, 1.70%
   * - Static drop, VSS: tile, top, both
     - 0.39%, 1.32%, 1.71%
     - 0.39%, 1.32%, 1.71%
   * - Placed cells: tile, top, whole
     - 9,824, 19,006, 58,302
     - 9,944, 19,109, 58,885
   * - Hold cells: tile, top
     - 325, 2,132
     - 400, 2,189
   * - SLVT share: whole (tile, spine)
     - 2.4% (1.6%, 3.9%)
     - 2.2% (2.1%, 2.4%)
   * - Tile starting utilization (floorplan check); after routing: tile, top
     - 54.12%; 58.3%, 84.9%
     - 54.31%; 58.6%, 84.9%
   * - Cell area after routing: tile, top
     - 1,600.0 um2, 2,810.2 um2
     - 1,623.1 um2, 2,819.8 um2
   * - Die area: tile, top
     - 9,704.1 um2, 51,057.9 um2
     - 9,704.1 um2, 51,057.9 um2
   * - Spare groups: tile, top
     - 17, 23 (all free)
     - 18, 23 (all free)
   * - Mutants, all and control: tile; top
     - 27 of 30, 18 of 20; 29 of 30, 18 of 20
     - 27 of 30, 15 of 20; 29 of 30, 18 of 20
   * - BIST cycles at the register port
     - 2,090 (1.57 us)
     - 2,090 (1.57 us)

The tile's hold repair found the same 167 endpoints as in release 3.0 and chose smaller delay cells (16
``HB4xp67`` against 54), which is why it placed 75 more; 381 of the 400 sit on input port paths (294 in 3.0).
The three new control survivors of the tile (98, 103, 106) lie in the pass logic and the way read enables and
only add register-file pulses (run scrub_pass_1). What limits 3.1: the sketch loop of row 4 in the tile and
the pass-through inputs into station 1 at the top for setup, and scan hops for hold at both levels.

Not run: the bench sweep at 889 ps (3.1 runs at 750 ps only), gate-level runs at 750 ps beyond the sign-off
command's own, and the power read at corners other than TT or with seeds other than 1.
