# Flood detector

A payload-repetition flood detector for one 400GbE port, in ASAP7 at 750 ps (1.333 GHz, the chip's second
speed grade; release 2.2 is the first, at 889 ps). Packets arrive as a 512-bit stream, one beat a cycle with
no backpressure. The spine parses Ethernet, one VLAN tag and option-free IPv4/UDP and cuts four 16-byte
payload windows. Each goes to a hardened lane tile, `lane_tile`, which folds it into a 64-bit signature, looks
it up in a four-way drop table and counts it in a count-min sketch of five rows, and inserts it into the table
when the sketch minimum reaches the threshold. The top level, `flood_detector`, returns one verdict per packet
11 cycles after its first beat, carries a neighbour's 544-bit bus through two register stations, and holds
configuration, statistics, memory BIST and a detect-only mode behind a register port on its own clock. A
packet whose tag has bit 15 set is never dropped, so that the traffic manager can keep packets that repeat by
nature out of enforcement. Release 3.1.1, the current release, is release 3.1 with `BIST_STATUS` reading busy
from the first access after a core reset, so that the memory test procedure started right after a reset
reaches done. Release 3.1 clocks the tiles' register files on a scrub slot only in the pass that follows an
epoch or TTL change or a busy period. At 65,536-cycle epochs the block then draws 148.8 mW at the line rate
and 48.7 mW at idle, against 256.8 and 247.1 mW in release 3.0, and every port and register file behaves as
in release 3.0 but for that repaired read. The specification, interface, design review, integration
and test access notes are in doc/.

![Placed top level of release 3.1.1](doc/flood_detector_layout.png)

The top of release 3.1.1 (257.63 x 198.18 um, the outline of release 2.0), its placed cells coloured by unit and
the spare groups in black, drawn from the final DEFs by `make pictures`: the tiles with their register files,
the spine with the statistics counters in its south half, and the stations in the west channel.

## Targets

Release 3.1.1 figures from its release run on a fresh clone of commit `33ff8f8` (runs/release_8.rst), whose
`make signoff` gave the figures of lane_tile_signoff_19, flood_detector_signoff_18, own_checks_16 and
power_read_5, equal to those of the working checkout's run (lane_tile_signoff_18, flood_detector_signoff_17,
own_checks_15 and the power read power_read_4, record bist_reset_1); the power at the line rate and at idle
is held against that of release 3.0 (run power_read_1). Later commits change documents and records only.
Figures at the register files are estimates.

| Target | Required | Achieved | Evidence |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, OCV 5% | 750 ps | setup tile +73.8 ps, top +58.2 ps | tile and top sign-off |
| Hold at FF, 10 ps uncertainty | >= 0 | tile +9.1 ps, top +4.7 ps | tile and top sign-off |
| Flat timing, func, bist and shift | >= 0 | setup +50.8 ps at SS, hold +5.1 ps at FF | own checks |
| Throughput, verdict and pass-through latency | 1 packet a cycle, <= 12 and exactly 2 cycles | 1.000 (0 windows unexamined), 11 and 2 | top sign-off, bench |
| Exempt packets (tag bit 15) and `VERSION` | never dropped; 0x0000_0102 | no exempt verdict dropped; 0x0000_0102 | top sign-off, bench, `make check-exempt-mutants` |
| BIST, all 56 macros at speed | < 20,000 cycles | 2,090 at the register port (1.57 us); a fault in each macro in turn read at its own fail bit | top sign-off, bench |
| `BIST_STATUS` after a core reset | busy until F + 133, so that the test access procedure reaches done | the first read after each of 7 core resets reads busy 1, 6 of them raised while `rst_n` is low and performed at F + 4; done 2,144 cycles after each start; on the RTL and the routed top | `make check-bist-reset`, `make check-bist-reset-netlist` |
| Setup slack at macro pins, SS | >= 45 ps | 150.1 ps worst | own checks |
| SLVT share | <= 25% | 3.1% (tile 2.1%, spine 5.3%) | own checks |
| Static IR drop, VDD and VSS | tile 1%, top 2%, both 3% | tile 0.42% and 0.39%, top 1.29% and 1.32%, both 1.70% and 1.71% | sign-off, own checks |
| Clock spread of related registers, SS | <= 15 ps | sketch loops 6.0 ps, counters 2.6 ps, station pairs 1.5 ps | own checks |
| Scan chains | <= 1,600 flops, each shifts | 592, 592, 592 and 590 in each tile, 581 and 70 in the spine, all 24 shift | own checks |
| Spare groups for metal-only ECOs | every cell within 20 um of a group | tile 18 groups (18.50 um worst), top 23 (18.71 um), all free | own checks |
| Mutants, all and control | 85%, 70% | tile 27 of 30 and 15 of 20, top 29 of 30 and 18 of 20; each survivor killed by a testbench in tests/ or shown to change nothing at the ports | tile and top sign-off, `make checks` |
| Coverage, lines and branches | 90% | tile 100% and 100%, top 99.6% and 99.5% | tile and top sign-off |
| Die area | tile <= 9,705 um2, top <= 56,000 um2 | 9,704.1 um2, 51,057.9 um2 (both outlines fixed) | tile and top sign-off |
| Tile starting utilization | 54% to the whole percent | 54.31% by the floorplan check | `make check-floorplan` |
| Cells | about 99,000 placed, 48 SRAMs | 58,812 placed (4 x 9,944 + 19,036, 1,235 of them spares), 56 SRAMs | tile and top sign-off |
| Hold cells (release 3.1: tile 400, top 2,189) | none | tile 400, top 2,130 | make hold-cells |
| Power on the sign-off workloads, TT | at most 2% above release 3.0's 61.72 and 264.43 mW | tile 61.81 mW, block 264.89 mW | tile and top sign-off |
| Power at the line rate, 65,536-cycle epochs, TT | at least 35% below release 3.0's 256.8 mW | 148.8 mW, 42.1% below | `make check-power` |
| Power at idle, 65,536-cycle epochs, TT | at least 70% below release 3.0's 247.1 mW | 48.7 mW, 80.3% below | `make check-power` |

## Releases

| Release | Commit | Verdicts | What changed |
|---|---|---|---|
| 1.0 | `bfcc7ec` | SIGNOFF PASS tile and top, in `make signoff` and the release runs (runs/release_1.rst) | both levels from the RTL to GDS on a 296.30 x 227.88 um outline |
| 1.1 | `6f1875f` | SIGNOFF PASS tile and ECO'd top, in `make signoff` and the release runs (runs/release_2.rst) | detect-only mode (`MODE`, `VERSION`), made as a functional ECO of 22 cells on the routed 1.0 top |
| 2.0 | `e21adfe` | SIGNOFF PASS tile (29 checks) and top (30 checks) in the release runs of a fresh clone, after `make signoff` passed both with every own check (runs/release_3.rst) | 1.1's function from rtl/ on a 257.63 x 198.18 um outline: tile in two macro bands with wider M6 supply pins, 40 um spine with the stream on M5 and M7, chains ordered by clock leaf, hold repaired once after routing |
| 2.1 | `1f6d500` | SIGNOFF PASS tile (29 checks) and top (30 checks) in the release runs of a fresh clone, after `make signoff` passed both with every own check (runs/release_4.rst) | spare groups for metal-only ECOs at both levels (15 a tile, 25 at the top), checked in CI and sign-off; the bench kills the survivors it can and faults each of the 56 macros in turn |
| 2.2 | `d124b0b` | SIGNOFF PASS tile (29 checks) and changed top (31 checks, frozen and goals among them) in the release runs of a fresh clone, after `make signoff` passed both with every own check (runs/release_5.rst) | exempt class (tag bit 15 never dropped) and `VERSION` 0x0000_0102, made as a metal-only change of the routed 2.1 top with six spare cells, at 889 ps |
| 3.0 | `6149940` | SIGNOFF PASS tile (29 checks) and top (30 checks) in the release runs of a fresh clone, after `make signoff` passed both with every own check (runs/release_6.rst) | the 750 ps speed grade: 2.2's function folded into rtl/, statistics counters split into two 24-bit halves on a clock branch of their own, tile supply straps 2.7 um apart, both outlines fixed, the top's scan ports at 20% of the period |
| 3.1 | `f74c297` | SIGNOFF PASS tile (29 checks) and top (30 checks) in the release runs of a fresh clone, after `make signoff` passed both with every own check, the power read among them (runs/release_7.rst) | the register files clocked on a scrub slot only in the pass after an epoch or TTL change or a busy period: 42.1% less power at the line rate and 80.4% less at idle at 65,536-cycle epochs, every port and register file as in 3.0 |
| 3.1.1 | `33ff8f8` | SIGNOFF PASS tile (29 checks) and top (30 checks) in the release runs of a fresh clone, after `make signoff` passed both with every own check (runs/release_8.rst) | the spine's copy of the tiles' BIST busy reset to busy, so that `BIST_STATUS` reads busy from the first access after a core reset; the top built again, the tile that of 3.1 |

Each release is rebuilt from its commit: `git checkout f74c297` (3.1), `6149940` (3.0), `d124b0b` (2.2), `1f6d500` (2.1),
`e21adfe` (2.0), `6f1875f` (1.1) or `bfcc7ec` (1.0), then `make signoff` with build/ empty. At `6149940` that
builds both levels of 3.0 from its RTL. At `d124b0b` it builds the 2.1 top, holds it to release 2.1's
fingerprint and makes the metal-only change of 2.2 on it; at `6f1875f` it builds the 1.0 top and its ECO. A
rebuild from a release commit gives the same layout: the final DEF of a clean clone equals the working
checkout's byte for byte. Release 3.1.1 (`33ff8f8`) is built from rtl/ at the head, and every spare of both levels is free.

## Building

| Command | Result |
|---|---|
| `make` | both levels from the RTL to GDS, views, hand-off folder with the spare tables, pictures, floorplan study, hold cells, flat timing |
| `make ci` | the landing checks, the test command that CI runs |
| `make signoff` | `make`, the sign-off command on the tile and the top with `--record`, flat timing and the own checks |
| `make release` | the release bars on the tile and the top, after `make signoff` |
| `make checks` / `make checks-selftest` | the own checks, and each failing on its bad input from tests/cases |
| `make check-stat-counter-proof` | the formal proof that the split statistics counter equals a plain 48-bit counter (SymbiYosys, abc pdr) |
| `make spare-tables` | the spare check on both final DEFs, the hand-off spare tables and doc/generated/spares.rst |
| `make pictures` / `make floorplan-study` | the placement pictures in doc/, and the study's picture and tables |
| `make power-read` / `make selftest-power-read` | the block's power at TT on the routed layouts under line-rate and idle traffic, against release 3.0's figures, and the read failing on its bad input (outside CI) |
| `make check-power` / `make selftest-power-targets` | the power read held to release 3.1's targets at 65,536-cycle epochs, and the targets failing against the run's own figures (own checks) |
| `make check-scrub-compare` / `make check-scrub-compare-short` / `make selftest-scrub-compare` | release 3.0's tile RTL beside the present tile with every port, register-file word and register-file pulse compared in every cycle: four seeds of 3,000,000 cycles (own checks), one of 400,000 (CI), and six broken copies of the pass logic that it must fail |
| `make check-scrub-compare-rtl` | the committed RTL of release 3.0's tile generated again from `6149940` and compared (own checks) |
| `make check-scrub-survivors` / `make selftest-scrub-survivors` | each tile mutant survivor that only adds register-file pulses failing the comparison bench on the pulse count, and the check failing on a copy with only a comment changed (own checks) |
| `make check-bist-reset` / `make check-bist-reset-netlist` / `make selftest-bist-reset` | `BIST_STATUS` read from a request raised during each of seven core resets and the test access procedure run to done, on the RTL (CI and own checks) and the routed top (own checks), and the check failing with the busy copy reset to 0 |
| `make hold-cells` | the hold-repair cells of both levels counted by cause, in build/reports/hold_cells.txt |
| `make compare-mutants` | the original RTL and a copy with one surviving mutant, run side by side with every output compared (outside CI) |
| `make bench-sweep` / `make selftest-bench-sweep` | every run of both levels' benches at 889 and 750 ps over seeds 1 to 8, in Verilator and the project's simulator, and the failing case of the sketch-row check (outside CI) |

Only SIGNOFF PASS from the installed sign-off command `signoff` at every level, with every own check passing,
signs a release off. The project also needs the ASAP7 kit, OpenROAD-flow-scripts (`$FLOW_HOME`), the klayout
Python module, SymbiYosys with abc and z3 for the counter proof, and Python 3. The synthesis, layout,
simulation and equivalence tools, their versions and the step each one runs are in tools/README.rst. Build
results go to build/, and the run table and records to runs/.

## Testbench

The testbenches and models are frozen at release 2.2's function for the 750 ps speed grade, and every level
passes them at 750 ps. The top bench's sketch-row check at start-up draws its windows clear of the macro
faults that the BIST runs plant, and the top bench's draws do not depend on the simulator's evaluation order
(runs/bench_sweep_1.rst: 1,472 of 1,472 runs at 889 and 750 ps, on the sources of commit `ce461de`). On
the RTL of release 3.1.1 the sweep ran at 889 and 750 ps over seeds 1 to 8 in both simulators, 736 of 736
runs (record bist_reset_1). The statistics counters' 2^24-event paths, which the frozen bench cannot reach, are covered by the counter testbenches in tests/ and
the counter proof. The comparison bench in tests/ runs release 3.0's tile beside release 3.1's and finds every
port and register-file word equal in every cycle, with release 3.1's register-file pulses as its pass model
gives them (run scrub_pass_1). The BIST reset bench in tests/ reads `BIST_STATUS` from a request raised
during each of seven core resets and runs the test access procedure to done, on the RTL and on the routed top.

## Open

tb/pending, the open list, holds no row. Weaknesses and limits that stay:

- surviving mutants: in the tile 9, 19, 98, 99, 100, 103 and 106 only add register-file pulses and are killed
  by the pulse count of the comparison bench (`make check-scrub-survivors`), and 13 changes nothing at the
  ports; at the top 96 changes nothing at the ports, and 105 (a counter's high-word latch loading on any low
  read) and 14 (a bit of the low half's idle compare) need 2^32 and 2^24 events and are killed by the counter
  testbenches of `make check-stat-counters` and `make check-stat-carry`; the compare simulations behind
  "nothing at the ports" are `make compare-mutants` on the RTL of release 3.1.1 (run compare_mutants_3);
- the top bench covers 99.6% of lines and 99.5% of branches, because the high half's increment needs 2^24
  events; the counter testbenches reach it;
- hold at the top is +4.7 ps at FF and flat +5.1 ps, against a repair margin of 5 ps;
- the top's static drop analysis takes each tile's current into each M6 supply pin at one point under the
  tile's centre, so the figure read at the tiles depends on that point's place between the top's M7 straps;
  *Flood detector specification*, section Power and IR, gives the drop along the whole strap;
- the register files have a typical-only timing view and no power view of their own, so their slack, power
  and drop figures are estimates;
- 48 SRAMs and about 99,000 cells asked: five sketch rows, the most allowed, give 56 macros and 58,812 placed
  cells (*Flood detector specification*, section Measured sizes);
- the traffic manager's pin order and x positions are interim;
- the scan shift, four-state and BIST reset simulations run without cell delays, and the BIST reset bench
  judges the routed top at its ports alone;
- the tile bench draws with `$urandom`, whose sequence each simulator makes its own, so the two simulators
  give 96 of its 176 swept runs other stimulus (all pass); the bench sweep runs the RTL only;
- the power at the line rate and at idle assumes epochs of 65,536 cycles, the software rule; the targets hold
  down to about 9,650 and 7,200-cycle epochs, each epoch change costs about 155 nJ, and a TTL of 0 clocks the
  register files on every scrub slot (*Integration notes*, section Power by load);
- the power read takes one seed at TT, without glitch power and with the pass-through bus held at zero; the
  register files' read data registers (896 a tile, about 6 mW of the block) still capture every cycle;
- software in detect-only mode must write `MODE` again after every core reset, and a stream source that uses
  tag bit 15 for another purpose must clear it on every packet that is to be enforced.
