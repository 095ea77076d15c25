clock_skew_1
============

The clock spread of related registers at 750 ps, measured by the clock checks (``make check-clock-lane_tile``
and ``check-clock-flood_detector``) on three layouts, and the changes to the top's tree that followed. The
targets are those of *Flood detector specification*, section Clocking: at most 15 ps at SS for each sketch
row's loop, the statistics counters, and each station-1 register with the station-2 register that it feeds.

The first 750 ps top (commit ``216a46e``, the counters still on the port net) spread its counters over
26.5 ps: 63 flops of the high words of counters 4, 5, 10 and 11 stood on four leaves that arrived about
21 ps before the rest. Its stations, judged then as one group, spread 29.2 ps, because the leaves arrive
later the farther they stand from the spine, while the registers of one leaf lay within 1.7 ps.

The counters were then hung on a branch of their own (commit ``b343b4e``). The tree builder balanced the
branch to 1.2 ps, but took the branch root's input as one more sink, so the counters arrived 105.2 ps after
the spine's mean. That moved the mean arrival from which the port budgets count away from the tiles', and
flat timing read hold 3.6 ps short at FF on the pass-through inputs into station 1, where the top alone had
kept its 5 ps margin:

.. code-block:: text

   FAIL flat func fast: setup WNS 176.8 ps TNS 0.0 ps, hold WNS -3.6 ps TNS -88.5 ps, clock arrival:
     spine 230.4 ps, u_tile_nw 217.6 ps, ...
   FAIL top slow: station pairs spread 15.2 ps over 544 flops (at most 15)

The fix (commit ``dc9150c``) moves the root's input up the trunk after the tree, to the net that is the
branch's delay earlier ("Counter branch: 105.2 ps after the spine's mean, root moved to clknet_6_1_0_clk,
now -2.5 ps"), and builds the station leaves from pairs, so that both ends of a hop share a leaf.

=====================================  ==============  ==============  ==============
Figure at SS                           ``216a46e``     ``b343b4e``     ``dc9150c``
=====================================  ==============  ==============  ==============
Sketch loop, worst row                 9.1 ps          8.7 ps          8.7 ps
Counters, 780 flops                    26.5 ps         2.4 ps          2.3 ps
Station pairs, 544                     8.1 ps          15.2 ps         0.9 ps
Tile clock pins from the spine mean    not read        -12.9 to -16.8  +7.0 to +8.7
Flat hold at FF                        not run         -3.6 ps         +3.2 ps
=====================================  ==============  ==============  ==============

The first column's station figure is the pairs' worst offset, read from the same layout before the check
judged pairs. The third column is run flood_detector_signoff_12.
