lane_tile_power_1
=================

Power and static IR drop of the routed tile (design review finding R7), from the second sign-off run of
lane_tile_signoff_1. The run of lane_tile_hold_1, with 751 more hold buffers, read 51.50 mW and the same
drop. Activity comes from the top-level testbench's workload run (``+test=workload``,
3,501 ns at 889 ps), taken at the instance ``u_tile_nw``, with the extracted parasitics, at the typical
corner.

The register files have no power view of their own beyond Liberty, which charges 1.345 pJ on each edge of
each clock pin. Sign-off takes that figure and nothing is added on top, so the drop is judged at the
Liberty power, which is above the requirements' estimates.

=============================  ==============  ==============
Figure                         Tile            Per macro
=============================  ==============  ==============
Total power (mW)               51.39
Register files (mW)            43.75           2.79 to 3.49
of which 64x64 ways (mW)       12.35           3.08 to 3.10
of which 128x64 sketch (mW)    31.40           2.79 to 3.49
Clock network (mW)             1.82
Registers (mW)                 4.10
Logic (mW)                     1.73
Leakage (mW)                   1.82            0.13
Requirements' estimate (mW)    29.8            1.2 and 2.5
Static IR drop                 0.77% (5.4 mV)
=============================  ==============  ==============

The register files take 85% of the tile's power. A free-running macro would draw about 6.1 mW (four
clock edges a cycle at 1.125 GHz), so the per-access gates halve it in this workload. The 64x64 ways draw
as much as the sketch macros because every examined window and every scrub slot reads all four ways, and
their Liberty charges the same energy per clock edge.

The drop of 0.77% is within the tile's share of 1%. Sign-off fed each rail over its 22 pin shapes on M6,
as the parent's M7 straps will, so the parent's own drop comes on top within its 2%.

Unchecked: glitch power (the activity comes from a run without cell delays), and whether the workload is
the heaviest traffic the port can see. Current density is not judged.
