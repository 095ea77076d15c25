bench_survivors_1
=================

The mutants that the benches of release 2.0 left alive, each read against the specification and either
killed by a new test or shown to change nothing at the ports. The sign-off command draws the same 30 and 20
mutants as in release 2.0 at both levels (its draw follows the RTL, which did not change).

Top level
---------

===========  =======================================================  ================================================
Mutant       Change                                                   Outcome
===========  =======================================================  ================================================
0 (all)      NW BIST: background not reset in DRAIN                   killed by the per-tile ``bist_fault`` runs
94 (ctrl)    NE BIST: MARCH case match stuck at 1                     killed by the per-tile ``bist_fault`` runs
12 (all)     window station 2: data bit 64 inverted                   killed by ``scrub_order``
104 (ctrl)   NE scrub pointer bit 5 stuck at 0                        killed by ``scrub_order``
102 (ctrl)   EXAMINED's high word latched on any low read             killed by tests/stat_counters_tb.sv
106 (ctrl)   HITS lane 0 loses the carry into bit 45                  killed by tests/stat_counters_tb.sv
93 (ctrl)    NE BIST: MASK phase does no sketch reads                 killed by the position ``bist_fault`` run
96 (ctrl)    SE BIST: drop-way write enable set outside MARCH/CLEAR   changes nothing at the ports
===========  =======================================================  ================================================

- Mutants 0 and 94 make every BIST run after the first skip the solid background. The bench now runs BIST
  twice from one reset and reads the fail registers part-way through each run, so the second run misses the
  coupling faults in ``macros[0]`` and fails.
- Mutant 12 only relabels lane 2's hash outputs, which changes nothing while the epoch rules hold.
  ``scrub_order`` steps the epoch 0, 8, 16 on purpose and checks the lane masks itself: a window must insert
  and then hit exactly when the scrub has missed all its counters, and the relabelled hash breaks that.
- Mutant 104 keeps the scrub pointer in a block of about 33 counters under traffic on alternate cycles, so
  scrubbed windows come back as hits in ``scrub_order``.
- Mutants 102 and 106 show only after 2^32 examined packets and 2^45 hits (about 8.7 hours at one a cycle).
  The sign-off bench cannot deposit state, because it runs on flattened netlists too. The counter bench of
  ``make check-stat-counters`` presets every counter by a deposit and fails on both (its two cases in
  tests/cases are the same changes).
- Mutant 96 holds the drop ways' write enable outside MARCH and CLEAR. The BIST's multiplexer selects that
  enable only in MASK, where it writes drop ways that nothing reads in MASK, and the CLEAR that always follows
  rewrites them with zeros. No port sees it.
- Mutant 93 shows only with a fault that the write mask lets through, and the register-file models planted
  a stuck read bit, a coupling fault and a neighbour fault, which the march finds first. The models now also
  take ``+mbist_mask``, a write-mask bit stuck at 1, which only the mask test after the marches finds; the
  position run plants it in macro 0 of row 2 of ``u_tile_ne`` and expects fail bit 24, and mutant 93 fails
  that run.

Tile
----

The tile bench did not change; its five survivors change nothing at the tile's ports:

- 9 (all): the write-clock gate's test enable is inverted. The macro still writes only when its write enable
  is high, which is the gate's own enable, so nothing changes in either mode.
- 13 (all): row 1's ``retire_valid`` loses its reset. It follows ``write_valid``, which is reset, after one
  edge, and the 128-cycle clear after reset keeps every operation out; a one-cycle reset leaves a stale value
  for one cycle that no valid operation uses.
- 18 (all), 97 and 98 (control): a sketch macro is read on every operation instead of only those in its half.
  The merge stage selects by counter bit 9, so the extra reads are never used.

Evidence
--------

Besides the reasoning above, the original and the mutated design ran side by side on the same inputs with
every output compared each cycle: the tile for 9, 13, 18, 97 and 98 over three seeds of 3 million cycles
(about 1,000 resets, 145 BIST starts, ``test_mode`` high half the time, 1.6 million hits), and the top for 93
and 96 over three seeds of 2 million cycles with faults planted, BIST starts and resets. No output differed,
and mutant 0, which the bench kills, differed in both. These compare benches ran outside the project. They
are now ``make compare-mutants`` and its selftest, and run compare_mutants_1 holds their figures.

The sign-off command's mutants check on the final bench (``--only`` runs on the working checkout, out
folders mask_top and mask_tile): top 30 of 30 and 17 of 20, tile 27 of 30 and 18 of 20. The top's control
survivors are 96 (no change at the ports), and 102 and 106, which the counter bench kills outside the
sign-off bench.
