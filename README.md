# Flood detector

A payload-repetition flood detector for one 400GbE port, in ASAP7 at 889 ps (1.125 GHz). Packets arrive
as a 512-bit stream, one beat a cycle with no backpressure. The spine parses Ethernet, one VLAN tag and
option-free IPv4/UDP and cuts four 16-byte payload windows. Each window goes to a hardened lane tile,
which folds it into a 64-bit signature, looks it up in a four-way drop table and counts it in a
count-min sketch of five rows. A signature whose sketch minimum reaches the threshold is inserted into
the drop table. The spine returns one verdict per packet 11 cycles after its first beat, carries a
neighbour's 544-bit pass-through bus through two register stations, and holds the configuration,
statistics and BIST control behind a request/acknowledge register port on its own clock.

Release 1.1 adds a detect-only mode: with `MODE.DETECT_ONLY` set, every verdict keeps its lane mask
and statistics but leaves `verdict_drop` at 0, so an operator can watch what the detector would drop. It
is made as a functional ECO on the routed top of release 1.0, not by a new run of the flow.

The block has two levels: `lane_tile` (14 register-file macros) placed four times, and the top level
`flood_detector`, which holds the spine. The documents are in doc/: the *Flood detector
specification*, the *Flood detector interface* (ports and registers), the *Design review* table, the
*Integration notes* and the test team's *BIST and scan access* note.

![Routed top level](doc/flood_detector_layout.png)

The picture is the ECO'd top of release 1.1 drawn from its merged GDS (`make pictures`,
scripts/layout_picture.py): the four tiles with their register files in grey, the spine in the middle,
the station channel between the west tiles, the few SLVT cells in orange and the M9 supply straps as thin
outlines. At this scale it is the picture of release 1.0: the ECO's 22 cells, in green in
doc/flood_detector_eco_cells.png (the spine's area from x 138 to 164 um and y 0 to 81 um), took the place
of fill. The routed tile alone is in doc/lane_tile_layout.png.

## Release 1.1

Release 1.1 is commit `6f1875f`: release 1.0 with the detect-only mode, made as an ECO on its routed top.
From a fresh clone with build/ empty, `make signoff` rebuilt release 1.0 from rtl/, applied the patches in
eco/ to a copy of the RTL, bench and model, ran the ECO script on the routed 1.0 top, streamed and
extracted the ECO'd top and ran the sign-off command on the tile and on the ECO'd top with `--record`,
then flat timing and the own checks; the commands of `make release` then ran the release bars.

| Level | make signoff | Release run |
|---|---|---|
| `lane_tile` | SIGNOFF PASS, 27 checks (lane_tile_signoff_6) | SIGNOFF PASS, 28 checks (lane_tile_release_2) |
| `flood_detector`, ECO'd (`flood_detector_eco`) | SIGNOFF PASS, 29 checks (flood_detector_eco_signoff_1) | SIGNOFF PASS, 30 checks (flood_detector_eco_release_1) |

Both levels are signed off: each gives SIGNOFF PASS in its whole run and in its release run, and every own
check passes (runs/release_2.rst). The clone stood outside the project's parent folder, so no run there
compared the lock; `signoff lock` on the release commit gave LOCK PASS. No committed file changed in the
clone: the pictures, the generated tables and runs/signoff.csv came out as committed. Later commits add
only the run records and the documents' figures.

What changed from release 1.0:

- function: `MODE` (0x0018, bit 0 `DETECT_ONLY`, cleared by `rst_n`) and `VERSION` (0x001C, 0x0000_0101);
  in detect-only mode `verdict_drop` is 0, from the verdict two cycles after the write's access; `DROPPED`
  counts verdicts with any lane hit in both modes (*Flood detector interface*, section Release 1.1).
  Software for 1.0 sees 1.0's behaviour;
- RTL and bench: a patch in eco/ on a copy of rtl/, tb/ and model/, which stay at release 1.0; the patched
  bench adds `+test=detect_only` and runs `mixed` and `table` in detect-only mode;
- layout: the ECO (flow/flood_detector/eco_detect_only.tcl, runs/flood_detector_eco_1.rst) added 22
  cells (the `MODE` flop, 19 gates, a scan inverter and one hold delay cell) in place of 35 fill cells,
  moved, resized or removed no cell of 1.0 and rerouted 54 nets; the tile, floorplan, pins, clock tree and
  grid are release 1.0's. Scan chain 16 is one flop longer (581);
- slack: setup +71.1 to +71.0 ps at SS and hold +9.1 to +8.6 ps at FF at the top; flat timing unchanged
  in func (+66.3 ps, +7.4 ps), shift setup +257.0 to +218.1 ps;
- hand-off: the ECO'd top's views, and shift-mode timing views of both levels.

The ECO'd top's sign-off configuration (signoff/flood_detector_eco.toml) includes the locked limits and
freezes pins, pin order, outline and placement from the 1.0 top's final DEF, with the targets no cell
moved, removed or resized and 22 cells added. The 35 fill cells that the ECO removed are not listed under
`[frozen] except`: the check does not count fill, and listed there they fail it as names that match no
change (runs/flood_detector_eco_signoff_1.rst). eco/removed_fill.txt lists them instead, and `make
check-eco-fill` fails on any removed cell that is not fill. `make check-eco-start` holds the ECO's start to
the fingerprint of the 1.0 top built from release 1.0's commit.

The patched copy's lock, design, bench, coverage and mutant checks run in `make ci`, with the mutants of
the changed logic (`make check-eco-mutants`, 14 of 14 caught); the sign-off command's own mutant draw does
not fall on the changed lines. `make signoff-1.0` signs off release 1.0's top instead of the ECO'd one: on
the same clone it gave SIGNOFF PASS for both levels with release 1.0's figures
(runs/flood_detector_signoff_7.rst).

## Release 1.0

Release 1.0 is commit `bfcc7ec` (the RTL of `adffc4b`). From a fresh clone with build/ empty, `make signoff`
built both levels to GDS and ran the sign-off command on the tile and the top with `--record`, flat
timing and the own checks; the commands of `make release` then ran the release bars on both levels.

| Level | make signoff | Release run |
|---|---|---|
| `lane_tile` | SIGNOFF PASS, 28 checks (lane_tile_signoff_5) | SIGNOFF PASS, 29 checks (lane_tile_release_1) |
| `flood_detector` | SIGNOFF PASS, 29 checks (flood_detector_signoff_6) | SIGNOFF PASS, 30 checks (flood_detector_release_1) |

In the clean build's `make signoff`, the top's step met an output folder that a stopped earlier attempt was
still writing to; it was run again by hand with the same command on the same build
(runs/flood_detector_signoff_6.rst). Release 1.0's top is the ECO's start, and make still builds it.

## Status

The figures come from the runs of release 1.1 (runs/), at commit `6f1875f`; the top's are the ECO'd
top's.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, OCV 5% | 889 ps | tile setup +188.6 ps, top +71.0 ps | lane_tile_signoff_6, flood_detector_eco_signoff_1 |
| Hold at FF, 10 ps uncertainty | >= 0 | tile +7.4 ps, top +8.6 ps | lane_tile_signoff_6, flood_detector_eco_signoff_1 |
| Flat timing across both levels, func, bist and shift | >= 0 | setup +66.3 ps SS, hold +7.4 ps FF | own_checks_3 |
| Throughput | 1 packet per cycle | 1.000 verdicts per cycle, 0 windows unexamined | flood_detector_eco_signoff_1, bench +test=workload |
| Verdict latency | <= 12 cycles | 11 | flood_detector_eco_signoff_1 |
| Pass-through latency | exactly 2 cycles | 2 | flood_detector_eco_signoff_1 |
| BIST, all macros at speed | < 20,000 cycles | 2,093 at the register port (56 macros, tiles in parallel) | flood_detector_eco_signoff_1 |
| Setup slack at macro pins, SS | >= 45 ps | 249.0 ps worst | own_checks_3 |
| SLVT share | <= 25% | 2.0% (tile 2.1%, spine 1.7%) | own_checks_3 |
| Static IR drop, tile share | <= 1% | 0.53% VDD, 0.77% VSS | lane_tile_signoff_6 |
| Static IR drop, top share | <= 2% | 1.68% VDD, 1.70% VSS | flood_detector_eco_signoff_1 |
| IR drop, tile plus top | <= 3% | 2.20% VDD, 2.47% VSS | own_checks_3 |
| Scan chains | <= 1,600 flops, shift cleanly | 586 (tile), 581 (spine), all 24 shift | own_checks_3 |
| Mutants caught | 26 of 30, 14 of 20 | tile 27 and 18, top 28 and 14; the 1.1 change 14 of 14 | lane_tile_signoff_6, flood_detector_eco_signoff_1, own_checks_3 |
| Coverage, lines and branches | 90% | tile 100% and 100%, top 100% and 100% | lane_tile_signoff_6, flood_detector_eco_signoff_1 |
| Die area at RTL freeze | tile <= 9,705 um2, top <= 67,521 um2 | 9,704.7 um2, 67,520.4 um2 | lane_tile_signoff_6, flood_detector_eco_signoff_1 |
| Power, workload at TT | none | tile 52.4 mW, top 225.4 mW | lane_tile_signoff_6, flood_detector_eco_signoff_1 |
| Cells | about 99,000 placed, 48 SRAMs | 59,850 placed (4 x 9,928 + 20,138), 56 SRAMs | lane_tile_signoff_6, flood_detector_eco_signoff_1 |

Every figure that rests on the register files' typical-only timing and power view is an estimate: slack at
their pins, the tiles' and the block's power and, with it, every IR drop figure.

RTL freeze is declared at commit `adffc4b`, with a die outline of 296.298 x 227.880 um (67,520 um2)
(*Flood detector specification*, section RTL freeze). Release 1.1's RTL is that RTL with the patch in eco/.

Closed: both levels are routed and streamed to GDS and pass every check of the sign-off command, the
ECO'd top with its frozen table and ECO targets, and the tile's mutants with its own bench at the tile's
ports; flat timing across both levels passes in every mode at SS and FF on the ECO'd top; the hand-off
folder (with shift-mode views), the tile's port budget table, the neighbours' pin orders and the BIST and
scan access note are built from the released layouts.

Open, and what was not done (signoff/pending is empty):

- the requirements speak of 48 SRAMs and about 99,000 placed cells; the largest allowed sketch depth (five
  rows) gives 56 macros and 59,850 placed cells (*Flood detector specification*, section Measured sizes);
- the ECO's removed fill is not under `[frozen] except`, as the change asked, for the reason above;
- the ECO rerouted one net beyond those whose pins it changed: the detailed router moved two short pieces
  of `_00473_`, whose M2 crossed the new flop's pins (runs/flood_detector_eco_1.rst);
- the top's control mutants meet their bar exactly (14 of 20); the survivors are a statistics counter's
  high bit, which no bench run reaches (the carry has its own test, `make check-stat-carry`), a statistics
  read decode, one bit of a tile's scrub pointer and three BIST state decodes in two tiles;
- the deck judges a fifth of the top's windows (138 of 690), as the sign-off command does at this size;
- the traffic manager's pin order and x positions are interim (*Integration notes*, section Open);
- the top holds 3,538 hold cells from its flow and one from the ECO, most on input ports, where the
  port budget's minimum delay of 0 meets derates on both clock paths (runs/flood_detector_hold_1.rst);
- weaknesses: flat hold is +7.4 ps at FF, on a scan hop inside each tile; in the workload's main phase only
  windows that should hit are visible at the ports, so the unexamined-window figure rests on its closing
  burst at threshold 1; the scan shift and four-state simulations run without cell delays; software that
  runs in detect-only mode must write `MODE` again after every core reset (*Integration notes*, section
  Resets).

## Building

The project needs the ASAP7 kit and OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, KLayout with its Python
module, Yosys, Verilator, Python 3 and the installed sign-off command `signoff`. The synthesis, layout,
simulation and equivalence tools, their versions and the step each one runs are listed in the tools/
folder's note.

| Command | Result |
|---|---|
| `make` | both levels of release 1.0 from the RTL to GDS, the ECO of release 1.1 on the 1.0 top, the views, the hand-off folder, the pictures and flat timing |
| `make ci` | the landing checks (the test command) |
| `make signoff` | everything above, the sign-off command on the tile and then the ECO'd top with `--record`, and the own checks |
| `make signoff-1.0` | the same with release 1.0's top in place of the ECO'd one (`SIGNED_TOP=base` does so for any target) |
| `make release` | the release bars on both levels, after `make signoff` |
| `make handoff` | build/handoff/: GDS, LEF, Liberty at slow, typical and fast in func and shift, netlist, SPEF and the SDC of each mode with plain values, for the tile and the ECO'd top, and a manifest |
| `make tile-ports` / `make check-pin-orders` | the tile abstract and budget table and the neighbours' pin tables in doc/generated/, the pin orders checked against the specification |
| `make pictures` | the layout pictures in doc/ |
| `make checks` / `make checks-selftest` | the own checks, and each of them failing on its bad input |

`make ci` runs the sign-off command's lock, design, bench, coverage and mutant checks on the top of release
1.0, on release 1.1's patched copy and on the tile, the mutants of the 1.1 change, the tile's flow through placement with its placement checks and an equivalence proof of that netlist
against the RTL, the early sign-off of both levels, a script that holds the placed tile to the floorplan
and scan targets, and the own checks that need only the sources. On a clean clone of the release 1.1
commit it took 14.9 minutes on 15 cores with eight sign-off jobs, while a whole sign-off run shared the
machine (12.3 minutes for release 1.0, alone).

Build results go to build/, which may be a link to a cache folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | Verilog RTL, one module a file |
| model/ | reference models used by the testbenches, and the register-file models with their fault injection |
| tb/ | self-checking testbenches of the top and of the tile |
| constraints/ | SDC of each level, by mode (func, bist, shift) |
| flow/ | floorplan, grid, scan, clock tree and routing scripts and settings of each level, and the ECO script of release 1.1 |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
| signoff/ | sign-off configurations, the specification's locked limits and the pending list |
| scripts/, tests/ | the own checks and tables, their bad inputs and the mutants of the 1.1 change |
| designs/ | the tile's and the ECO'd top's design descriptions for the sign-off command |
| eco/ | release 1.1: the RTL and bench patches, the list of fill that the ECO removed and the fingerprint of its start |
| doc/ | specification, interface, review table, integration and test access notes, generated tables, pictures |
| runs/ | the run table, the recorded sign-off figures and a record of each run that decided something |
