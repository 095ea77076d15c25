own_checks_4
============

The project's own checks on the layouts of flood_detector_signoff_8 (``make flat-timing checks`` in that
run), then ``make tile-ports checks-selftest`` on the same build.

.. code-block:: text

   PASS flat func slow: setup WNS 70.4 ps TNS 0.0 ps, hold WNS 24.5 ps TNS 0.0 ps
   PASS flat func fast: setup WNS 287.5 ps TNS 0.0 ps, hold WNS 5.1 ps TNS 0.0 ps
   PASS flat shift slow: setup WNS 196.4 ps TNS 0.0 ps, hold WNS 24.5 ps TNS 0.0 ps
   PASS flat shift fast: setup WNS 523.5 ps TNS 0.0 ps, hold WNS 5.1 ps TNS 0.0 ps
   SCAN SHIFT PASS: 4 chains
   SCAN SHIFT PASS: 24 chains
   RESET X PASS: 556 core and 115 register cycles after reset, 40 verdicts (23 drops), no unknown control output
   pass lane_tile: 9685 cells, 9472 LVT, 213 SLVT (2.2%, at most 25%), 0 RVT; 14 macros and blocks
   pass flood_detector: 18846 cells, 18493 LVT, 353 SLVT (1.9%, at most 25%), 0 RVT; 4 macros and blocks
   pass whole design: 57586 cells, 1205 SLVT (2.1%, at most 25%)
   PASS macro slack: 14 macros, worst setup slack 285.2 ps at rows[1].u_row.macros[0].u_ram.u_macro/wmask_in[63] (at least 45 ps)
   pass VDD: tile 0.621% + top 1.799% = 2.421% (at most 3.0%)
   pass VSS: tile 0.730% + top 1.717% = 2.446% (at most 3.0%)
   pass tile fast: macro clock pins lead the register leaves by 44.1 ps at worst, 50.2 ps on the mean (at least 30)
   pass top slow: u_tile_sw pin 100.2 + insertion 255.0 = 355.2 ps, +22.5 ps from the spine mean (within 30)
   pass top fast: u_tile_nw pin 58.9 + insertion 148.5 = 207.4 ps, +9.3 ps from the spine mean (within 30)
   pass: VDD has 30 bump pads, 180 source points on its M9 straps
   pass: VSS has 30 bump pads, 180 source points on its M9 straps
   PASS: 1841 pins of the three neighbours in order, each pass-through bit at one x on both edges
   STAT CARRY PASS: the high word carries, is latched by the low read and a read at the carry is consistent
   DETECT-ONLY MUTANTS PASS: 14 of 14 mutants of the detect-only logic caught

Flat timing holds the bist mode to the same figures as func. The two four-state runs (RTL and the routed
netlists) printed the same line. Every selftest failed its check on its bad input, as it must.

The worst flat hold, +5.1 ps at FF, follows the 5 ps repair margin of flood_detector_hold_2. The tiles' clock
pins arrive up to 22.5 ps after the spine's mean at SS and 9.3 ps at FF, within the 30 ps that the check
allows. The bump array holds 30 pads a rail on the
smaller die, against 39.

Unchecked: cell delays in the scan shift and four-state simulations, as before.
