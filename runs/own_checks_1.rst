own_checks_1
============

The project's own checks on the routed tile of lane_tile_hold_1 and the routed top of
flood_detector_signoff_4 (``make checks`` and ``make flat-timing``), with the top's IR figure taken from
the sign-off report of flood_detector_signoff_4. Every check passed.

.. code-block:: text

   SCAN SHIFT PASS: 4 chains                      (tile: 4 x 586 flops)
   SCAN SHIFT PASS: 24 chains                     (16 x 586 in the tiles, 6 x 580, 574 and 70 in the spine)
   RESET X PASS: 529 core and 109 register cycles after reset, 40 verdicts (23 drops), no unknown control output
   pass whole design: 63819 cells, 1147 SLVT (1.8%, at most 25%)
   pass VDD: tile 0.539% + top 1.647% = 2.185% (at most 3.0%)
   pass VSS: tile 0.770% + top 1.747% = 2.518% (at most 3.0%)
   pass tile fast: macro clock pins lead the register leaves by 36.7 ps at worst, 45.1 ps on the mean (at least 30)
   pass top slow: u_tile_nw pin 152.4 + insertion 247.6 = 400.0 ps, +11.2 ps from the spine mean (within 30)
   PASS flat func slow: setup WNS 89.4 ps TNS 0.0 ps, hold WNS 28.3 ps TNS 0.0 ps
   PASS flat func fast: setup WNS 279.3 ps TNS 0.0 ps, hold WNS 4.8 ps TNS 0.0 ps

The worst setup slack at a register-file pin is 253.8 ps (a 128x64 write mask input), against the
45 ps that the specification asks for. Every check was also seen to fail on its bad input
(``make checks-selftest``).

Flat hold at FF is the thinnest figure: 4.8 ps, where the tile alone keeps
10.3 ps. Chain inversion is none, since every chain has an even number of QN stages.
