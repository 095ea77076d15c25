bist_reset_1
============

The repair of ``BIST_STATUS`` after a core reset, and the runs that judge it on the sources of commit
``0ab818f`` in the working checkout.

Fault
-----

A ``BIST_STATUS`` read whose request rose while ``rst_n`` was low returned busy 0. No access is performed
from A + 2 to F + 3, so the core performs such a read at edge F + 4, against the values held in the cycle
that ends there. The spine's registered copy of the tiles' ``mbist_busy`` (``busy`` in ``csr_block``, which
also drives ``lane_busy``) was reset to 0 and reloaded from the tiles only at F + 4, while each tile holds
``mbist_busy`` high from its reset until F + 132. The read therefore returned the reset value. Software that
follows the test access procedure then wrote ``BIST_CONTROL`` some 50 core cycles after F, inside the table
clear, where a start is ignored, and never saw done.

Change
------

``busy`` is now reset to 4'hF, the tiles' own reset value. The other spine registers that copy tile state are
the copies of ``mbist_done`` and ``mbist_fail`` in ``csr_block`` and of ``res_valid``, ``res_hit`` and
``res_insert`` in ``verdict_merge``; the tiles reset all of these to 0, as the spine does, so none of them
changes. A ``BIST_CONTROL`` write performed at F + 4 was already without effect, since the tile ignores a
start during its clear, and is now dropped in the spine; the verdict path sees ``lane_busy`` only with tile
results, which are 0 until the clear ends. Nothing else at the ports changes.

The repair changes only the top. The tile's final DEF, LEF, netlist and timing views equal those of a build
of commit ``f74c297`` (release 3.1) byte for byte, and the top's die and every pin of its DEF equal that
build's.

Bench
-----

``tests/bist_reset_tb.sv`` (``make check-bist-reset``, in CI and the own checks) takes ``rst_n`` low alone
seven times, for 24, 16, 41, 24, 16, 24 and 30 cycles, with a ``BIST_STATUS`` read raised while it is low
(after edges A + 3, A + 3, A + 3, A + 18, A + 10 and A + 12) and once after it (F + 5), then runs the test
access procedure: read until busy is 0, write 1 to ``BIST_CONTROL``, read until done is 1, read the fail
words. On the RTL it also reads the core edge of each access inside the block.

.. code-block:: text

   repaired RTL    every first read 0x0000_0001; the six raised while rst_n was low (F - 37 to F - 4) performed at
                   F + 4, the one raised at F + 5 at F + 10; busy read 1 up to F + 133 and 0 after it; done read
                   2,144 core cycles after each start, no fail bit
   busy reset 0    (tests/cases/bist_busy_reset_low.sed, make selftest-bist-reset) six of seven rounds read 0 at
                   F + 4, write the start 49 to 54 cycles after F, and never read done: 18 failures, FAIL
   routed top      (make check-bist-reset-netlist, tiles on the tile's netlist) BIST RESET PASS, ports only

Benches on the repaired RTL
---------------------------

``make bench-sweep`` (run bench_sweep_2, 10.3 minutes with ``SWEEP_JOBS=4``) ran every run of both levels'
benches at 889 and 750 ps over seeds 1 to 8 in Verilator and the project's simulator: "BENCH SWEEP PASS: 736
of 736 runs pass". ``make compare-mutants`` (run compare_mutants_3, 3.6 minutes) ran the RTL beside each of
the six surviving mutants that change nothing at the ports (tile 9, 13, 18, 97 and 98 in the numbering of
release 3.0's list, top 96) for three seeds each: "COMPARE MUTANTS PASS: no output differed in each of 18 runs
of 6 mutants".

Sign-off
--------

``make signoff`` (``SIGNOFF_JOBS=8``, 49.3 minutes beside a build of release 3.1) gave SIGNOFF PASS for the tile
(28 checks, run lane_tile_signoff_18) and the top (29 checks, run flood_detector_signoff_17), then flat
timing and every own check passed (own_checks_15, power_read_4). The top's structure check passed with the
unread-input list narrowed to ``reg_addr[0]``, ``reg_addr[1]`` and ``reg_wdata[16]`` to ``reg_wdata[31]``:
"0 unlisted unread inputs" and "0 [[allow]] names that match no finding", 18 listed.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 3.1 (release_7)
     - This run
   * - Setup, SS: tile, top, flat
     - +73.8, +67.1, +59.7 ps
     - +73.8, +58.2, +50.8 ps
   * - Hold, FF: tile, top, flat
     - +9.1, +4.5, +5.0 ps
     - +9.1, +4.7, +5.1 ps
   * - Top cells placed, synthesized
     - 19,109, 13,854
     - 19,036, 13,826
   * - Top hold cells
     - 2,189
     - 2,130
   * - Sign-off power, tile and block, TT
     - 61.81, 264.65 mW
     - 61.81, 264.89 mW (goal 269.72)
   * - Power at 65,536-cycle epochs: line rate, idle
     - 148.6, 48.6 mW
     - 148.8, 48.7 mW (42.1% and 80.3% below release 3.0)
   * - Static drop, both levels, VDD and VSS
     - 1.70%, 1.71%
     - 1.70%, 1.71%
   * - SLVT share: whole, spine
     - 2.2%, 2.4%
     - 3.1%, 5.3%
   * - Top mutants, all and control
     - 29 of 30, 18 of 20 (14, 96, 105)
     - 29 of 30, 18 of 20 (14, 96, 105)
   * - Top coverage, lines and branches
     - 99.6%, 99.5%
     - 99.6%, 99.5%
   * - Spare groups: top worst reach
     - 23, 18.63 um
     - 23, 18.71 um
   * - Clock spread: counters, station pairs, SS
     - 2.7, 1.0 ps
     - 2.6, 1.5 ps

The tile's figures equal release 3.1's, since its layout is the same. The top is synthesized, placed and
routed again from the repaired RTL on its floorplan, and every cell of it may move. Its worst setup path is a
pass-through input into station 1 (``ptb_in_data[74]`` at the top's sign-off, ``ptb_in_data[53]`` in flat
timing), the kind of path that also limited release 3.1's top (release_7), now 8.9 ps closer to the period at
both.
