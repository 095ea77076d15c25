release_6
=========

Release 3.0, built from commit ``6149940`` on a fresh clone with build/ empty, in a folder beside the
project's so that the lock was compared. ``make signoff`` built both levels from rtl/ at 750 ps, judged the
tile and the top with ``--record`` (lane_tile_signoff_15, flood_detector_signoff_14), then ran flat timing and
the own checks (own_checks_12); it took 27.6 minutes on 15 cores with ``SIGNOFF_JOBS=8``. ``make release``
then ran the release bars on the tile and the top, each in a folder of its own, in 25.0 minutes.

Verdicts
--------

.. code-block:: text

   lane_tile        make signoff   SIGNOFF PASS lane_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   lane_tile        --release      SIGNOFF PASS lane_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   flood_detector   make signoff   SIGNOFF PASS flood_detector: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   flood_detector   --release      SIGNOFF PASS flood_detector: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release bars add the record check, which held every main figure to runs/signoff.csv. The lock check passed in every run (the locked testbench, models and the two locked limits files equal,
and the limits included), with tb/pending empty. Every own check passed: flat timing in func, bist and
shift at SS and FF (+67.6 ps setup, +1.4 ps hold), scan shift of the 4 tile chains and all 24 chains, the
four-state reset on the RTL and the routed top, SLVT 2.4%, macro slack 119.6 ps, IR split (1.70% and
1.71%), the clock checks with the spread of related registers (sketch loops 6.9 ps, counters 2.3 ps,
station pairs 0.7 ps), 30 bump pads a rail, the neighbours' pin orders, the statistics carry and counters
and the counter proof, 14 of 14 detect-only and 13 of 13 exempt mutants, and the spare groups of both
levels. The final DEFs of both levels equal those of the working checkout's run at ``4470365``
(flood_detector_signoff_13) byte for byte, as do runs/signoff.csv, the generated spare and tile port tables
and the layout pictures.

Hand-off: ``make`` wrote the views of both levels at 750 ps (GDS, LEF, Liberty of each corner and of shift
mode, netlist, SPEF and the SDC of each mode) into the hand-off folder with its manifest, and the tile's
abstract and budget table (*Flood detector integration notes*). The tile's 190 signal pins, its size and
the top's 1,841 pins (layer, shape and place) and die equal release 2.2's, read from the final LEF and DEFs
against those of a build of ``d124b0b``, and the neighbours' pin tables written by ``make check-pin-orders``
equal the committed tables of release 2.2.

Against release 2.2
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.2 (``d124b0b``, release_5)
     - Release 3.0 (this run)
   * - Core clock
     - 889 ps (1.125 GHz)
     - 750 ps (1.333 GHz)
   * - Setup at SS: tile, top, flat
     - +169.8 ps, +43.3 ps, +35.7 ps
     - +72.4 ps, +77.6 ps, +67.6 ps
   * - Hold at FF: tile, top, flat
     - +9.3 ps, +4.3 ps, +5.0 ps
     - +7.8 ps, +4.5 ps, +1.4 ps
   * - Worst setup at a macro pin, SS
     - 271.6 ps
     - 119.6 ps
   * - Static drop, VDD: tile, top, both
     - 0.78%, 1.80%, 2.58%
     - 0.42%, 1.28%, 1.70%
   * - Static drop, VSS: tile, top, both
     - 0.68%, 1.72%, 2.39%
     - 0.39%, 1.32%, 1.71%
   * - Power at TT on the workload: tile, block
     - 52.3 mW, 223.6 mW
     - 61.7 mW, 264.4 mW
   * - Placed cells: tile, top, whole
     - 9,892, 18,710, 58,278
     - 9,824, 19,006, 58,302
   * - Hold cells: tile, top
     - 351, 2,199
     - 325, 2,132
   * - SLVT share: whole (tile, spine)
     - 2.0% (2.0%, 2.0%)
     - 2.4% (1.6%, 3.9%)
   * - Utilization after routing: tile, top
     - 58.4%, 84.8%
     - 58.3%, 84.9%
   * - Cell area after routing: tile, top
     - 1,602.8 um2, 2,766.8 um2
     - 1,600.0 um2, 2,810.2 um2
   * - Die area: tile, top
     - 9,704.1 um2, 51,057.9 um2
     - 9,704.1 um2, 51,057.9 um2
   * - Spare groups: tile, top
     - 15, 25 (6 cells used)
     - 17, 23 (all free)
   * - BIST cycles at the register port
     - 2,093 (1.86 us)
     - 2,090 (1.57 us)

Release 2.2's figures are those of its release run (release_5); its top was the metal-only change of the
2.1 top. What limits 3.0: the sketch loop of row 3 in the tile and the pass-through inputs into station 1 at
the top for setup, and the flat hold of those same pass-through inputs at FF, 3.1 ps under the top's own.
Not run: the bench sweep on the 3.0 RTL, and any gate-level run at 750 ps beyond the sign-off command's own.
