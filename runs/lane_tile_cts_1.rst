lane_tile_cts_1
===============

Clock tree of the tile and the lead of the register-file clock pins over the registers (design review
finding R8). The register files sit behind their per-access clock gates, so their clock pins are the gate
outputs. The lead is measured by ``flow/lane_tile/report_clock.tcl`` (``make report-clock-lane_tile``) at
each corner, one corner a session, as the registers' latency less the register files' clock pin latency.
The worst lead pairs the earliest register with the latest register-file pin.

First tree
----------

We first built one tree from the clock port with the tree builder's own settings, on the placed
database of lane_tile_place_3. The builder balanced the register files against the registers, so they
had no lead at all:

.. code-block:: text

   fast: register leaves 2344: latency 98.5 / 102.1 / 108.6 ps (min / mean / max)
   fast: macro lead 0.2 ps mean, -9.3 ps worst
   fast: macro inputs 1752: worst hold -12.5 ps, 27 below 0, worst setup 525.4 ps
   FAIL: fast: the macro clock pins lead the register leaves by -9.3 ps, under 30.0

The x1 clock gate of the RTL also drives the 25 fF clock pin of its register file with 310 ps of slew
at SS, over the 227 ps limit of that pin.

Fix
---

``flow/lane_tile/clock_branches.tcl`` runs before the tree is built:

- each clock gate becomes the x5 gate and moves next to the pin it drives;
- the port feeds a macro branch (a BUFx16f root and the 28 gates) and a register branch (five BUFx2 in
  series and a BUFx12 root, then the 2,344 registers);
- the tree builder balances each branch on its own (``-clk_nets``), with ``-max_skew 30``.

With ``-max_skew 15`` the builder evened the macro branch to 1 ps by delaying its early gates, which
cost 7 ps of lead (31.4 ps worst at FF after the tree). At 30 ps it keeps both trees within 5 ps.

Results
-------

Latencies and slacks on the extracted routed layout (the flow's own parasitics), func mode:

=====================================  ============  ============  ============
Figure                                 First tree    After, SS     After, FF
=====================================  ============  ============  ============
Register latency, mean (ps)            102.1 (FF)    249.3         146.0
Register-file clock pin latency (ps)   101.9 (FF)    164.9         98.9
Lead, mean (ps)                        0.2 (FF)      84.4          47.0
Lead, worst (ps)                       -9.3 (FF)     76.8          38.7
Hold at register-file inputs (ps)      -12.5 (FF)    +99.8         +26.6
Register-file inputs under 0 hold      27            0             0
Setup at register-file inputs (ps)     +525.4 (FF)   +249.0        +512.9
Clock gate output slew at SS (ps)      310           70            n/a
=====================================  ============  ============  ============

The first tree's figures are on placement parasitics. The clock leaves the x5 gate with 70 ps of slew at
SS, and sign-off reads 22.8 ps as the worst register clock slew at the typical corner.

Hold repair added 632 buffers (524 after the tree, 108 after global routing), and none of them drives a
register-file pin. The plan had budgeted about one hold cell a register-file input (1,752 inputs). The
buffers that were added serve flops: 186 data inputs behind the input ports, whose minimum delay of 0
counts from the mean clock arrival, and 117 scan inputs. The other 329 drive further hold buffers or
buffers.

The cost is insertion delay. Sign-off puts the mean clock arrival at the registers at 229 ps (SS),
170 ps (TT) and 136 ps (FF), against about 172 ps at SS for the first tree, and the parent's tree must
reach the tile's clock pin that much earlier than its own registers.

Unchecked: the lead is not judged by sign-off itself; ``report-clock-lane_tile`` fails at the fast corner
under 30 ps, and was seen to fail on the first tree.
