own_checks_3
============

The project's own checks on the layouts of release 1.1, in ``make signoff`` on the fresh clone of
lane_tile_signoff_6 and flood_detector_eco_signoff_1 (``make flat-timing checks``), with the ECO'd top as
the top. ``make checks-selftest`` followed on the same build.

.. code-block:: text

   PASS flat func slow: setup WNS 66.3 ps TNS 0.0 ps, hold WNS 25.0 ps TNS 0.0 ps, hold through the tiles' scan pins 73.2 ps
   PASS flat func fast: setup WNS 272.4 ps TNS 0.0 ps, hold WNS 7.4 ps TNS 0.0 ps, hold through the tiles' scan pins 33.3 ps
   PASS flat bist slow: setup WNS 66.3 ps TNS 0.0 ps, hold WNS 25.0 ps TNS 0.0 ps, hold through the tiles' scan pins 73.2 ps
   PASS flat bist fast: setup WNS 272.4 ps TNS 0.0 ps, hold WNS 7.4 ps TNS 0.0 ps, hold through the tiles' scan pins 33.3 ps
   PASS flat shift slow: setup WNS 218.1 ps TNS 0.0 ps, hold WNS 25.0 ps TNS 0.0 ps, hold through the tiles' scan pins 73.2 ps
   PASS flat shift fast: setup WNS 526.3 ps TNS 0.0 ps, hold WNS 7.4 ps TNS 0.0 ps, hold through the tiles' scan pins 33.3 ps
   SCAN SHIFT PASS: 4 chains
   SCAN SHIFT PASS: 24 chains
   RESET X PASS: 556 core and 115 register cycles after reset, 40 verdicts (23 drops), no unknown control output
   RESET X PASS: 556 core and 115 register cycles after reset, 40 verdicts (23 drops), no unknown control output
   pass whole design: 59850 cells, 1173 SLVT (2.0%, at most 25%)
   PASS macro slack: 14 macros, worst setup slack 249.0 ps at rows[2].u_row.macros[1].u_ram.u_macro/wmask_in[47] (at least 45 ps)
   pass VDD: tile 0.527% + top 1.677% = 2.204% (at most 3.0%)
   pass VSS: tile 0.773% + top 1.696% = 2.469% (at most 3.0%)
   pass tile fast: macro clock pins lead the register leaves by 38.7 ps at worst, 47.0 ps on the mean (at least 30)
   pass top fast: u_tile_se pin 73.5 + insertion 146.0 = 219.5 ps, -0.8 ps from the spine mean (within 30)
   pass: VDD has 39 bump pads, 234 source points on its M9 straps
   pass: VSS has 39 bump pads, 234 source points on its M9 straps
   PASS: 1841 pins of the three neighbours in order, each pass-through bit at one x on both edges
   STAT CARRY PASS: the high word carries, is latched by the low read and a read at the carry is consistent
   pass: eco/removed_fill.txt lists the 35 fill cells that the ECO removed, and only fill
   ECO START PASS: build/flood_detector/final/flood_detector.def is release 1.0's top
   ECO MUTANTS PASS: 14 of 14 mutants of the changed logic caught

The two four-state lines are the RTL of release 1.0 and the ECO's routed netlist with the tile's; the
second watches ``verdict_drop`` and reads ``MODE``. The scan shift ran on the ECO netlist, where chain 16
holds 581 flops and does not invert. Every figure but the shift setup equals own_checks_2's. The worst flat
setup in shift, +218.1 ps (+257.0 ps in release 1.0), is the register read path from
``u_reg_bridge.access_address[3]`` to ``u_reg_bridge.read_held[8]``, which the constraints bound at 889 ps
between the two clocks in every mode; the ECO's OR gate on read data bit 8 (``eco_read_bit8``) lies on it.
In func the same path is not the worst.

All fourteen mutants of the changed logic were caught by ``+test=detect_only``, among them a drop gate that
takes the mode one cycle late (caught at the C+2 verdict) and a ``DROPPED`` that counts only all-lane hits
(caught by the two-lane packets).

``make checks-selftest`` on the same build showed the checks failing on each of their fifteen bad inputs
from tests/cases: the eleven of own_checks_2 and the four of release 1.1, a MODE register without reset
(four-state on the netlist, 24 unknown control outputs), a logic cell in the removed-fill list, a start with
one moved cell, and a mutant that changes no function. Unchecked here: the scan shift and four-state simulations run without cell delays.
