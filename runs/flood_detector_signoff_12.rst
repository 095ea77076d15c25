flood_detector_signoff_12
=========================

``make signoff`` of release 3.0 on the working checkout at commit ``dc9150c``, the first at 750 ps: both
levels built from their sources (the split statistics counters, the tile's denser supply straps, the
counters' clock branch and the paired station leaves), signed off with ``--record`` and the lock compared,
then flat timing and every own check. The tile was signed off as lane_tile_signoff_13, the top as
flood_detector_signoff_12, and the own checks ran as own_checks_10.

.. code-block:: text

   SIGNOFF PASS lane_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS flood_detector: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS flat func slow: setup WNS 54.6 ps TNS 0.0 ps, hold WNS 25.1 ps TNS 0.0 ps, ...
   PASS flat func fast: setup WNS 156.9 ps TNS 0.0 ps, hold WNS 3.2 ps TNS 0.0 ps, ...
   PASS macro slack: 14 macros, worst setup slack 116.5 ps at rows[4].u_row.macros[0].u_ram.u_macro/wdata_in[62]
   pass VDD: tile 0.416% + top 1.284% = 1.699% (at most 3.0%)
   pass VSS: tile 0.393% + top 1.315% = 1.708% (at most 3.0%)
   pass top slow: counters spread 2.3 ps over 780 flops (at most 15)
   pass top slow: station pairs spread 0.9 ps over 544 pairs (at most 15)

.. list-table::
   :header-rows: 1
   :widths: 30 30 20 20

   * - Figure
     - Release 2.2 at 889 ps (tile, top)
     - lane_tile
     - flood_detector
   * - Setup at SS
     - +169.8 ps, +43.3 ps
     - +86.4 ps
     - +58.9 ps
   * - Hold at FF
     - +9.3 ps, +4.3 ps
     - +9.7 ps
     - +4.7 ps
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
     - 9,654
     - 19,411
   * - Cell area after routing
     - 1,602.8 um2, 2,766.8 um2
     - 1,591.0 um2
     - 2,842.3 um2
   * - Utilization after routing
     - 58.4%, 84.8%
     - 58.2%
     - 84.9%
   * - Hold cells
     - 351, 2,199
     - 257
     - 2,490
   * - Mutants, all and control
     - 27 of 30 and 18 of 20, 30 of 30 and 17 of 20
     - 27 of 30, 18 of 20
     - 29 of 30, 18 of 20

The worst setup paths are the sketch loop into ``rows[4].result``
in the tile (+86.4 ps), and at the top the high half of counter 7 (+58.9 ps) and the stream of the
pass-through bus into station 1 (+63.6 ps). Flat timing across both levels passes in every mode:
setup +54.6 ps at SS in ``func`` and ``bist`` and +127.9 ps in ``shift``, hold +3.2 ps at FF.

The top's hold cells rose from 2,199 to 2,490, nearly all on input port paths (2,322 against 2,009),
where the port budgets count from the spine's mean clock arrival. The tile's fell from 351 to 257.

Mutant survivors: at the top 13 (a bit of the low half's idle compare, which needs 2^24 increments and is
killed by the counter testbench, case ``stat_counter_flag_idle``), 96 (as in release 2.2) and 103 (the high
word latch of counter 1 on any low read, killed by the counter testbench, case ``stat_latch_any_read``); in
the tile 9, 13, 18, 97 and 98 as before. Lines and branches of the top bench cover 99.6% and 99.5%, because
the high half's increment needs 2^24 events; the counter testbench reaches it.

The own checks passed: scan shift of the 4 tile chains and all 24 chains (586 flops a tile chain, 581 and
70 in the spine), four-state reset on the RTL and on the routed top, SLVT 1.9% over the whole design
(tile 1.7%, spine 2.3%), macro slack 116.5 ps, the tile's macro lead 40.4 ps at FF, the tiles' clock pins
within 8.7 ps of the spine mean, the sketch loops within 8.7 ps, the counters within 2.3 ps and the
station pairs within 0.9 ps at SS, 30 bump pads a rail, the neighbours' pin orders, the statistics carry
and counters with the counter proof, 14 of 14 detect-only and 13 of 13 exempt mutants, and the spare
groups of both levels (worst reach 19.74 um in the tile and 19.22 um at the top).
