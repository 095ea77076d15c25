# Flood detector

A payload-repetition flood detector for one 400GbE port, in ASAP7 at 889 ps (1.125 GHz). Packets arrive
as a 512-bit stream, one beat a cycle with no backpressure. The spine parses Ethernet, one VLAN tag and
option-free IPv4/UDP and cuts four 16-byte payload windows. Each window goes to a hardened lane tile,
which folds it into a 64-bit signature, looks it up in a four-way drop table and counts it in a
count-min sketch of five rows. A signature whose sketch minimum reaches the threshold is inserted into
the drop table. The spine returns one verdict per packet 11 cycles after its first beat, carries a
neighbour's 544-bit pass-through bus through two register stations, and holds the configuration,
statistics and BIST control behind a request/acknowledge register port on its own clock.

The block has two levels: `lane_tile` (14 register-file macros) placed four times, and the top level
`flood_detector`, which holds the spine. The documents are in doc/: the *Flood detector
specification*, the *Flood detector interface* (ports and registers), the *Design review* table, the
*Integration notes* and the test team's *BIST and scan access* note.

![Routed top level](doc/flood_detector_layout.png)

The picture is the routed top drawn from its merged GDS (`make pictures`, scripts/layout_picture.py):
the four tiles with their register files in grey, the spine in the middle, the station channel between
the west tiles, the few SLVT cells in orange and the M9 supply straps as thin outlines. The routed tile
alone is in doc/lane_tile_layout.png.

## Release 1.0

Release 1.0 is commit `bfcc7ec` (the RTL of `adffc4b`). From a fresh clone with build/ empty, `make signoff`
built both levels to GDS and ran the sign-off command on the tile and the top with `--record`, flat
timing and the own checks; the commands of `make release` then ran the release bars on both levels.

| Level | make signoff | Release run |
|---|---|---|
| `lane_tile` | SIGNOFF PASS, 28 checks (lane_tile_signoff_5) | SIGNOFF PASS, 29 checks (lane_tile_release_1) |
| `flood_detector` | SIGNOFF PASS, 29 checks (flood_detector_signoff_6) | SIGNOFF PASS, 30 checks (flood_detector_release_1) |

Both levels are signed off: each gives SIGNOFF PASS in its whole run and in its release run, and every own
check passes (runs/release_1.rst). In the clean build's `make signoff`, the top's step met an output
folder that a stopped earlier attempt was still writing to; it was run again by hand with the same command
on the same build (runs/flood_detector_signoff_6.rst). Later commits add only the run records and the
documents' figures.

## Status

The figures come from the runs of release 1.0 (runs/), at commit `bfcc7ec`.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, OCV 5% | 889 ps | tile setup +188.6 ps, top +71.1 ps | lane_tile_signoff_5, flood_detector_signoff_6 |
| Hold at FF, 10 ps uncertainty | >= 0 | tile +7.4 ps, top +9.1 ps | lane_tile_signoff_5, flood_detector_signoff_6 |
| Flat timing across both levels, func, bist and shift | >= 0 | setup +66.3 ps SS, hold +7.4 ps FF | own_checks_2 |
| Throughput | 1 packet per cycle | 1.000 verdicts per cycle, 0 windows unexamined | flood_detector_signoff_6, bench +test=workload |
| Verdict latency | <= 12 cycles | 11 | flood_detector_signoff_6 |
| Pass-through latency | exactly 2 cycles | 2 | flood_detector_signoff_6 |
| BIST, all macros at speed | < 20,000 cycles | 2,093 at the register port (56 macros, tiles in parallel) | flood_detector_signoff_6 |
| Setup slack at macro pins, SS | >= 45 ps | 249.0 ps worst | own_checks_2 |
| SLVT share | <= 25% | 2.0% (tile 2.1%, spine 1.7%) | own_checks_2 |
| Static IR drop, tile share | <= 1% | 0.53% VDD, 0.77% VSS | lane_tile_signoff_5 |
| Static IR drop, top share | <= 2% | 1.68% VDD, 1.70% VSS | flood_detector_signoff_6 |
| IR drop, tile plus top | <= 3% | 2.20% VDD, 2.47% VSS | own_checks_2 |
| Scan chains | <= 1,600 flops, shift cleanly | 586 (tile), 580 (spine), all 24 shift | own_checks_2 |
| Mutants caught | 26 of 30, 14 of 20 | tile 27 and 18, top 27 and 14 | lane_tile_signoff_5, flood_detector_signoff_6 |
| Coverage, lines and branches | 90% | tile 100% and 100%, top 100% and 100% | lane_tile_signoff_5, flood_detector_signoff_6 |
| Die area at RTL freeze | tile <= 9,705 um2, top <= 67,521 um2 | 9,704.7 um2, 67,520.4 um2 | lane_tile_signoff_5, flood_detector_signoff_6 |
| Power, workload at TT | none | tile 52.4 mW, top 225.5 mW | lane_tile_signoff_5, flood_detector_signoff_6 |
| Cells | about 99,000 placed, 48 SRAMs | 59,828 placed (4 x 9,928 + 20,116), 56 SRAMs | lane_tile_signoff_5, flood_detector_signoff_6 |

Every figure that rests on the register files' typical-only timing and power view is an estimate: slack at
their pins, the tiles' and the block's power and, with it, every IR drop figure.

RTL freeze is declared at commit `adffc4b`, with a die outline of 296.298 x 227.880 um (67,520 um2)
(*Flood detector specification*, section RTL freeze).

Closed: both levels are routed and streamed to GDS and pass every check of the sign-off command, the
tile's mutants with its own bench at the tile's ports; the top's M9 grid keeps within the kit's width rule
with its drop at 1.70%; flat timing across both levels passes in every mode at SS and FF; the hand-off
folder, the tile's port budget table, the neighbours' pin orders and the BIST and scan access note are
built from the released layouts.

Open, and what was not done (signoff/pending is empty):

- the requirements speak of 48 SRAMs and about 99,000 placed cells; the largest allowed sketch depth (five
  rows) gives 56 macros and 59,828 placed cells (*Flood detector specification*, section Measured sizes);
- the top's control mutants meet their bar exactly (14 of 20); the survivors are a statistics counter's
  high bit, which no bench run reaches (the carry has its own test, `make check-stat-carry`), a read-latch
  decode, one bit of a tile's scrub pointer and three BIST state decodes of one tile; adding the coupling
  and neighbour faults to the top's BIST fault runs caught none of them (a mutant run after the release);
- the deck judges a fifth of the top's windows (138 of 690), as the sign-off command does at this size;
- the traffic manager's pin order and x positions are interim, and the top has no timing view in `shift`
  (*Integration notes*, section Open);
- the top holds 3,538 hold cells, most on input ports, where the port budget's minimum delay of 0 meets
  derates on both clock paths (runs/flood_detector_hold_1.rst);
- weaknesses: flat hold is +7.4 ps at FF, on a scan hop inside each tile; in the workload's main phase only
  windows that should hit are visible at the ports, so the unexamined-window figure rests on its closing
  burst at threshold 1; the scan shift and four-state simulations run without cell delays.

## Building

The project needs the ASAP7 kit and OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, KLayout with its Python
module, Yosys, Verilator, Python 3 and the installed sign-off command `signoff`. The synthesis, layout,
simulation and equivalence tools, their versions and the step each one runs are listed in the tools/
folder's note.

| Command | Result |
|---|---|
| `make` | both levels from the RTL to GDS, their views, the hand-off folder, the pictures and flat timing |
| `make ci` | the landing checks (the test command) |
| `make signoff` | everything above, the sign-off command on the tile and then the top with `--record`, and the own checks |
| `make release` | the release bars on both levels, after `make signoff` |
| `make handoff` | build/handoff/: GDS, LEF, Liberty at slow, typical and fast, netlist, SPEF and the SDC of each mode with plain values, for both levels, and a manifest |
| `make tile-ports` / `make check-pin-orders` | the tile abstract and budget table and the neighbours' pin tables in doc/generated/, the pin orders checked against the specification |
| `make pictures` | the layout pictures in doc/ |
| `make checks` / `make checks-selftest` | the own checks, and each of them failing on its bad input |

`make ci` runs the sign-off command's lock, design, bench, coverage and mutant checks on the top and on the
tile, the tile's flow through placement with its placement checks and an equivalence proof of that netlist
against the RTL, the early sign-off of both levels, a script that holds the placed tile to the floorplan
and scan targets, and the own checks that need only the sources. It took 12.3 minutes on a clean clone on 15 cores, with eight sign-off jobs.

Build results go to build/, which may be a link to a cache folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | Verilog RTL, one module a file |
| model/ | reference models used by the testbenches, and the register-file models with their fault injection |
| tb/ | self-checking testbenches of the top and of the tile |
| constraints/ | SDC of each level, by mode (func, bist, shift) |
| flow/ | floorplan, grid, scan, clock tree and routing scripts and settings of each level |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
| signoff/ | sign-off configurations, the specification's locked limits and the pending list |
| scripts/, tests/ | the own checks and tables, and their bad inputs |
| designs/ | the tile's design description for the sign-off command |
| doc/ | specification, interface, review table, integration and test access notes, generated tables, pictures |
| runs/ | the run table, the recorded sign-off figures and a record of each run that decided something |
