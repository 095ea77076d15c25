flood_detector_signoff_10
=========================

``make signoff`` on the working checkout at commit ``d807e4e``, the first layout of release 2.1 with the
spare groups at both levels (spares_1): both levels built from their sources, signed off with ``--record``
and the lock compared, then flat timing and every own check, the spare check and the statistics counter
bench among them. 41.4 minutes on 15 cores. The bench was that of ``d807e4e``, before the BIST runs that
fault one macro at a time.

.. code-block:: text

   SIGNOFF PASS lane_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS flood_detector: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS flat func slow: setup WNS 35.8 ps TNS 0.0 ps, hold WNS 16.3 ps TNS 0.0 ps, ...
   PASS flat func fast: setup WNS 267.3 ps TNS 0.0 ps, hold WNS 5.0 ps TNS 0.0 ps, ...
   pass VDD: tile 0.783% + top 1.799% = 2.583% (at most 3.0%)
   pass VSS: tile 0.675% + top 1.717% = 2.392% (at most 3.0%)
   PASS lane_tile reach: worst _14974_ at 19.60 um from spare_9, at most 20 um
   PASS flood_detector reach: worst _13522_ at 18.49 um from spare_9, at most 20 um

=======================================  ===================  ===================
Figure                                   lane_tile            flood_detector
=======================================  ===================  ===================
Setup at SS                              +169.8 ps            +43.3 ps
Hold at FF                               +9.3 ps              +4.3 ps
Static drop, VDD / VSS                   0.78% / 0.68%        1.80% / 1.72%
Power at TT on the workload              52.3 mW              223.6 mW
Placed cells (spares among them)         9,892 (195)          18,710 (325)
Cell area after routing                  1,602.8 um2          2,766.8 um2
Utilization after routing                58.4%                84.8%
Mutants, all and control                 27 of 30, 18 of 20   30 of 30, 16 of 20
Coverage, lines and branches             100%, 100%           100%, 100%
=======================================  ===================  ===================

The own checks passed: scan shift of the 4 tile chains and all 24 chains, four-state reset on the RTL and
on the routed top, SLVT 2.0% over the whole design, macro slack 271.6 ps, the tile's macro lead 41.9 ps at
FF, the tiles' clock pins within 6.9 ps of the spine mean, 30 bump pads a rail, the neighbours' pin orders,
the statistics carry and counters, 14 of 14 detect-only mutants and the spare groups of both levels.

The top's setup margin is 32.7 ps below release 2.0's. By the flow's final report its worst path is the
carry of a 48-bit statistics counter in the spine, from ``g_counter[11].u_counter.count[1]`` to
``count[46]``, whose launch flop is clocked 46 ps after its capture flop. The spares moved no logic of the
spine, but the top's placement and tree start from new tile views, and where the tree puts the counter's
flops decides this path. We did not steer it.
