release_8
=========

Release 3.1.1, built from commit ``33ff8f8`` on a fresh clone with build/ empty, in a folder beside the
project's so that the lock was compared. ``make signoff`` built both levels from rtl/ at 750 ps, judged the
tile and the top with ``--record`` (lane_tile_signoff_19, flood_detector_signoff_18), then ran flat timing and
the own checks with the power read and the BIST reset bench among them (own_checks_16, power_read_5); it took
56.8 minutes on 15 cores with ``SIGNOFF_JOBS=8``, with the bench sweep and the mutant compare of record
bist_reset_1 running beside it for part of the time. ``make release`` then ran the release bars on the tile
and the top, each in a folder of its own, in 40.3 minutes, and ``make checks-selftest`` saw each own check
fail on its bad input (39 cases, 2.7 minutes).

Verdicts
--------

.. code-block:: text

   lane_tile        make signoff   SIGNOFF PASS lane_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   lane_tile        --release      SIGNOFF PASS lane_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   flood_detector   make signoff   SIGNOFF PASS flood_detector: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   flood_detector   --release      SIGNOFF PASS flood_detector: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   power read       make signoff   PASS power read: line rate 148.8 mW, idle 48.7 mW at 65536-cycle epochs
   BIST reset       make signoff   BIST RESET PASS: 7 rounds, each reading busy 1 right after a core reset and reaching done (RTL and routed top)

The release bars add the record check, which held every main figure to runs/signoff.csv. The lock check
passed in every run, with tb/pending empty. The top's structure check passed with the unread-input list
narrowed to ``reg_addr[0]``, ``reg_addr[1]`` and ``reg_wdata[16]`` to ``reg_wdata[31]`` (18 listed, none
unmatched). Every own check passed: flat timing in func, bist and shift at SS and FF (+50.8 ps setup, +5.1 ps
hold), scan shift of the 4 tile chains and all 24 chains, the four-state reset and the BIST reset bench on the
RTL and the routed top, SLVT 3.1%, macro slack 150.1 ps, IR split (1.70% and 1.71%), the clock checks (sketch
loops 6.0 ps, counters 2.6 ps, station pairs 1.5 ps), 30 bump pads a rail, the neighbours' pin orders, the
statistics carry and counters and the counter proof, 14 of 14 detect-only and 13 of 13 exempt mutants, the
spare groups of both levels, the comparison bench against release 3.0's tile, the committed 3.0 tile RTL
against ``6149940``, the seven add-only tile survivors failing the comparison bench on the pulse count, and
the power read against release 3.0's figures.

The final DEFs of both levels equal those of the working checkout's run (flood_detector_signoff_17) byte for
byte, as do runs/signoff.csv, the generated spare and tile port tables and the layout pictures, so the
figures of that run and of power_read_4 are this release's. The tile's final DEF, LEF, netlist and timing
views equal those of a build of release 3.1 (``f74c297``), and the top's die and every pin of its DEF equal
that build's.

Against release 3.1
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 3.1 (``f74c297``, release_7)
     - Release 3.1.1 (this run)
   * - ``BIST_STATUS`` read performed at F + 4 after a core reset
     - busy 0
     - busy 1
   * - Power at 65,536-cycle epochs, TT: line rate, idle
     - 148.6 mW, 48.6 mW
     - 148.8 mW, 48.7 mW (42.1% and 80.3% below release 3.0)
   * - Power at TT on the sign-off workload: tile, block
     - 61.81 mW, 264.65 mW
     - 61.81 mW, 264.89 mW
   * - Setup at SS: tile, top, flat
     - +73.8 ps, +67.1 ps, +59.7 ps
     - +73.8 ps, +58.2 ps, +50.8 ps
   * - Hold at FF: tile, top, flat
     - +9.1 ps, +4.5 ps, +5.0 ps
     - +9.1 ps, +4.7 ps, +5.1 ps
   * - Worst setup at a macro pin, SS
     - 150.1 ps
     - 150.1 ps
   * - Static drop, VDD and VSS, both levels
     - 1.70%, 1.71%
     - 1.70%, 1.71%
   * - Placed cells: tile, top, whole
     - 9,944, 19,109, 58,885
     - 9,944, 19,036, 58,812
   * - Hold cells: tile, top
     - 400, 2,189
     - 400, 2,130
   * - SLVT share: whole (tile, spine)
     - 2.2% (2.1%, 2.4%)
     - 3.1% (2.1%, 5.3%)
   * - Cell area after routing: tile, top
     - 1,623.1 um2, 2,819.8 um2
     - 1,623.1 um2, 2,820.5 um2
   * - Die area: tile, top
     - 9,704.1 um2, 51,057.9 um2
     - 9,704.1 um2, 51,057.9 um2
   * - Spare groups: tile, top
     - 18, 23 (all free)
     - 18, 23 (all free)
   * - Mutants, all and control: tile; top
     - 27 of 30, 15 of 20; 29 of 30, 18 of 20
     - 27 of 30, 15 of 20; 29 of 30, 18 of 20
   * - BIST cycles at the register port
     - 2,090 (1.57 us)
     - 2,090 (1.57 us)

What limits 3.1.1 at the top is, as in 3.1, the pass-through inputs into station 1 for setup. The top's hold
slack (+4.7 ps) stays below the repair margin of 5 ps.

Not run: gate-level runs at 750 ps beyond the sign-off command's own and the BIST reset bench's, and the
power read at corners other than TT or with seeds other than 1.
