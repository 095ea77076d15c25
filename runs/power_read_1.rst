power_read_1
============

The power read of release 3.0 at the line rate and at idle, the measurement on which release 3.1's power
targets rest. We ran ``make power-read`` on the routed
layouts of the release run of commit ``6149940`` (a fresh clone, runs lane_tile_signoff_15 and
flood_detector_signoff_14), with ``POWER_BUILD`` pointing at that build, and wrote the figures to
``runs/power_read_3_0.json``, the reference that release 3.1 is compared with. The run took 37 s on four
threads: four simulations of about 10 s each side by side, then five power reads of each window.

Method
------

The top's routed netlist, with every tile on the tile's routed netlist, runs ``tests/power_read_tb.sv``
without cell delays at 750 ps, the register port at 4 ns as the bench has it.

- Line rate: 64-byte IPv4/UDP frames in one beat each, 25 in every 56 cycles (400 Gb/s of 84-byte frame
  slots), every ``OFFSETS`` field 0 and all lanes enabled, so every frame is examined in all four tiles.
  The payload is random, and 25% of the frames repeat one of eight signatures from a set that moves on by
  one every 256 frames. With ``THRESHOLD`` 4 and ``TTL`` 8 every window has inserts and hits.
- Idle: no frames. The stream holds its last data with ``tvalid`` low, and the pass-through bus is held at
  zero in both loads.
- Every window opens at cycle 2,560, when each tile has had at least 1,024 scrub slots since the end of its
  table clear and the last configuration write (the bench checks this). A steady window lasts 2,048 cycles
  with the epoch unchanged. A pass window opens with a write of ``EPOCH`` from 1 to 2, which the tiles see 31
  cycles later, and closes 16 cycles after every tile has had 1,024 scrub slots since then. The pass's
  extra energy is (pass window - steady) x window length, which the steady cycles around the pass do not
  change.

Each tile is read on the tile's netlist and SPEF with the activity of its own instance, and the spine on the
top's netlist and SPEF with the tiles as their Liberty view, which carries no power. All reads are at TT
(0.7 V, 25 C, the LVT, RVT and SLVT views and the register files' only view) with each level's constraints
in ``func``. The simulator writes the activity of nets, so every pin of a net takes the net's toggles and
duty (tools/README.rst). Of a tile's 41,617 cell pins, 38,701 take their activity from the simulation and
2,712 (the ungated clock network) from the clock, which is the same two edges a cycle; the other 204 are the
unused outputs of the 17 spare groups. The spine has 69,246 of 69,522 (276 spare outputs). The analysed
activity of every register-file clock pin equals the simulation's pulse count, which the read checks.

Results
-------

Block power in mW at TT, with all four tiles and the spine (the tiles are identical, because every lane
sees the same window):

======================  ==============  ==============  ==============  ==============
Figure                  line, steady    line, pass      idle, steady    idle, pass
======================  ==============  ==============  ==============  ==============
Window (cycles)         2,048           1,876           2,048           1,051
Register-file reads     129.12          129.12          129.12          129.12
Register-file writes    71.76           71.76           71.73           71.73
Register-file pins      0.68            0.71            0.00            0.00
Clock trees             12.20           12.20           12.18           12.18
of which clock gates    1.15            1.15            1.12            1.12
Registers               26.74           26.80           23.25           23.25
Logic                   8.98            9.03            3.52            3.52
Leakage                 7.32            7.31            7.32            7.32
Total                   256.79          256.94          247.13          247.13
======================  ==============  ==============  ==============  ==============

One tile and the spine in the steady windows (report lines of the run)::

   line, steady window: 2048 cycles (1536.0 ns), mW at TT
   part       macro read  macro write  macro other  clock tree  registers  logic  leakage   total
   u_tile_nw       32.28        17.94         0.17        2.19       4.76   1.89     1.82   61.05
   spine            0.00         0.00         0.00        3.44       7.68   1.42     0.03   12.58

   idle, steady window: 2048 cycles (1536.0 ns), mW at TT
   u_tile_nw       32.28        17.93         0.00        2.19       4.12   0.88     1.82   59.22
   spine            0.00         0.00         0.00        3.44       6.77   0.00     0.04   10.24

Every tile gives 14.00 register-file clock pulses a cycle in every window, 9 reads (four ways and one macro
of each of the five sketch rows) and 5 writes, whether the slot carries a window or not. The line-rate
windows add the drop-table writes of their inserts (4 in the steady window, 3 in the pass window). In the
steady line-rate window each tile examined 915 windows, with 218 hits and 1,134 scrub slots, and the verdicts
gave 217 drops. The macros account for 200.9 mW of the block at both loads.

Against epoch length, with the pass spread over the epoch:

====  ======  ===========  ============  ======  ======  ======  =========
Load  Steady  Pass window  Pass energy   1,024   8,192   65,536  1,048,576
====  ======  ===========  ============  ======  ======  ======  =========
line  256.8   256.9        0.20 nJ       257.1   256.8   256.8   256.8
idle  247.1   247.1        0.00 nJ       247.1   247.1   247.1   247.1
====  ======  ===========  ============  ======  ======  ======  =========

In release 3.0 a pass costs nothing extra, because every scrub slot already runs the full operation, so the
block's power does not depend on the epoch length. At the line rate a pass lasts about 1,850 cycles, longer
than a 1,024-cycle epoch, which the specification's scrub rule does not allow there; that column is the
formula only.

Register files and the Liberty
------------------------------

The Liberty of both register files (``fakeregfile_64x64`` and ``fakeregfile_128x64``, one typical view at
0.7 V and 25 C) charges 1.345 pJ on each rising and on each falling edge of ``rclk`` and of ``wclk``, the
same at both table slews. A clock pulse on one pin therefore costs 2.69 pJ, as the plan took it, and a read
and a write of one counter cost 5.38 pJ. The data, address, enable and mask pins are charged 0.013 pJ a
transition, which is the "register-file pins" row (0.68 mW at the line rate, nothing at idle), and every
macro leaks 128.9 uW (7.22 mW for the 56). The two sizes have the same energies, so a way read costs as much
as a sketch read. 14 pulses a cycle at 750 ps are 50.21 mW a tile, which is what the analysis gives.

Against the plan
----------------

The plan estimated about 250 mW at the line rate and 230 mW at idle for release 3.0. The read gives 256.8
and 247.1 mW. The macros match the plan's figure. The difference is the rest of the block, which draws 55.9
mW at the line rate and 46.3 mW at idle, and which the idle estimate put lower:

- registers 23.3 mW at idle (tiles 16.5, spine 6.8) and 26.7 mW at the line rate;
- clock trees 12.2 mW at both loads (tiles 8.8, of which 1.1 mW are the 112 register-file clock gates, and
  spine 3.4 with the register port's tree);
- leakage 7.3 mW, nearly all of it the register files;
- logic 3.5 mW at idle, all of it in the tiles, where the scrub operations move the counters and ways
  through the pipeline.

If release 3.1 removes every register-file pulse of a scrub slot outside a pass and changes nothing else,
these figures put it at about 89.7 mW of pulses plus 55.9 mW at the line rate and 46.3 mW at idle, plus
3.1 mW for a pass of 154 nJ (1,024 x 14 x 2.69 pJ x 4 tiles) every 65,536 cycles: about 149 and 49 mW,
42% and 80% below this read. These are estimates from this run's figures, not a measurement of 3.1.

What else pays
--------------

Most of the registers and all of the clock trees draw the same at both loads, because the flops capture on
every edge whether or not anything is valid. Their clock pins draw about 1.7 uW a flop. The largest register
groups at idle, from the per-instance figures of the steady windows (tiles summed over four instances):

============================================  ==========  ===============  ===============
Register group                                Flops       Line rate (mW)   Idle (mW)
============================================  ==========  ===============  ===============
tile register-file read data, sketch rows     640 a tile  4.45             4.28
tile register-file read data, drop ways       256 a tile  1.93             1.71
tile recent-decision list (``u_insert``)      192 a tile  1.29             1.28
tile window register (``window_data``)        128 a tile  1.20             0.86
tile sketch ``result`` and ``retire_value``   160 a tile  1.26             1.06
spine pass-through stations 1 and 2           1,088       1.72             1.72
spine stream beat register                    512         0.99             0.86
spine window stations                         512         1.14             0.86
spine window cutter                           512         1.10             0.86
spine statistics counters, low and high       576         0.96             0.96
============================================  ==========  ===============  ===============

- The register files' read data registers capture the macro outputs on every cycle, 896 a tile, and draw
  6.0 mW of the block at idle. In release 3.1 they would hold still outside a pass and keep only their
  clock pins' share.
- The tile's window register takes ``win_data`` on every cycle, and the spine's beat register, window
  cutter and window stations (2,048 flops) do the same with the stream. Together they draw 3.4 mW at idle.
- The pass-through stations have no enable by the specification and pay 1.7 mW at any load; with the bus
  held at zero this is their clock alone. In the top's sign-off workload, where the bus toggles at random,
  they draw 3.0 mW.

Sign-off workload
-----------------

The sign-off command's own power tables (``instances.tsv`` of both levels in the release build), broken down
by the classes of this read (``make power-read-signoff``), give its 264.4 mW as follows:

=====  ======  ==========  =========  =====  =======  ======
Part   Macro   Clock tree  Registers  Logic  Leakage  Total
=====  ======  ==========  =========  =====  =======  ======
tile   50.22   2.14        5.13       2.41   1.82     61.72
spine  0.00    3.36        9.18       5.00   0.03     17.56
block  200.87  11.92       29.71      14.62  7.31     264.43
=====  ======  ==========  =========  =====  =======  ======

The tile's macro figure is 14 pulses a cycle again, so the tile bench keeps every macro clocked as the idle
port does. Sign-off counts each tile at its own bench's power, 0.7 mW above our line-rate tile. Its spine
draws 5.0 mW more than ours at the line rate. The random pass-through bus accounts for 1.2 mW of that in the
stations' registers, and we did not break the rest down.

Not checked
-----------

- Glitch power: the activity comes from a simulation without cell delays.
- One seed (1). The tiles are identical because all lanes see the same window.
- 224 spine flops without reset that the stimulus never loads (the statistics high-word latches and the
  register bridge's held read data) stay unknown in every window with their fan-out (709 nets); the
  analysis takes them as still.
- The pass-through bus carries no traffic, and the register port is idle except for the ``EPOCH`` write.
- Only TT. The register files have a typical view only, so their figures are estimates.
