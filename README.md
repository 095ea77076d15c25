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

The picture is the routed top (`make picture-flood_detector`, drawn from the final DEF by
flow/flood_detector/picture.tcl): the west tiles under the pass-through bus on M7, the station channel
between them and the spine in the middle.

## Status

The design is not signed off. Both levels are routed and streamed to GDS. In their first whole sign-off
runs the tile passes 26 checks and the top 26, gate-level simulation, LVS and coverage among them; the
items still open stand in signoff/pending. The figures below come from the layouts built at commit
`eb61f99` (the RTL of `adffc4b`), each naming its run (runs/).

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, OCV 5% | 889 ps | tile setup +183.0 ps, top +94.4 ps | lane_tile_signoff_3, flood_detector_signoff_5 |
| Hold at FF, 10 ps uncertainty | >= 0 | tile +10.3 ps, top +11.8 ps | lane_tile_signoff_3, flood_detector_signoff_5 |
| Flat timing across both levels | >= 0 | setup +89.4 ps SS, hold +4.8 ps FF | own_checks_1 |
| Throughput | 1 packet per cycle | 1.000 verdicts per cycle | bench +test=workload |
| Verdict latency | <= 12 cycles | 11 | bench +test=workload |
| Pass-through latency | exactly 2 cycles | 2 | bench +test=workload |
| BIST, all macros at speed | < 20,000 cycles | 2,093 (56 macros, tiles in parallel) | bench +test=bist |
| Setup slack at macro pins, SS | >= 45 ps | 253.8 ps worst | own_checks_1 |
| SLVT share | <= 25% | 1.8% | own_checks_1 |
| Static IR drop, tile share | <= 1% | 0.54% VDD, 0.77% VSS | lane_tile_power_1 |
| Static IR drop, top share | <= 2% | 1.65% VDD, 1.75% VSS | flood_detector_signoff_4 |
| Scan chains | <= 1,600 flops, shift cleanly | 586 (tile), 580 (spine), all 24 shift | own_checks_1 |
| Tile utilization at floorplan | 54% | 54% (59% routed) | lane_tile_route_1 |
| Channels between tiles | <= 12 um | 11.90 um | flood_detector_place_3 |
| Outline aspect | about 1.3 | 296.30 x 227.88 um, 1.30 | flood_detector_place_3 |
| Cells | about 99,000 placed, 48 SRAMs | 63,819 placed (4 x 10,679 + 21,103), 56 SRAMs | lane_tile_hold_1, flood_detector_signoff_4 |

Every figure that rests on the register files' typical-only timing view is an estimate.

RTL freeze is declared at commit `adffc4b`, with a die outline of 296.298 x 227.880 um (67,520 um2)
(*Flood detector specification*, section RTL freeze).

Closed: both levels placed, routed and streamed to GDS; the tile passes sign-off's timing, layout,
decks and logic groups and the top its timing, layout and logic groups; all twelve testbench runs pass
on the RTL and on both netlists of both levels; coverage meets its bars, and the top's mutants meet
theirs (27 of 30, 14 of 20); the flat timing, scan shift, four-state, SLVT, macro slack, IR split and
clock checks pass.

Open (signoff/pending lists each with its figure):

- the top's DRC: 25 markers of the M9 maximum width, because its M9 straps were widened to 6 um for IR
  drop; narrower straps at a closer pitch are needed, and IR must then be read again;
- the tile's mutants: 23 of 30 against 26, where five survivors change no output;
- the levels check of the top, which follows the tile's open items, and the record of figures in
  runs/signoff.csv;
- the cell count is well under the requirements' estimate, so five sketch rows (the largest allowed)
  were chosen, which gives 56 macros instead of the 48 of the plan's four rows (*Flood detector
  specification*, section Measured sizes).

## Building

The project needs the ASAP7 kit and OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, KLayout, Yosys,
Verilator, Python 3 and the installed sign-off command `signoff`. The synthesis, layout, simulation and
equivalence tools, their versions and the step each one runs are listed in the tools/ folder's note.

| Command | Result |
|---|---|
| `make` | both levels from the RTL to GDS, their hand-off views, the layout picture and flat timing |
| `make ci` | the landing checks (the test command) |
| `make signoff` | everything above, the sign-off command on the tile and then the top, and the own checks |
| `make checks` / `make checks-selftest` | the own checks, and each of them failing on its bad input |

`make ci` runs the sign-off command's lock, design, bench and mutant checks on the top, the tile's flow
through placement with its placement checks and an equivalence proof of that netlist against the RTL,
the early sign-off of both levels, a script that holds the placed tile to the floorplan and scan targets,
and the own checks that need only the sources. It takes about 15 minutes on 15 cores.

Build results go to build/, which may be a link to a cache folder. The hand-off views are in
build/lane_tile/ and build/flood_detector/ (GDS, LEF, Liberty for slow, typical and fast, netlist, SPEF
and SDC).

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | Verilog RTL, one module a file |
| model/ | reference model used by the testbench, and the register-file models |
| tb/ | self-checking top-level testbench |
| constraints/ | SDC of each level, by mode (func, bist, shift) |
| flow/ | floorplan, grid, scan, clock tree and routing scripts and settings of each level |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
| signoff/ | sign-off configurations, the specification's locked limits and the pending list |
| scripts/, tests/ | the own checks and their bad inputs |
| doc/ | specification, interface, review table, integration and test access notes |
| runs/ | the run table and a record of each run that decided something |
