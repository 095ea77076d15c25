flood_detector_signoff_13
=========================

``make signoff`` of release 3.0 on the working checkout at commit ``4470365``, after the tile's spare groups
moved to the end of its tree stage (run spares_tile_2): both levels built again from their sources, signed
off with ``--record`` and the lock compared, then flat timing and every own check. The tile was signed off
as lane_tile_signoff_14, the top as flood_detector_signoff_13, and the own checks ran as own_checks_11.

.. code-block:: text

   SIGNOFF PASS lane_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS flood_detector: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS flat func slow: setup WNS 67.6 ps TNS 0.0 ps, hold WNS 11.9 ps TNS 0.0 ps, ...
   PASS flat func fast: setup WNS 169.8 ps TNS 0.0 ps, hold WNS 1.4 ps TNS 0.0 ps, ...
   PASS macro slack: 14 macros, worst setup slack 119.6 ps at rows[4].u_row.macros[0].u_ram.u_macro/wdata_in[61]
   pass VDD: tile 0.416% + top 1.284% = 1.699% (at most 3.0%)
   pass VSS: tile 0.393% + top 1.315% = 1.708% (at most 3.0%)
   PASS lane_tile reach: worst input340 at 18.33 um from spare_0, at most 20 um
   PASS flood_detector reach: worst _13944_ at 18.49 um from spare_8, at most 20 um

.. list-table::
   :header-rows: 1
   :widths: 30 30 20 20

   * - Figure
     - Release 2.2 at 889 ps (tile, top)
     - lane_tile
     - flood_detector
   * - Setup at SS
     - +169.8 ps, +43.3 ps
     - +72.4 ps
     - +77.6 ps
   * - Hold at FF
     - +9.3 ps, +4.3 ps
     - +7.8 ps
     - +4.5 ps
   * - Static drop of the level, VDD / VSS
     - 0.78% / 0.68%, 1.80% / 1.72%
     - 0.42% / 0.39%
     - 1.28% / 1.32%
   * - Power at TT on the workload
     - 52.3 mW, 223.6 mW
     - 61.7 mW
     - 264.4 mW
   * - Placed cells
     - 9,892, 18,710
     - 9,824
     - 19,006
   * - Spare groups, worst reach
     - 15 and 19.60 um, 25 and 18.49 um
     - 17, 18.33 um
     - 23, 18.49 um
   * - Cell area after routing
     - 1,602.8 um2, 2,766.8 um2
     - 1,600.0 um2
     - 2,810.2 um2
   * - Utilization after routing
     - 58.4%, 84.8%
     - 58.3%
     - 84.9%
   * - Hold cells
     - 351, 2,199
     - 325
     - 2,132
   * - SLVT share
     - 2.0%, 2.0%
     - 1.6%
     - 3.9%
   * - Mutants, all and control
     - 27 of 30 and 18 of 20, 30 of 30 and 17 of 20
     - 27 of 30, 18 of 20
     - 29 of 30, 18 of 20

The worst setup paths are the sketch loop into ``rows[3].result`` in the tile (+72.4 ps), and at the top
the pass-through bus into station 1 (+77.6 ps) and the low half of counter 7 (+82.2 ps). Flat timing across
both levels passes in every mode: setup +67.6 ps at SS in ``func`` and ``bist`` and +123.0 ps in ``shift``,
hold +1.4 ps at FF and +11.9 ps at SS. The flat hold at FF is 3.1 ps under the top's own +4.5 ps, on the
pass-through inputs into station 1 (``ptb_in_data[368]``), whose budgets count from a register near the
mean clock arrival. The flat session picks that register among both levels' registers, and the top alone
among the spine's.

Hold cells by cause: tile 294 on input port paths, 28 on scan hops and 3 others; top 1,945, 43 and 144.

The own checks passed: scan shift of the 4 tile chains and all 24 chains (586 flops a tile chain, 581 and
70 in the spine), four-state reset on the RTL and on the routed top, SLVT 2.4% over the whole design,
macro slack 119.6 ps, the tile's macro lead 44.8 ps at FF, the tiles' clock pins within 13.5 ps of the
spine mean at SS, the sketch loops within 6.9 ps, the counters within 2.3 ps and the station pairs within
0.7 ps at SS, 30 bump pads a rail, the neighbours' pin orders, the statistics carry and counters with the
counter proof, 14 of 14 detect-only and 13 of 13 exempt mutants, and the spare groups of both levels.
Mutant survivors are those of run flood_detector_signoff_12.
