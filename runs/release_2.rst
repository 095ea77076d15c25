release_2
=========

Release 1.1, built from commit ``6f1875f`` on a fresh clone with build/ empty. ``make signoff
SIGNOFF_JOBS=8`` rebuilt release 1.0 from rtl/, applied the patches of eco/ to a copy of the RTL, bench and
model, synthesized the patched RTL, ran the ECO on the routed 1.0 top (flood_detector_eco_1), streamed and
extracted the ECO'd top, wrote the views and the hand-off, and judged the tile and the ECO'd top with
``--record`` (lane_tile_signoff_6, flood_detector_eco_signoff_1), followed by flat timing and the own checks
(own_checks_3); it took 34.7 minutes on 15 cores, while the landing checks ran beside it for the first 15.
``make release SIGNOFF_JOBS=8`` then ran the release bars on the same layouts, each level in a folder of its
own (``build/signoff/lane_tile_release``, ``build/signoff/flood_detector_eco_release``), in 29.8 minutes,
and ``make checks-selftest`` ran beside it.

Verdicts
--------

.. code-block:: text

   lane_tile           make signoff   SIGNOFF PASS lane_tile: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   lane_tile           --release      SIGNOFF PASS lane_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   flood_detector_eco  make signoff   SIGNOFF PASS flood_detector_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   flood_detector_eco  --release      SIGNOFF PASS flood_detector_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

In the release runs the record check held every figure to runs/signoff.csv (17 items at the tile, 20 at
the ECO'd top), the ECO'd top's frozen check found no change to pins, pin order, outline or placement, its
goals held (22 cells added; none moved, removed or resized), and its levels check found the tile's run
PASS. The clone stood outside the project's parent folder, so no run there compared the lock; ``signoff
lock`` on the same commit in the working checkout gave LOCK PASS. After these runs ``git status`` in the
clone was clean: the pictures, the generated tables and runs/signoff.csv came out as committed.

Figures
-------

==================  ======  ==========  ===  =======  ===  ======  =========  =========
Level               Stage   WNS         TNS  Hold     DRC  Cells   Cell area  Die area
==================  ======  ==========  ===  =======  ===  ======  =========  =========
lane_tile           GDS     +188.6 ps   0    +7.4 ps  0    9,928   1,602.1    9,704.7
flood_detector_eco  GDS     +71.0 ps    0    +8.6 ps  0    20,138  2,877.1    67,520.4
flat, 4 tiles       timing  +66.3 ps    0    +7.4 ps  -    59,850  -          -
==================  ======  ==========  ===  =======  ===  ======  =========  =========

Areas are in um2, WNS at SS and hold at FF in every mode. Against release 1.0 (release_1) the top gained 22
cells and 2.1 um2 of cell area, lost 0.1 ps of setup and 0.5 ps of hold slack, and flat timing is unchanged
in func and bist. Own checks (own_checks_3): flat timing in func, bist and shift at SS and FF, scan shift of
all 24 chains, four-state reset on the RTL and on the ECO netlist, SLVT 2.0%, macro-pin slack 249.0 ps, IR
split 2.20% and 2.47%, clock lead and tile insertion, bump sites, neighbour pin orders, the statistics
carry, the ECO's fill and start, and 14 of 14 mutants of the changed logic, all PASS; ``make
checks-selftest`` showed the checks failing on each of their fifteen bad inputs.

What changed from release 1.0
-----------------------------

- Function: ``MODE`` (0x0018, bit 0 ``DETECT_ONLY``, cleared by ``rst_n``) and ``VERSION`` (0x001C, 0x0000_0101).
  In detect-only mode ``verdict_drop`` is 0 from the verdict two cycles after the write's access, and
  ``DROPPED`` counts verdicts with any lane hit in both modes (*Flood detector interface*, section Release
  1.1). Software for release 1.0 sees release 1.0's behaviour.
- RTL and bench: a patch in eco/ that make applied to a copy of rtl/, tb/ and model/, which stayed at release
  1.0. The patched bench added ``+test=detect_only`` and ran ``mixed`` and ``table`` in detect-only mode.
- Layout: the ECO (flood_detector_eco_1) added 22 cells in the spine (the ``MODE`` flop, 19 gates, a scan
  inverter and one hold delay cell) in place of 35 fill cells, moved, resized or removed no cell of release
  1.0 and rerouted 54 nets. The tile, floorplan, pins, clock tree and grid are release 1.0's. Scan chain 16
  is one flop longer (581).
- Slack: at the top, setup went from +71.1 to +71.0 ps at SS and hold from +9.1 to +8.6 ps at FF. Flat
  timing in func is unchanged (+66.3 ps, +7.4 ps), and flat shift setup went from +257.0 to +218.1 ps.
- Hand-off: the ECO'd top's views, and shift-mode timing views of both levels.

The ECO'd top's configuration (``signoff/flood_detector_eco.toml`` at ``6f1875f``) included the locked
limits and froze pins, pin order, outline and placement from the final DEF of the 1.0 top, with the goals
no cell moved, removed or resized and 22 cells added. ``make check-eco-fill`` held the removed cells to fill
(``eco/removed_fill.txt``), and ``make check-eco-start`` held the ECO's start to the fingerprint of the 1.0
top built from release 1.0's commit. At that commit ``make signoff-1.0`` signs off release 1.0's top in
place of the ECO'd one (flood_detector_signoff_7).

Open at release
---------------

- The ECO's removed fill is not under ``[frozen] except``, for the reason in flood_detector_eco_signoff_1.
- The ECO rerouted one net beyond those whose pins it changed: the detailed router moved two short pieces of
  ``_00473_``, whose M2 crossed the new flop's pins (flood_detector_eco_1).
- The top's control mutants met their bar exactly (14 of 20). The survivors are a statistics counter's high
  bit, which no bench run reaches (the carry has its own test, ``make check-stat-carry``), a statistics
  read decode, one bit of a tile's scrub pointer and three BIST state decodes in two tiles.
- The top held 3,538 hold cells from its flow and one from the ECO, most on input ports, where the port
  budget's minimum delay of 0 meets derates on both clock paths (flood_detector_hold_1).
- Flat hold was +7.4 ps at FF, on a scan hop inside each tile.
- In the workload's main phase only the windows that should hit are visible at the ports, so the
  unexamined-window figure rests on its closing burst at threshold 1.
- The traffic manager's pin order and x positions were interim.

``make ci`` on a clean clone of ``6f1875f`` took 14.9 minutes on 15 cores with eight sign-off jobs, while a
whole sign-off run shared the machine (12.3 minutes for release 1.0, alone).

Not run or not judged
---------------------

- The lock, inside the clone (see above).
- The removed fill under ``[frozen] except``: the check does not count fill (flood_detector_eco_signoff_1).
- The DRC deck ran on a sample of each die's windows, as the sign-off command does at these sizes.
- LVS traces metal and vias to the cells' pins; ASAP7 has no device extraction deck.
- Figures at the register files' pins, power and IR drop rest on their typical-only view and are estimates.
- The scan shift and four-state simulations run without cell delays.
- The sign-off command's mutant draw does not fall on the changed lines; the changed logic's own mutants
  ran in the simulator (own_checks_3).
