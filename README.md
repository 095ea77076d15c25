# Flood detector

A payload-repetition flood detector for one 400GbE port, in ASAP7 at 889 ps (1.125 GHz). Packets arrive as a
512-bit stream, one beat a cycle with no backpressure. The spine parses Ethernet, one VLAN tag and option-free
IPv4/UDP and cuts four 16-byte payload windows. Each goes to a hardened lane tile, `lane_tile`, which folds it
into a 64-bit signature, looks it up in a four-way drop table and counts it in a count-min sketch of five rows,
and inserts it into the table when the sketch minimum reaches the threshold. The top level, `flood_detector`,
returns one verdict per packet 11 cycles after its first beat, carries a neighbour's 544-bit bus through two
register stations, and holds configuration, statistics, memory BIST and a detect-only mode behind a register
port on its own clock. The specification, interface, design review, integration and test access notes are in doc/.

![Placed top level of release 2.0](doc/flood_detector_layout.png)

The top of release 2.0 (257.63 x 198.18 um), its placed cells coloured by unit, drawn from the final DEFs by
`make pictures`: the tiles with their register files, the spine and the stations in the west channel.

## Targets

Release 2.0 figures from its release run on a fresh clone of commit `e21adfe` (runs/release_3.rst), whose
`make signoff` gave the figures of flood_detector_signoff_8 and own_checks_4. Figures at the register files
are estimates.

| Target | Required | Achieved | Evidence |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, OCV 5% | 889 ps | setup tile +167.6 ps, top +76.0 ps | tile and top sign-off |
| Hold at FF, 10 ps uncertainty | >= 0 | tile +9.4 ps, top +4.4 ps | tile and top sign-off |
| Flat timing, func, bist and shift | >= 0 | setup +70.4 ps at SS, hold +5.1 ps at FF | own checks |
| Throughput, verdict and pass-through latency | 1 packet a cycle, <= 12 and exactly 2 cycles | 1.000 (0 windows unexamined), 11 and 2 | top sign-off, bench |
| BIST, all 56 macros at speed | < 20,000 cycles | 2,093 at the register port | top sign-off, bench |
| Setup slack at macro pins, SS | >= 45 ps | 285.2 ps worst | own checks |
| SLVT share | <= 25% | 2.1% (tile 2.2%, spine 1.9%) | own checks |
| Static IR drop, VDD and VSS | tile 1%, top 2%, both 3% | tile 0.62% and 0.73%, top 1.80% and 1.72%, both 2.42% and 2.45% | sign-off, own checks |
| Scan chains | <= 1,600 flops, each shifts | 586 a tile chain, 575 to 580 and 70 in the spine, all 24 shift | own checks |
| Mutants, all and control | 85%, 70% | tile 27 of 30 and 18 of 20, top 28 of 30 and 14 of 20 | tile and top sign-off |
| Coverage, lines and branches | 90% | 100% and 100% at both levels | tile and top sign-off |
| Die area | tile <= 9,705 um2, top <= 56,000 um2 | 9,704.1 um2, 51,057.9 um2 (24.4% below release 1.0) | tile and top sign-off |
| Cells | about 99,000 placed, 48 SRAMs | 57,586 placed (4 x 9,685 + 18,846), 56 SRAMs | tile and top sign-off |
| Hold cells (release 1.1: tile 632, top 3,538) | none | tile 329, top 2,637 | make hold-cells |
| Power, workload at TT | none | tile 52.3 mW, block 223.8 mW | tile and top sign-off |

## Releases

| Release | Commit | Verdicts | What changed |
|---|---|---|---|
| 1.0 | `bfcc7ec` | SIGNOFF PASS tile and top, in `make signoff` and the release runs (runs/release_1.rst) | both levels from the RTL to GDS on a 296.30 x 227.88 um outline |
| 1.1 | `6f1875f` | SIGNOFF PASS tile and ECO'd top, in `make signoff` and the release runs (runs/release_2.rst) | detect-only mode (`MODE`, `VERSION`), made as a functional ECO of 22 cells on the routed 1.0 top |
| 2.0 | `e21adfe` | SIGNOFF PASS tile (29 checks) and top (30 checks) in the release runs of a fresh clone, after `make signoff` passed both with every own check (runs/release_3.rst) | 1.1's function from rtl/ on a 257.63 x 198.18 um outline: tile in two macro bands with wider M6 supply pins, 40 um spine with the stream on M5 and M7, chains ordered by clock leaf, hold repaired once after routing |

Releases 1.0 and 1.1 are rebuilt from their commits: `git checkout bfcc7ec` or `git checkout 6f1875f`, then
`make signoff` with build/ empty (at `6f1875f` it builds the 1.0 top and its ECO).

## Building

| Command | Result |
|---|---|
| `make` | both levels from the RTL to GDS, views, hand-off folder, pictures, floorplan study, hold cells, flat timing |
| `make ci` | the landing checks, the test command that CI runs |
| `make signoff` | `make`, the sign-off command on the tile and the top with `--record`, flat timing and the own checks |
| `make release` | the release bars on both levels, after `make signoff` |
| `make checks` / `make checks-selftest` | the own checks, and each failing on its bad input from tests/cases |
| `make pictures` / `make floorplan-study` | the placement pictures in doc/, and the study's picture and tables |
| `make hold-cells` | the hold-repair cells of both levels counted by cause, in build/reports/hold_cells.txt |

Only SIGNOFF PASS from the installed sign-off command `signoff` at every level, with every own check passing,
signs a release off. The project also needs the ASAP7 kit, OpenROAD-flow-scripts (`$FLOW_HOME`), the klayout
Python module and Python 3. The synthesis, layout, simulation and equivalence tools, their versions and the step
each one runs are in tools/README.rst. Build results go to build/, and the run table and records to runs/.

## Open

tb/pending, the open list, holds no row. Weaknesses and limits that stay:

- the top's static drop analysis takes each tile's current into each M6 supply pin at one point under the
  tile's centre, so the drop read at the tiles depends on that point's distance to the top's M7 straps
  (runs/flood_detector_signoff_8.rst); the tile's M6 pins were widened for it;
- 48 SRAMs and about 99,000 cells asked: five sketch rows, the most allowed, give 56 macros and 57,586 placed
  cells (*Flood detector specification*, section Measured sizes);
- the bench is locked for this release, so its surviving mutants stay (tile 3 of 30, top 2 of 30, control 6
  of 20 at the top, exactly at its bar), and no bench run faults macro 0 of sketch row 4;
- the traffic manager's pin order and x positions are interim, and they moved with the outline;
- hold is held to a 5 ps repair margin: top +4.4 ps at FF, flat +5.1 ps;
- the scan shift and four-state simulations run without cell delays, and the DRC deck judges a sample of each
  die's windows (104 of 520 at the top);
- software in detect-only mode must write `MODE` again after every core reset.
