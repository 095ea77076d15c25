lane_tile_synth_1
=================

First synthesis of the lane tile with ``SKETCH_ROWS`` = 4, at the slow corner with LVT and SLVT cells
and the tile constraints in the layout setting (889 ps, 25 ps setup uncertainty, 5% derates and 10% on
the register files).

Synthesis counted 7,188 cells, 2,082 of them registers, in 4,242.9 um2, and estimated that the clock of
889 ps is met with 8 ps to spare once wires, the clock tree and port buffers are added. The log excerpt is
kept with the synthesis tool's notes in tools/.

===============================  ===========  ===========
Figure                           Planned      Synthesized
===============================  ===========  ===========
Cells                            about 21000  7188
Registers                                     2082
Macros                           12           12
Area with macros (um2)                        4242.9
Area of cells (um2)                           1059.4
SLVT cells                       at most 25%  1.1%
===============================  ===========  ===========

The tile comes out at about a third of the plan's estimate, almost all of the difference in logic
rather than registers. A fifth sketch row adds two macros and 983 cells (8,171 cells, 2,344 registers,
4,935.7 um2 with macros), so no value of ``SKETCH_ROWS`` within the allowed 3 to 5 reaches the planned
size. The RTL has since moved to five rows, which lane_tile_place_3 lays out.

Unchecked: the estimate's slack is not a layout figure; placement follows in lane_tile_place_1.
