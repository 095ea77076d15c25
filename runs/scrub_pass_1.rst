scrub_pass_1
============

The RTL change of release 3.1 and the checks that decided it. Release 3.0 clocks all 14 register files of a
tile on every scrub slot, that is every slot without a window, so each tile gives 14 register-file pulses a
cycle whether the port is busy or idle, and those pulses are 200.9 mW of the block's 247.1 mW at idle (run
power_read_1). Once a pass of 1,024 scrub slots has run with a steady epoch, a scrub operation writes back
the word it read and finds nothing to clear, so nearly all of that power buys nothing.

Change
------

A scrub slot now reads and writes the register files only inside a pass. A pass is the 1,024 scrub slots
after a change of the tile's registered epoch, the end of a busy period (table clear or BIST) or a change of
TTL, and it starts again at each new event. While TTL is 0 every scrub slot is inside a pass. Outside a pass
the sketch rows see no operation, and the drop table's scrub still goes through the decision stage with no
macro read and every way from a macro taken as invalid, so that ways overlaid from recent decisions can
still be cleared (*Design review*, section Release 3.1, finding P1). *Flood detector specification*, section
Scrub passes, gives the rule and the reasons why every port and register file stays as in release 3.0.

The logic is small:

- ``tile_scrub``: an 11-bit down counter of the slots left (``pass_left``), an 8-bit register of the last
  TTL and the ``full`` decision;
- ``sig_fold``: ``op_scrub_full``, the decision registered into the operation register beside ``op_scrub``,
  so the register-file clock gates' enables take a register output as before and gain no depth;
- ``drop_table``: two flags that carry a decision-only scrub through the read and lookup stages;
- ``lane_tile``: the wiring.

The tile grows from 2,344 to 2,366 registers and from 8,101 to 8,234 synthesized cells (run
lane_tile_signoff_16). No other RTL changed.

Checks
------

The locked benches pass on the 3.1 RTL at both levels, tile 14 of 14 items and top 16 of 16, in the sign-off
bench check of runs lane_tile_signoff_16 and flood_detector_signoff_15. They cannot see a change that only
adds pulses, so we added a comparison bench.

``tests/scrub_compare_tb.sv`` (``make check-scrub-compare``) runs release 3.0's tile beside the present one
on the same inputs. The 3.0 tile is ``tests/lane_tile_r30.v``, generated from commit ``6149940`` by
``scripts/release_tile.py`` with its modules renamed, and ``make check-scrub-compare-rtl`` generates it again
and fails if the committed copy differs. In every cycle the bench compares every tile port and every word of
the 14 register files, and it counts the register-file clock pulses of both tiles against its own model of
the pass rule. The stimulus moves through steady epochs longer than a pass, fast epoch and TTL changes, TTL 0
stretches, and probes that put an inserting window on the counter and set of the next scrub slot and then
change the epoch or TTL at an offset of 0 to 8 slots from it. Resets, BIST starts and lane enable changes
come in every phase. No macro fault is planted, because a planted fault makes the register-file contents of
the two releases differ without changing a port.

.. code-block:: text

   seed 1: 3000000 cycles, 85 resets (67 in a pass), 101 BIST starts (79 in a pass), 964 lane enable changes
   epoch: 1225 steps of 1, 6 wraps, jumps of 16: 140, of 128: 125, other: 126; TTL 0 stretches over 2048 cycles: 22
   pulses 3.0: 26704744 reads, 16291295 writes, 42996039 in all
   pulses 3.1: 17453788 reads, 11152075 writes, 28605863 in all (28605863 by the pass model)
   saving: 14390176 pulses, 33.5% of 3.0's
   SCRUB COMPARE PASS: ports and macro contents equal in 3000000 cycles

=====  ==========  ==========  ==========  ======  ===========
Seed   Cycles      Pulses 3.0  Pulses 3.1  Saved   Epoch wraps
=====  ==========  ==========  ==========  ======  ===========
1      3,000,000   42,996,039  28,605,863  33.5%   6
2      3,000,000   43,185,028  31,602,639  26.8%   4
3      3,000,000   43,237,534  31,822,157  26.4%   6
4      3,000,000   43,059,550  30,391,172  29.4%   3
=====  ==========  ==========  ==========  ======  ===========

Every port and every register-file word was equal in every cycle of the four seeds, each run crossed an epoch
wrap, and the 3.1 pulse count equals the pass model's exactly. The saving is far below that of a real port,
because the stimulus changes the epoch and TTL every few hundred slots on purpose. Eight more seeds, 5 to
12, at 1,500,000 cycles each, were run by hand and passed. CI runs seed 1 for 400,000 cycles
(``make check-scrub-compare-short``, 14 s).

``make selftest-scrub-compare`` breaks the pass logic in a copy of the tile RTL, and the bench must fail each
copy on the difference that the case can cause:

=========================================  ============================================
Case                                       The bench fails on
=========================================  ============================================
epoch change starts no pass                a port or register-file word
TTL 0 does not hold the pass               a port or register-file word
pass of 512 scrub slots                    a port or register-file word
no decision outside a pass (P1)            a port or register-file word
every scrub slot full                      the pulse count alone
pass of 2,048 scrub slots                  the pulse count alone
=========================================  ============================================

Mutants
-------

The tile's mutant check ran on the 3.1 RTL before any layout (``signoff run`` with ``--only
design,coverage,mutants`` in a folder of its own): 27 of 30 (90%) against a bar of 85%, and 15 of 20 control
mutants (75%) against 70%. Release 3.0 had 27 of 30 and 18 of 20.

======  ============================================================  ======================================
Mutant  Change                                                        Outcome
======  ============================================================  ======================================
9       the write clock gate of row 4, macro 0 takes ``test_mode``    extra pulses, killed by the pulse count
        inverted, so its write clock is always on
13      ``retire_valid`` of row 1 loses its reset                     nothing at the ports
19      macro 0 of row 4 read on every operation                      extra pulses, killed by the pulse count
98      the pass restart inverted                                     extra pulses, killed by the pulse count
99      macro 1 of row 0 sees counter bit 9 stuck at 1                extra pulses, killed by the pulse count
100     macro 0 of row 0 read on every operation                      extra pulses, killed by the pulse count
103     every scrub slot full                                         extra pulses, killed by the pulse count
106     way 3 read on every cycle                                     extra pulses, killed by the pulse count
======  ============================================================  ======================================

Survivors 9, 13, 19, 99 and 100 are the mutations that survived in release 3.0 (9, 13, 18, 97 and 98 in its
numbering). The three new control survivors, 98, 103 and 106, lie in the gating logic and the read enables,
as finding P4 expected. ``make check-scrub-survivors`` applies each survivor that only adds pulses
(``tests/scrub_survivors/*.sed``) to a copy of the tile RTL, and the comparison bench must fail it on a pulse
that release 3.0 does not give, with no port or word differing:

.. code-block:: text

   ERROR: tests/scrub_compare_tb.sv:95: cycle 1220: way 0 read pulse in 3.1 on a scrub outside a pass (slot 1218, counter 0)
   pass: the scrub compare fails on tile survivor 103 (every scrub slot full)
   ERROR: tests/scrub_compare_tb.sv:95: cycle 3: way 3 read pulse in 3.1 without one in 3.0 (slot 1)
   pass: the scrub compare fails on tile survivor 106 (way 3 always read)

All seven failed as required. ``make selftest-scrub-survivors`` shows the check failing on a copy with only
a comment changed. Survivor 13 changes nothing at the ports: ``make compare-mutants`` on the 3.1 RTL (run
compare_mutants_2, 2.2 minutes on three threads) ran it beside the original tile for three seeds of 400,000
cycles with resets, BIST runs and test mode, and no output differed, as for the same mutation on the RTL of
release 2.1 in run compare_mutants_1. The same run found no difference for the top's survivor 96 and for the
tile mutations 9, 18, 97 and 98 of that list (9, 19, 99 and 100 here)::

   COMPARE MUTANTS PASS: no output differed in each of 18 runs of 6 mutants

Bench sweep
-----------

``make bench-sweep SWEEP_PERIODS=0.75`` ran every run of both levels' benches on the 3.1 RTL at 750 ps, seeds
1 to 8, in Verilator and in the project's simulator. Each simulator ran 96 top and 88 tile runs, and all 368
passed in 4.6 minutes (``BENCH SWEEP PASS: 368 of 368 runs pass``).

Not checked
-----------

- The comparison bench runs the tile alone, on RTL, without planted macro faults. The top and the netlists
  ran only the locked benches and the sign-off gate-level runs, and the sign-off equivalence check cuts the
  register files out, so none of these would see a pulse that release 3.0 does not give.
- The sweep ran at 750 ps only, not at 889 ps.
- The power that the change saves is measured in run power_read_2, not here.
