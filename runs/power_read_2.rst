power_read_2
============

The power read of release 3.1, against release 3.0's read (run power_read_1). We ran ``make check-power``,
which is ``make power-read`` held to the targets of release 3.1, on the routed layouts of the working
checkout's ``make signoff`` with the 3.1 sources (runs lane_tile_signoff_16 and flood_detector_signoff_15).
The reference is ``runs/power_read_3_0.json``, the figures that run power_read_1 wrote from the release
build of commit ``6149940``.

Method
------

The method and stimuli are those of power_read_1, unchanged. The top's routed netlist, with every tile on the
tile's routed netlist, runs ``tests/power_read_tb.sv`` without cell delays at 750 ps:

- line rate: 64-byte IPv4/UDP frames, 25 in every 56 cycles (400 Gb/s), every lane examining every frame,
  random payloads of which 25% repeat, so that windows insert and hit;
- idle: no frames, the stream holding its last data with ``tvalid`` low.

The pass-through bus is held at zero in both loads.

Each window opens at cycle 2,560, after at least 1,024 scrub slots since the table clear and the last
configuration write, so the steady windows (2,048 cycles) see no pass. A pass window opens with an ``EPOCH``
write and closes 16 cycles after every tile has had 1,024 scrub slots since the tiles saw it. Each tile is
read at TT on the tile's netlist and SPEF with the activity of its own instance, and the spine on the top's
netlist and SPEF. In each tile 42,076 of 42,292 cell pins take activity, and the other 216 are the open
outputs of the 18 spare groups. The spine has 69,411 of 69,687, less its 276 spare outputs.

The steady line-rate window saw the same traffic and verdicts as in release 3.0: 915 frames and 217 drops,
with 218 hits and 1,134 scrub slots a tile, as in power_read_1.

Results
-------

Block power in mW at TT in the steady windows, with all four tiles and the spine:

======================  ==========  ==========  ==========  ==========
Figure                  line, 3.0   line, 3.1   idle, 3.0   idle, 3.1
======================  ==========  ==========  ==========  ==========
Register-file reads     129.12      57.62       129.12      0.00
Register-file writes    71.76       32.08       71.73       0.00
Register-file pins      0.68        0.91        0.00        0.00
Clock trees             12.20       11.63       12.18       11.11
Registers               26.74       27.07       23.25       23.49
Logic                   8.98        8.86        3.52        3.47
Leakage                 7.32        7.32        7.32        7.32
Total                   256.79      145.48      247.13      45.40
======================  ==========  ==========  ==========  ==========

One tile and the spine (report lines)::

   line, steady window: 2048 cycles (1536.0 ns), mW at TT
   part       macro read  macro write  macro other  clock tree  registers  logic  leakage   total
   u_tile_nw       14.41         8.02         0.23        2.10       4.84   1.86     1.82   33.28
   spine            0.00         0.00         0.00        3.25       7.69   1.40     0.03   12.37

   idle, steady window: 2048 cycles (1536.0 ns), mW at TT
   u_tile_nw        0.00         0.00         0.00        1.97       4.18   0.87     1.82   8.84
   spine            0.00         0.00         0.00        3.25       6.77   0.00     0.03  10.05

Register-file clock pulses a cycle in each tile:

==================  =========  =========================================================
Window              3.0        3.1
==================  =========  =========================================================
line, steady        14.00      6.25 (8,226 reads and 4,579 writes in 2,048 cycles)
line, pass          14.00      13.89 (1,876 cycles)
idle, steady        14.00      0.00
idle, pass          14.00      13.64 (9,216 reads and 5,120 writes in 1,051 cycles)
==================  =========  =========================================================

At the line rate in a steady epoch a tile now pulses its register files for windows only, 9 reads and 5
writes for each of the 0.447 windows a cycle, and for the writes of its 4 inserts. The idle pass window
holds exactly 1,024 full scrub operations a tile (1,024 x 9 reads and 1,024 x 5 writes), and nothing else
pulses.

Pass and epoch length
---------------------

A pass costs the pass window's power less the steady power, over the window. This is 154.95 nJ at the line
rate and 155.08 nJ at idle for the block, about 38.8 nJ a tile, of which the 14,336 register-file pulses of a
tile's pass are 38.6 nJ (2.69 pJ a pulse, as in power_read_1). Release 3.0's pass cost 0.20 nJ, because
every scrub slot already ran in full.

Block power in mW against epoch length, with one pass spread over each epoch:

====  =======  ======  ======  ===========  ======  ======  ======  =========
Load  Release  Steady  Pass    Pass energy  1,024   8,192   65,536  1,048,576
====  =======  ======  ======  ===========  ======  ======  ======  =========
line  3.0      256.8   256.9   0.20 nJ      257.1   256.8   256.8   256.8
line  3.1      145.5   255.6   154.95 nJ    347.2   170.7   148.6   145.7
idle  3.0      247.1   247.1   0.00 nJ      247.1   247.1   247.1   247.1
idle  3.1      45.4    242.1   155.08 nJ    247.3   70.6    48.6    45.6
====  =======  ======  ======  ===========  ======  ======  ======  =========

At the line rate a pass lasts about 1,876 cycles, longer than a 1,024-cycle epoch, so that column is the
formula only.

.. code-block:: text

   Against runs/power_read_3_0.json at 65536-cycle epochs (targets checked)
   load  reference mW  this run mW  below reference  target  status
   line         256.8        148.6            42.1%     35%     met
   idle         247.1         48.6            80.4%     70%     met

   PASS power read: line rate 148.6 mW, idle 48.6 mW at 65536-cycle epochs

Both targets are met at 65,536-cycle epochs, the specification's software rule. A target holds while the
epoch is at least the pass energy over the margin between the target power and the steady power:

- line rate: 154.95 nJ / (0.65 x 256.79 - 145.48) mW = 7.23 us, about 9,650 cycles;
- idle: 155.08 nJ / (0.30 x 247.13 - 45.40) mW = 5.40 us, about 7,200 cycles.

The plan estimated about 8,700 and 5,100 cycles, from its estimates of about 142 and 32 mW at 65,536-cycle
epochs against the 148.6 and 48.6 mW measured. The idle figure moved most, because the registers and clock
trees draw at idle what they drew in release 3.0.

What else pays
--------------

At idle the block still draws 45.4 mW: clock trees 11.1 mW, registers 23.5 mW, leakage 7.3 mW and logic 3.5
mW. The largest register groups in the steady windows (tiles summed over four instances):

============================================  ==========  ===============  ===============
Register group                                Flops       Line rate (mW)   Idle (mW)
============================================  ==========  ===============  ===============
tile register-file read data, sketch rows     640 a tile  4.36             4.29
tile register-file read data, drop ways       256 a tile  1.83             1.71
tile recent-decision list (``u_insert``)      192 a tile  1.29             1.29
tile window register (``window_data``)        128 a tile  1.21             0.86
tile sketch ``result`` and ``retire_value``   160 a tile  1.27             1.08
spine pass-through stations 1 and 2           1,088       1.72             1.72
spine stream beat register                    512         0.99             0.86
spine window stations                         512         1.15             0.86
spine window cutter                           512         1.09             0.86
spine statistics counters, low and high       576         0.96             0.96
============================================  ==========  ===============  ===============

- The register-file read data registers, 896 a tile, capture on every cycle and draw 6.0 mW of the block at
  idle, nearly all of it their clock pins. They are the next candidate, worth about 6 mW or 2.4% of release
  3.0's block. Gating them would put 896 flops a tile on gated clock branches, among them the read data
  registers of the sketch loops, whose clock spread is held to 15 ps.
- The window and stream registers, the tile's ``window_data`` and the spine's beat register, window cutter
  and window stations, draw 3.4 mW at idle.
- The pass-through stations draw 1.7 mW at any load and have no enable by the specification.

We made no further change, because both targets are met with margin.

Sign-off workload
-----------------

Sign-off gives 61.81 mW a tile, 52.02 mW of it register files, and 264.65 mW for the block, which counts
each tile at its own bench's power (runs lane_tile_signoff_16 and flood_detector_signoff_15). Release 3.0
gave 61.72, 52.02 and 264.43 mW. The register files draw exactly as in release 3.0, because the locked tile
bench changes the epoch every 500 and 700 cycles, so a pass runs nearly all the time and every slot carries a
full operation. That workload therefore stays the worst case for static IR drop, and a pass at idle after an
epoch change is the same activity for about 1,024 cycles.

Not checked
-----------

- Glitch power, since the activity comes from a simulation without cell delays.
- One seed (1). The tiles are identical because all lanes see the same window.
- The pass-through bus carries no traffic, and the register port is idle except for the ``EPOCH`` write.
- Only TT. The register files have a typical view only, so their figures are estimates.
- The sign-off workload was not broken down by class for release 3.1 (``make power-read-signoff`` was not
  run).
