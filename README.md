# Flood detector

A payload-repetition flood detector for one 400GbE port, in ASAP7 at 889 ps (1.125 GHz). Packets arrive as a
512-bit stream, one beat a cycle with no backpressure. The spine parses Ethernet, one VLAN tag and option-free
IPv4/UDP and cuts four 16-byte payload windows. Each goes to a hardened lane tile, `lane_tile`, which folds it
into a 64-bit signature, looks it up in a four-way drop table and counts it in a count-min sketch of five rows,
and inserts it into the table when the sketch minimum reaches the threshold. The top level, `flood_detector`,
returns one verdict per packet 11 cycles after its first beat, carries a neighbour's 544-bit bus through two
register stations, and holds configuration, statistics, memory BIST and a detect-only mode behind a register
port on its own clock. The specification, interface, design review, integration and test access notes are in doc/.

![Placed top level of release 2.1](doc/flood_detector_layout.png)

The top of release 2.1 (257.63 x 198.18 um), its placed cells coloured by unit and the spare groups in black,
drawn from the final DEFs by `make pictures`: the tiles with their register files, the spine and the stations
in the west channel.

## Targets

Release 2.1 figures from its release run on a fresh clone of commit `1f6d500` (runs/release_4.rst), whose
`make signoff` gave the figures of lane_tile_signoff_10, flood_detector_signoff_11 and own_checks_7. Figures at the register files are estimates.

| Target | Required | Achieved | Evidence |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, OCV 5% | 889 ps | setup tile +169.8 ps, top +43.3 ps | tile and top sign-off |
| Hold at FF, 10 ps uncertainty | >= 0 | tile +9.3 ps, top +4.3 ps | tile and top sign-off |
| Flat timing, func, bist and shift | >= 0 | setup +35.8 ps at SS, hold +5.0 ps at FF | own checks |
| Throughput, verdict and pass-through latency | 1 packet a cycle, <= 12 and exactly 2 cycles | 1.000 (0 windows unexamined), 11 and 2 | top sign-off, bench |
| BIST, all 56 macros at speed | < 20,000 cycles | 2,093 at the register port; a fault in each macro in turn read at its own fail bit | top sign-off, bench |
| Setup slack at macro pins, SS | >= 45 ps | 271.6 ps worst | own checks |
| SLVT share | <= 25% | 2.0% (tile 2.0%, spine 2.0%) | own checks |
| Static IR drop, VDD and VSS | tile 1%, top 2%, both 3% | tile 0.78% and 0.68%, top 1.80% and 1.72%, both 2.58% and 2.39% | sign-off, own checks |
| Scan chains | <= 1,600 flops, each shifts | 586 a tile chain, 575 to 580 and 70 in the spine, all 24 shift | own checks |
| Spare groups for metal-only ECOs | every cell within 20 um of a group | tile 15 groups (19.60 um worst), top 25 (18.49 um); 1.69% and 1.63% of cell area | own checks |
| Mutants, all and control | 85%, 70% | tile 27 of 30 and 18 of 20, top 30 of 30 and 17 of 20; each survivor killed elsewhere or shown to change nothing at the ports (runs/bench_survivors_1.rst) | tile and top sign-off |
| Coverage, lines and branches | 90% | 100% and 100% at both levels | tile and top sign-off |
| Die area | tile <= 9,705 um2, top <= 56,000 um2 | 9,704.1 um2, 51,057.9 um2 | tile and top sign-off |
| Cells | about 99,000 placed, 48 SRAMs | 58,278 placed (4 x 9,892 + 18,710, 1,105 of them spares), 56 SRAMs | tile and top sign-off |
| Hold cells (release 2.0: tile 329, top 2,637) | none | tile 351, top 2,199 | make hold-cells |
| Power, workload at TT | none | tile 52.3 mW, block 223.6 mW | tile and top sign-off |

## Releases

| Release | Commit | Verdicts | What changed |
|---|---|---|---|
| 1.0 | `bfcc7ec` | SIGNOFF PASS tile and top, in `make signoff` and the release runs (runs/release_1.rst) | both levels from the RTL to GDS on a 296.30 x 227.88 um outline |
| 1.1 | `6f1875f` | SIGNOFF PASS tile and ECO'd top, in `make signoff` and the release runs (runs/release_2.rst) | detect-only mode (`MODE`, `VERSION`), made as a functional ECO of 22 cells on the routed 1.0 top |
| 2.0 | `e21adfe` | SIGNOFF PASS tile (29 checks) and top (30 checks) in the release runs of a fresh clone, after `make signoff` passed both with every own check (runs/release_3.rst) | 1.1's function from rtl/ on a 257.63 x 198.18 um outline: tile in two macro bands with wider M6 supply pins, 40 um spine with the stream on M5 and M7, chains ordered by clock leaf, hold repaired once after routing |
| 2.1 | `1f6d500` | SIGNOFF PASS tile (29 checks) and top (30 checks) in the release runs of a fresh clone, after `make signoff` passed both with every own check (runs/release_4.rst) | spare groups for metal-only ECOs at both levels (15 a tile, 25 at the top), checked in CI and sign-off; the bench kills the survivors it can and faults each of the 56 macros in turn |

Earlier releases are rebuilt from their commits: `git checkout bfcc7ec`, `6f1875f` or `e21adfe`, then
`make signoff` with build/ empty (at `6f1875f` it builds the 1.0 top and its ECO). A rebuild from a release
commit gives the same layout: the final DEF of a clean clone equals the working checkout's byte for byte.

## Building

| Command | Result |
|---|---|
| `make` | both levels from the RTL to GDS, views, hand-off folder with the spare tables, pictures, floorplan study, hold cells, flat timing |
| `make ci` | the landing checks, the test command that CI runs |
| `make signoff` | `make`, the sign-off command on the tile and the top with `--record`, flat timing and the own checks |
| `make release` | the release bars on both levels, after `make signoff` |
| `make checks` / `make checks-selftest` | the own checks, and each failing on its bad input from tests/cases |
| `make spare-tables` | the spare check on both final DEFs, the hand-off spare tables and doc/generated/spares.rst |
| `make pictures` / `make floorplan-study` | the placement pictures in doc/, and the study's picture and tables |
| `make hold-cells` | the hold-repair cells of both levels counted by cause, in build/reports/hold_cells.txt |

Only SIGNOFF PASS from the installed sign-off command `signoff` at every level, with every own check passing,
signs a release off. The project also needs the ASAP7 kit, OpenROAD-flow-scripts (`$FLOW_HOME`), the klayout
Python module and Python 3. The synthesis, layout, simulation and equivalence tools, their versions and the step
each one runs are in tools/README.rst. Build results go to build/, and the run table and records to runs/.

## Open

tb/pending, the open list, holds no row. Weaknesses and limits that stay:

- surviving mutants: in the tile 9, 13, 18, 97 and 98, which change nothing at the tile's ports; at the top
  96, which changes nothing at the ports, and 102 and 106, which need 2^32 and 2^45 events and are killed by
  the counter bench of `make check-stat-counters` (runs/bench_survivors_1.rst); the compare simulations
  behind "nothing at the ports" ran outside the project;
- the top's setup margin fell from +76.0 ps to +43.3 ps: its worst path is the carry of a 48-bit statistics
  counter, which depends on where the tree puts the counter's flops (runs/flood_detector_signoff_10.rst);
- the setup repair after the tree places 73 hold cells at the top, because it sizes cells down; without the
  down-sizing it places none but the top loses 15 to 54 ps of setup (runs/flood_detector_hold_3.rst);
- the tile's farthest cell lies 19.60 um from a spare group, 0.4 um inside the reach, and the spare share of
  the tile (1.69%) is measured against its cell area after routing;
- the top's static drop analysis takes each tile's current into each M6 supply pin at one point under the
  tile's centre, so the drop read at the tiles depends on that point's distance to the top's M7 straps
  (runs/flood_detector_signoff_8.rst);
- 48 SRAMs and about 99,000 cells asked: five sketch rows, the most allowed, give 56 macros and 58,278 placed
  cells (*Flood detector specification*, section Measured sizes);
- the traffic manager's pin order and x positions are interim;
- hold is held to a 5 ps repair margin: top +4.3 ps at FF, flat +5.0 ps;
- the scan shift and four-state simulations run without cell delays, and the DRC deck judges a sample of each
  die's windows (104 of 520 at the top);
- software in detect-only mode must write `MODE` again after every core reset.
