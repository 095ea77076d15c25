compare_mutants_1
=================

The compare runs behind the survivors of bench_survivors_1 had been made outside the project. They are now
``make compare-mutants`` and ``make selftest-compare-mutants``, on the release 2.1 RTL (branch point
b1377a8), at the defaults: seeds 1, 2 and 3, 400,000 core cycles a tile run and 200,000 a top run, four runs
at a time.

Each mutant is a sed script that reproduces the sign-off command's mutant in one instance, as its
``mutants.csv`` names it, on a copy of the RTL whose modules take the suffix ``_mutant``. The bench runs the
original and the copy side by side in one four-state simulation and compares every output at each falling
clock edge. The tile bench drives resets of 1 to 200 cycles, ``mbist_start``, ``test_mode`` (high about half
the time), configuration changes and windows from a small pool. The tile's macro models hold the faults of
the bench's position run without their tile names: a stuck read bit in macro 1 of row 4, a coupling fault in
drop way 2, a neighbour fault in macro 0 of row 0 and a write-mask fault in macro 0 of row 2. The top bench
drives core resets of 16 to 64 cycles, register-side resets of 8 to 20, register transfers (reads of every
register, configuration writes, BIST starts), ``test_mode``, packets of repeating payloads and the
pass-through bus. Its faults are a stuck read bit in macro 1 of row 4 of every tile, a coupling fault in
macro 0 of every row of the NW tile, a neighbour fault in macro 1 of every row of the SW tile and the
write-mask fault in macro 0 of row 2 of the NE tile, so that top mutants 0 and 93 can show.

Results
-------

.. code-block:: text

   flood_detector_96, seed 1: 200000 cycles, 16 core and 13 register resets, 4639 transfers, 38 BIST start writes, test_mode high in 56%, 63222 verdicts, 12776 hits, 10811 drops: same
   lane_tile_13, seed 1: 400000 cycles, 131 resets, 199 cycles with mbist_start, 37 BIST runs (37 failing), test_mode high in 51%, 190763 results, 105090 hits, 6746 inserts: same
   COMPARE MUTANTS PASS: no output differed in each of 18 runs of 6 mutants
   compare_mutant_flood_detector_0, seed 1: 8834 cycles, ...: differ
   compare_mutant_flood_detector_93, seed 2: 3712 cycles, ...: differ
   compare_mutant_lane_tile_0, seed 3: 690 cycles, ...: differ
   COMPARE MUTANTS PASS: an output differed in each of 9 runs of 3 mutants

=============  ==============================  ==========================  ===========================
Mutant         Cycles a seed (three seeds)     Outcome                     First difference
=============  ==============================  ==========================  ===========================
tile 9         400,000                         no output differed
tile 13        400,000                         no output differed
tile 18        400,000                         no output differed
tile 97        400,000                         no output differed
tile 98        400,000                         no output differed
top 96         200,000                         no output differed
tile 0         400,000                         differs (selftest)          cycle 674 to 943
top 0          200,000                         differs (selftest)          cycle 5,710 to 22,443
top 93         200,000                         differs (selftest)          cycle 3,696 to 8,208
=============  ==============================  ==========================  ===========================

``make compare-mutants`` took 89 s and ``make selftest-compare-mutants`` 9 s on four threads. A run stops
16 cycles after its first difference.

Mutant 93
---------

bench_survivors_1 counts mutant 93 as killed by the position ``bist_fault`` run, but its evidence lists it
with the mutants whose compare showed no difference. The two agree once the faults are named. With the top's
faults less the write-mask fault, ``make compare-mutants`` on mutant 93 alone gave no difference in three
seeds of 200,000 cycles. With the write-mask fault the NE fail bit 24 is missing from the mutant's
``BIST_FAIL0`` after the next BIST run, so mutant 93 stands with the killed mutants in ``tests/cases``:

.. code-block:: text

   cycle 3696: reg_rdata is 21003550 in the original and 20003550 in the mutant

Activation
----------

A one-off copy of each bench counted the cycles in which the mutated signal differed between the copies, on
seed 1 for 100,000 cycles. The copies are not committed.

=============  ==========================================================  ================
Mutant         Signal                                                      Cycles differing
=============  ==========================================================  ================
tile 9         ``rows[4].u_row.macros[0].u_ram.u_write_gate.test_enable``  99,999
tile 13        ``rows[1].u_row.retire_valid``                              27
tile 18        ``rows[4].u_row.macros[0].u_ram.read_enable``               32,362
tile 97        ``rows[0].u_row.macros[1].u_ram.read_enable``               44,314
tile 98        ``rows[0].u_row.macros[0].u_ram.read_enable``               27,556
top 96         ``u_tile_se.u_mbist.drop_write``                            81,850
=============  ==========================================================  ================

Not checked
-----------

- The runs are shorter than the outside ones (3 million tile and 2 million top cycles a seed), and the
  cycle counts and seeds are make variables.
- The compare runs the RTL only, four-state, so a difference that only a netlist would show is not seen.
- The faults are fixed for a run, and each kind sits in one set of macros.
