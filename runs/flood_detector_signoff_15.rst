flood_detector_signoff_15
=========================

``make signoff`` of release 3.1 on the working checkout with the 3.1 sources, which commit ``f74c297`` holds
together with this run's figures, pictures, spare table and tile budgets. Both levels were built again: the
tile from rtl/ with the scrub pass logic (run scrub_pass_1) on its fixed outline, pins and macro places, and
the top on its floorplan, grid and stations with the new tile views. Both were signed off with ``--record``
and the lock compared, then flat timing and the own checks ran. The tile was signed off as
lane_tile_signoff_16, the top as flood_detector_signoff_15, and the own checks ran as own_checks_13.

.. code-block:: text

   SIGNOFF PASS lane_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS flood_detector: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS flat func slow: setup WNS 59.7 ps TNS 0.0 ps, hold WNS 23.4 ps TNS 0.0 ps, ...
   PASS flat func fast: setup WNS 158.3 ps TNS 0.0 ps, hold WNS 5.0 ps TNS 0.0 ps, ...
   PASS macro slack: 14 macros, worst setup slack 150.1 ps at rows[1].u_row.macros[0].u_ram.u_macro/wmask_in[31] (at least 45 ps)
   pass VDD: tile 0.416% + top 1.286% = 1.701% (at most 3.0%)
   pass VSS: tile 0.393% + top 1.317% = 1.710% (at most 3.0%)
   PASS lane_tile reach: worst clkbuf_leaf_3_clock_macro at 18.50 um from spare_11, at most 20 um
   PASS flood_detector reach: worst _14002_ at 18.63 um from spare_11, at most 20 um

Against release 3.0
-------------------

The release 3.0 column is from runs lane_tile_signoff_14, flood_detector_signoff_13 and own_checks_11, whose
layouts the release run of ``6149940`` rebuilt unchanged (run record release_6).

.. list-table::
   :header-rows: 1
   :widths: 30 30 20 20

   * - Figure
     - Release 3.0 (tile, top)
     - lane_tile
     - flood_detector
   * - Setup at SS
     - +72.4 ps, +77.6 ps
     - +73.8 ps
     - +67.1 ps
   * - Hold at FF
     - +7.8 ps, +4.5 ps
     - +9.1 ps
     - +4.5 ps
   * - Static drop of the level, VDD / VSS
     - 0.42% / 0.39%, 1.28% / 1.32%
     - 0.42% / 0.39%
     - 1.29% / 1.32%
   * - Power at TT on the workload
     - 61.72 mW, 264.43 mW
     - 61.81 mW (register files 52.02 mW)
     - 264.65 mW
   * - Synthesized cells
     - 8,101, 13,827
     - 8,234
     - 13,854
   * - Placed cells
     - 9,824, 19,006
     - 9,944
     - 19,109
   * - Cell area after routing
     - 1,600.0 um2, 2,810.2 um2
     - 1,623.1 um2
     - 2,819.8 um2
   * - Tile starting utilization, floorplan check
     - 54.12%
     - 54.31%
     -
   * - Utilization after routing
     - 58.3%, 84.9%
     - 58.6%
     - 84.9%
   * - Hold cells
     - 325, 2,132
     - 400
     - 2,189
   * - SLVT share
     - 1.6%, 3.9%
     - 2.1%
     - 2.4%
   * - Spare groups, worst reach
     - 17 and 18.33 um, 23 and 18.49 um
     - 18, 18.50 um
     - 23, 18.63 um
   * - Scan chains
     - 586 a tile chain, 581 and 70
     - 592, 592, 592, 590
     - 581 and 70 (spine)
   * - BIST cycles
     - 2,058, 2,090
     - 2,058 (start to done)
     - 2,090 (register port)
   * - Mutants, all and control
     - 27 of 30 and 18 of 20, 29 of 30 and 18 of 20
     - 27 of 30, 15 of 20
     - 29 of 30, 18 of 20
   * - Coverage, lines and branches
     - 100% and 100%, 99.6% and 99.5%
     - 100%, 100%
     - 99.6%, 99.5%
   * - Mean clock arrival at the tile's registers, SS / TT / FF
     - 240 / 177 / 140 ps
     - 232 / 172 / 138 ps
     -

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure, whole block
     - Release 3.0
     - Release 3.1
   * - Flat setup at SS, ``func`` and ``bist`` / ``shift``
     - +67.6 ps / +123.0 ps
     - +59.7 ps / +127.9 ps
   * - Flat hold at FF / SS
     - +1.4 ps / +11.9 ps
     - +5.0 ps / +23.4 ps
   * - Static drop of both levels, VDD / VSS
     - 1.70% / 1.71%
     - 1.70% / 1.71%
   * - Worst setup at a register-file pin, SS
     - 119.6 ps
     - 150.1 ps
   * - Placed cells, whole design
     - 58,302
     - 58,885
   * - SLVT share, whole design
     - 2.4%
     - 2.2%
   * - Clock spread at SS: sketch loops, counters, station pairs
     - 6.9, 2.3, 0.7 ps
     - 6.0, 2.7, 1.0 ps

The worst setup paths are the sketch loop of row 4 into ``rows[4].result`` in the tile (+73.8 ps), and at the
top the pass-through bus into station 1 (``ptb_in_data[1]``, +67.1 ps). The worst hold paths at FF are scan
hops, in the tile's BIST controller (+9.1 ps) and in station 2 at the top (+4.5 ps). Flat timing passes in
every mode. Its hold at FF is now 0.5 ps above the top's own, where release 3.0's was 3.1 ps under it.

The pass logic adds 22 registers to the tile (2,366 against 2,344), which synthesizes to 133 more cells
than in release 3.0. At the floorplan that is about 1,296 um2 of cells against 1,278 um2 in release 3.0, within
the band of 1,220 to 1,313 um2 that 53.5% to 54.5% allows on the fixed outline.

Hold cells by cause:

==============================  ====================  ====================
Cause                           lane_tile, 3.0 / 3.1  top, 3.0 / 3.1
==============================  ====================  ====================
input port paths                294 / 381             1,945 / 2,111
scan hops                       28 / 17               43 / 45
other paths                     3 / 2                 144 / 33
all                             325 / 400             2,132 / 2,189
==============================  ====================  ====================

The tile's repair after routing found the same 167 endpoints with hold misses as in release 3.0, the worst at
-61.8 ps against -60.0 ps. It chose smaller delay cells this time, 16 ``HB4xp67`` against 54, so it placed
more cells to cover the same misses.

On the clock, the tile's registers have a mean insertion delay of 251.1 ps at SS and 147.6 ps at FF
(260.2 ps and 150.7 ps in release 3.0), and the register-file clock pins lead them by 41.3 ps at worst and
47.9 ps on the mean at FF, against the 30 ps required. At the top the spine's registers arrive between 320.4
and 339.1 ps at SS (mean 330.8 ps), 21.6 ps earlier on the mean than in release 3.0, so the tiles' registers
now lie 19.6 to 23.2 ps after the spine's mean at SS and 12.0 to 15.5 ps after it at FF, within the 30 ps
that the clock check allows. The top's port registers lie within 11.9 ps of the mean arrival at SS and
6.3 ps at FF (27.4 ps and 20.2 ps in release 3.0).

The own checks passed: scan shift of the 4 tile chains and all 24 chains, four-state reset on the RTL and on
the routed top, SLVT 2.2% over the whole design, macro slack 150.1 ps, the IR split, the clock checks, 30
bump pads a rail, the neighbours' pin orders (1,841 pins), the statistics carry and counters with the
counter proof, 14 of 14 detect-only and 13 of 13 exempt mutants, and the spare groups of both levels.

Mutant survivors: in the tile 9, 13, 19, 98, 99, 100, 103 and 106, listed with their outcome in run
scrub_pass_1. At the top 14, 96 and 105 are the mutations that survived in release 3.0 as 13, 96 and 103,
since the top's RTL is unchanged. 14 and 105 need 2^24 and 2^32 counter events and are killed by the
counter testbenches in tests/ (``make check-stat-counters`` and ``check-stat-carry``), and 96 changes nothing
at the ports (``make compare-mutants``, ``tests/compare_mutants/flood_detector_96.sed``).

Not checked
-----------

- The power goals of release 3.1 (at most 62.95 mW for the tile and 269.72 mW for the block, 2% above release
  3.0's) were not yet in this run's sign-off configuration, whose goals check held the die area and the
  bench figures only. The run's 61.81 and 264.65 mW lie under both.
- The power read, the comparison bench and the survivor check are not in this run's log. They ran on the same
  build as separate commands (runs power_read_2 and scrub_pass_1).
- The build is the working checkout's, not a fresh clone of a release commit.
- The register files have a typical-only view, so figures at their pins, and all power and IR figures, are
  estimates.
