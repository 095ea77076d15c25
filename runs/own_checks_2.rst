own_checks_2
============

The project's own checks on the layouts of release 1.0, from the fresh clone of lane_tile_signoff_5 and
flood_detector_signoff_6 (``make flat-timing checks``).

.. code-block:: text

   PASS flat func slow: setup WNS 66.3 ps TNS 0.0 ps, hold WNS 25.0 ps TNS 0.0 ps, hold through the tiles' scan pins 73.2 ps
   PASS flat func fast: setup WNS 271.1 ps TNS 0.0 ps, hold WNS 7.4 ps TNS 0.0 ps, hold through the tiles' scan pins 32.0 ps
   PASS flat bist slow: setup WNS 66.3 ps TNS 0.0 ps, hold WNS 25.0 ps TNS 0.0 ps, hold through the tiles' scan pins 73.2 ps
   PASS flat bist fast: setup WNS 271.1 ps TNS 0.0 ps, hold WNS 7.4 ps TNS 0.0 ps, hold through the tiles' scan pins 32.0 ps
   PASS flat shift slow: setup WNS 257.0 ps TNS 0.0 ps, hold WNS 25.0 ps TNS 0.0 ps, hold through the tiles' scan pins 73.2 ps
   PASS flat shift fast: setup WNS 550.3 ps TNS 0.0 ps, hold WNS 7.4 ps TNS 0.0 ps, hold through the tiles' scan pins 32.0 ps
   SCAN SHIFT PASS: 4 chains
   SCAN SHIFT PASS: 24 chains
   RESET X PASS: 529 core and 109 register cycles after reset, 40 verdicts (23 drops), no unknown control output
   pass whole design: 59828 cells, 1173 SLVT (2.0%, at most 25%)
   PASS macro slack: 14 macros, worst setup slack 249.0 ps at rows[2].u_row.macros[1].u_ram.u_macro/wmask_in[47] (at least 45 ps)
   pass VDD: tile 0.527% + top 1.677% = 2.204% (at most 3.0%)
   pass VSS: tile 0.773% + top 1.696% = 2.469% (at most 3.0%)
   pass tile fast: macro clock pins lead the register leaves by 38.7 ps at worst, 47.0 ps on the mean (at least 30)
   pass top fast: u_tile_se pin 73.5 + insertion 146.0 = 219.5 ps, -0.8 ps from the spine mean (within 30)
   pass: VDD has 39 bump pads, 234 source points on its M9 straps
   pass: VSS has 39 bump pads, 234 source points on its M9 straps
   PASS: 1841 pins of the three neighbours in order, each pass-through bit at one x on both edges
   STAT CARRY PASS: the high word carries, is latched by the low read and a read at the carry is consistent

Flat timing reads both netlists with their extracted parasitics in every mode at SS and FF and fails on any
negative slack or unannotated driver. Its worst setup is the 48-bit statistics counter in the spine
(``u_csr_block.g_counter[11]``), as at the top alone.

Worst flat hold
---------------

In own_checks_1 the worst flat hold was +4.8 ps at FF, on ``ptb_in_data[273]`` into the first pass-through
station. That input's minimum delay of 0 counts from the register nearest the mean clock arrival, which in
flat timing is a tile register at 203 ps, while the station's leaf clocked the capturing flop at 233 ps. The
30 ps between them, 10 ps of uncertainty and 6.5 ps of hold time took almost all of the 52 ps that the input
buffer and one hold cell gave. The same path now keeps more (the rebuilt top repaired it against the tile's
new views), and the worst flat hold is +7.4 ps, on a scan hop inside each tile
(``u_table.read_epoch[6]`` to ``rows[4].u_row.macros[0].u_ram.read_data[6]``, SI). It reads the same in the
tile alone (lane_tile_signoff_5): the hop crosses two clock leaves about 30 ps apart, and the tile's repair
keeps 8 ps in hand (lane_tile_hold_2). The hops through the tiles' scan pins keep +32.0 ps at FF.

``make checks-selftest`` on the same build showed each of the eleven checks failing on its bad input from
tests/cases (scan enable tied low, a delay line without reset, an all-SLVT tile, slow cells at the macros,
3.23% IR, a short macro lead, a late tile clock, a source point off its strap, two pass-through pins
swapped, a tile port without a budget, a counter without its carry). Unchecked here: the scan shift and
four-state simulations run without cell delays.
