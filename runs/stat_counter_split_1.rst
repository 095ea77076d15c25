stat_counter_split_1
====================

The statistics counters at 750 ps. Run timing_750_read_1 showed the 48-bit increment failing by up to 103 ps
on release 2.2's layout timed flat at 750 ps, the only class that failed. Each counter is now a low and a
high half of 24 bits; a registered flag, ``low_full``, is set one cycle early when the low half is about to
be all ones, and the high half counts on the flag and the increment, in the cycle in which the low half
wraps. Reads, the latch of the high word and the reset are as before, in every cycle.

Checks run on commit ``219e11f`` and again in run flood_detector_signoff_12:

- ``make check-stat-counter-proof``: SymbiYosys proves, with abc pdr and z3, that the split counter equals a
  plain 48-bit counter with its latch in every cycle after a reset (PASS in about 2 s). Its cases, a high
  half that counts on every increment and a flag that the reset does not clear, end with counterexamples.
  A flag set one cycle late cannot be shown this way, because its counterexample is 2^24 cycles long.
- ``make check-stat-carry`` and ``check-stat-counters`` preset the halves and the flag by deposit and read
  across the 32-bit and 45-bit carries and the 48-bit wrap; ``make selftest-stat-counter-flag`` fails them
  on a flag set one cycle late and on a flag lost in a cycle without an increment.
- The frozen top bench passes. Its mutants give 29 of 30 and 18 of 20; survivor 13 inverts a bit of the
  idle compare of counter 2's flag, which needs 2^24 increments and is the case ``stat_counter_flag_idle``.
  The bench covers 99.6% of lines and 99.5% of branches, since the high half's increment also needs 2^24
  increments.

=================================  ======================  ======================
Figure                             48-bit increment        two 24-bit halves
=================================  ======================  ======================
Longest carry                      48 bits                 24 bits
Worst counter path, top at SS      -103.3 ps (2.2, flat)   +58.9 ps (high half)
Top setup at sign-off              +43.3 ps at 889 ps      +58.9 ps at 750 ps
Registers a counter                64                      65
=================================  ======================  ======================
