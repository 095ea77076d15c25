run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
lane_tile_synth_1,2026-12-25,lane_tile,synthesis,8,,,,,1059.4,7188,a third of the planned 21000 cells with SKETCH_ROWS = 4; slack by the synthesis estimate
lane_tile_place_1,2026-12-25,lane_tile,placement,57.2,0,-12.7,0.099,,,,first placement; scan swap lost the clock pins and the column gap blockage caught taps; both mended
lane_tile_ci_1,2026-12-25,lane_tile,global placement,,,,0.099,,,,landing check rejected dangling scan_en repeaters and an early grid check; mended; passes in 41 s
lane_tile_place_2,2026-12-25,lane_tile,placement,122.3,0,-12.1,0.0995,,,8164,SS func with ideal clock; worst path the sketch read-modify-write loop
lane_tile_place_3,2026-12-25,lane_tile,placement,118.0,0,-11.1,0.0995,,,9209,five sketch rows in three macro columns; SS func with ideal clock
flood_detector_synth_1,2026-12-25,flood_detector,synthesis,4,,,,,2022.0,13489,spine with the four tiles as Liberty black boxes; 4120 registers against the planned 15000 cells; slack by the synthesis estimate
flood_detector_place_1,2026-12-25,flood_detector,placement,79.6,0,9.5,0.0948,,,,estimated 112 x 100 um tile abstract; bus cells held in the station region and bus wires left unbuffered (from -159.2 ps)
flood_detector_place_2,2026-12-25,flood_detector,placement,47.4,0,9.4,0.0964,,2660.6,17120,views of the placed tile (79.11 x 105.84 um); SS func with ideal clocks; worst path the 48-bit statistics counter
flood_detector_place_3,2026-12-25,flood_detector,placement,56.9,0,9.4,0.0958,,2572.0,16243,five sketch rows (91.69 x 105.84 um tile); scan ports keep 40% of the period in func; SS func with ideal clocks; worst path the 48-bit statistics counter
lane_tile_cts_1,2026-12-25,lane_tile,clock tree,150.5,0,6.9,,,,9370,register-file clock pins lead the registers by 36.1 ps worst at FF (first tree -9.3); no hold cell at register-file inputs; 524 hold buffers; placement parasitics
lane_tile_route_1,2026-12-25,lane_tile,detailed route,183.4,0,7.4,0,0,1602.1,9928,register-file pins put on M4 tracks and V4/M5 blocked along their pin edges (first route 2205 violations); GRT 5 edges over the derated capacity only; lead 38.7 ps worst at FF
lane_tile_signoff_1,2026-12-25,lane_tile,signoff,188.6,0,7.4,,0,1602.1,9928,timing/layout/decks/logic; 7 checks stopped on a delay buffer and its net of one name; renamed
lane_tile_signoff_2,2026-12-25,lane_tile,signoff,188.6,0,7.4,,0,1602.1,9928,timing/layout/decks/logic all 21 pass (PARTIAL); function group not run
lane_tile_power_1,2026-12-25,lane_tile,signoff power,,,,,,1602.1,9928,51.4 mW of which register files 43.8 mW (85%); static IR drop 0.77% against the tile's 1%
lane_tile_hold_1,2026-12-25,lane_tile,signoff,183.0,0,10.3,0,0,1653.3,10679,hold margin 8 to 15 ps for flat timing; 1383 hold buffers (632) mostly on scan hops; all 21 timing/layout/decks/logic checks pass (PARTIAL)
flood_detector_place_4,2026-12-25,flood_detector,placement,56.2,0,9.5,0.0966,,2569.0,16296,views of the routed tile (clock insertion 231 ps SS and 137 ps FF); HB delay cells free for repair; SS func with ideal clocks
flood_detector_cts_1,2026-12-25,flood_detector,clock tree,96.8,0,11.3,,,2801.5,18715,station leaves built in the channel and the tree built from the port (a trunk to the die centre took 64 ps more latency and 800 more hold buffers); 2094 hold buffers; hold at FF; placement parasitics
flood_detector_route_1,2026-12-25,flood_detector,detailed route,111.7,0,10.6,0,0,2932.1,20735,extracted; crosstalk buffering off (3138 buffers); repair on extracted wires; hold at FF; flat timing setup +111.7 SS and hold +34.9 SS +9.4 FF
flood_detector_signoff_1,2026-12-25,flood_detector,sign-off,80.8,,4.1,0,0,3019.5,20520,timing and layout pass; logic power ir and parasitics stopped on a clock net named like its buffer (renamed)
flood_detector_signoff_2,2026-12-25,flood_detector,sign-off,108.9,,9.5,0,0,2959.7,21112,IR 4.97% VDD 5.03% VSS against 2% with 1.6 um M8 and M9 straps (grid widened); structure and crossings lack entries
flood_detector_signoff_3,2026-12-25,flood_detector,sign-off,117.0,,11.8,0,0,2932.1,20735,M8 and M9 straps widened and M7 doubled over the east tiles: IR 1.65% VDD 1.75% VSS; 17 checks pass; structure and crossings lack entries
flood_detector_signoff_4,2026-12-25,flood_detector,sign-off,94.4,,11.8,0,0,2930.0,21103,reset bypass as an AND; crossing and unread-input entries; timing layout and logic all 19 pass
own_checks_1,2026-12-25,flood_detector,own checks,89.4,0,4.8,,,,63819,scan shift; four-state reset; SLVT 1.8%; macro slack 253.8 ps; IR split 2.52%; clock lead 36.7 ps; flat timing: all pass
lane_tile_signoff_3,2026-12-25,lane_tile,sign-off,183.0,0,10.3,0,0,1653.3,10679,first whole run: 26 pass incl. gatesim drc lvs coverage; mutants 18 of 30 (23 with the sharper bench); record open
flood_detector_signoff_5,2026-12-25,flood_detector,sign-off,94.4,0,11.8,0,25,2930.0,21103,first whole run: 26 pass incl. gatesim lvs; drc 25 M9.W.5 markers from 6 um M9 straps; levels and record open
flood_detector_grid_1,2026-12-25,flood_detector,sign-off layout,,,,0,0,2930.1,21103,M9 straps 2 um every 7.2 um (was 6 um every 21.6 um); M9.W.5 25 to 0; IR 1.63% VDD 1.65% VSS (was 1.63% and 1.73%) at 234 bump points a rail
lane_tile_hold_2,2026-12-25,lane_tile,sign-off timing,188.7,0,7.4,0,0,,9928,repair margin 15 to 8 ps after flat timing read the tile as alone; hold buffers 1383 to 632; scan order by clock leaf tried and dropped (setup -65 ps)
lane_tile_signoff_4,2026-12-25,lane_tile,sign-off,188.6,0,7.4,0,0,1602.1,9928,whole run of the 8 ps margin layout: all layout deck logic and timing checks pass; mutants 23 of 30 (control 18 of 20) open
flood_detector_hold_1,2026-12-25,flood_detector,analysis,,,,,,,,4433 hold cells read by path: 3112 on input ports (port budget with derates on both clock paths) and 905 on scan hops at the 12 ps margin; no change
lane_tile_signoff_5,2026-12-25,lane_tile,sign-off,188.6,0,7.4,0,0,1602.1,9928,make signoff on a fresh clone with the tile's own bench: SIGNOFF PASS 28 checks; mutants 27 of 30 and 18 of 20; IR 0.53% 0.77%; 52.4 mW
flood_detector_signoff_6,2026-12-25,flood_detector,sign-off,71.1,0,9.1,0,0,2875.0,20116,make signoff on a fresh clone: SIGNOFF PASS 29 checks; IR 1.68% 1.70%; 225.5 mW; mutants 27 of 30 and 14 of 20
own_checks_2,2026-12-25,flood_detector,own checks,66.3,0,7.4,,,,59828,flat timing in func bist and shift at SS and FF; scan shift 24 chains; four-state reset; SLVT 2.0%; macro slack 249.0 ps; IR split 2.20% and 2.47%; clock; bump sites; pin orders; statistics carry: all pass
lane_tile_release_1,2026-12-25,lane_tile,release,188.6,0,7.4,0,0,1602.1,9928,release 1.0 at bfcc7ec: SIGNOFF PASS 29 checks with record
flood_detector_release_1,2026-12-25,flood_detector,release,71.1,0,9.1,0,0,2875.0,20116,release 1.0 at bfcc7ec: SIGNOFF PASS 30 checks with levels and record
flood_detector_eco_1,2026-12-25,flood_detector,ECO,66.6,,7.6,,,2877.1,20138,detect-only ECO on the routed 1.0 top: 22 cells added in place of 35 fill cells; none moved removed or resized; 53 nets rerouted by the script and one more by the router; slack from the ECO session's own estimate
lane_tile_signoff_6,2026-12-25,lane_tile,sign-off,188.6,0,7.4,0,0,1602.1,9928,make signoff on a fresh clone of release 1.1: SIGNOFF PASS 27 checks (lock not compared there; signoff lock PASS); figures equal lane_tile_signoff_5
flood_detector_eco_signoff_1,2026-12-25,flood_detector,sign-off,71.0,0,8.6,0,0,2877.1,20138,make signoff on a fresh clone of release 1.1: ECO'd top SIGNOFF PASS 29 checks with frozen and ECO goals; 22 cells added; 54 nets rerouted; IR 1.68% 1.70%; 225.4 mW; mutants 28 of 30 and 14 of 20
own_checks_3,2026-12-25,flood_detector,own checks,66.3,0,7.4,,,,59850,release 1.1: flat timing in func bist and shift at SS and FF; scan shift 24 chains; four-state reset on RTL and ECO netlist; SLVT 2.0%; macro slack 249.0 ps; IR split 2.20% and 2.47%; clock; bump sites; pin orders; statistics carry; ECO fill; ECO start; 14 of 14 ECO mutants: all pass
lane_tile_release_2,2026-12-25,lane_tile,release,188.6,0,7.4,0,0,1602.1,9928,release 1.1 at 6f1875f: SIGNOFF PASS 28 checks with record
flood_detector_eco_release_1,2026-12-25,flood_detector,release,71.0,0,8.6,0,0,2877.1,20138,release 1.1 at 6f1875f: ECO'd top SIGNOFF PASS 30 checks with frozen; goals; levels and record
flood_detector_signoff_7,2026-12-25,flood_detector,sign-off,71.1,0,9.1,0,0,2875.0,20116,make signoff-1.0 on the release 1.1 clone: release 1.0's top SIGNOFF PASS 28 checks (lock not compared); figures equal flood_detector_signoff_6; own checks pass
lane_tile_place_4,2026-12-25,lane_tile,route,177.4,0,,0.0994,0,,,release 2.0 floorplan at 8527176: 329 rows; two macro bands with row 4 split as singles facing the spine edge; 106.65 x 90.99 um; flow figures at route; 641 hold cells
flood_detector_place_4,2026-12-25,flood_detector,route,67.6,0,10.1,0.0959,0,,,release 2.0 outline at 8527176: 257.63 x 198.18 um; 40.01 um spine; stream pins on 367 M5 and 259 M7 tracks; flow figures at route; 4670 hold cells
flood_detector_hold_2,2026-12-25,flood_detector,hold study,,,,,,,,hold cells by cause: chains ordered by clock leaf; hold repaired once on extracted wires with a 5 ps margin; block 7234 to 3953 (release 1.1: 6066)
flood_detector_signoff_8,2026-12-25,flood_detector,sign-off,76.0,0,4.4,0,0,2781.0,18846,make signoff on the working checkout at b84c4ff: SIGNOFF PASS 29 checks after the tile's M6 pins were widened (at 002b117 ir failed at 3.14% and 2.87%); IR 1.80% 1.72%; 223.8 mW; mutants 28 of 30 and 14 of 20
lane_tile_signoff_7,2026-12-25,lane_tile,sign-off,167.6,0,9.4,0,0,1573.5,9685,make signoff on the working checkout at b84c4ff (record flood_detector_signoff_8): SIGNOFF PASS 28 checks; IR 0.62% 0.73%; 52.3 mW; mutants 27 of 30 and 18 of 20
own_checks_4,2026-12-25,flood_detector,own checks,70.4,0,5.1,,,,57586,release 2.0 layout of flood_detector_signoff_8: flat timing in func bist and shift at SS and FF; scan shift of 4 and 24 chains; four-state reset; SLVT 2.1%; macro slack 285.2 ps; IR split 2.42% and 2.45%; clock; 30 bump pads a rail; pin orders; statistics carry; 14 of 14 detect-only mutants: all pass
lane_tile_signoff_8,2026-12-25,lane_tile,sign-off,167.6,0,9.4,0,0,1573.5,9685,make signoff on a fresh clone of release 2.0 (e21adfe): SIGNOFF PASS 28 checks with the lock compared; figures equal lane_tile_signoff_7
flood_detector_signoff_9,2026-12-25,flood_detector,sign-off,76.0,0,4.4,0,0,2781.0,18846,make signoff on a fresh clone of release 2.0 (e21adfe): SIGNOFF PASS 29 checks with the lock compared; figures equal flood_detector_signoff_8
own_checks_5,2026-12-25,flood_detector,own checks,70.4,0,5.1,,,,57586,release 2.0 clone: flat timing and every own check pass with the lines of own_checks_4 (record release_3)
lane_tile_release_3,2026-12-25,lane_tile,release,167.6,0,9.4,0,0,1573.5,9685,release 2.0 at e21adfe: SIGNOFF PASS 29 checks with record
flood_detector_release_2,2026-12-25,flood_detector,release,76.0,0,4.4,0,0,2781.0,18846,release 2.0 at e21adfe: SIGNOFF PASS 30 checks with levels; goals and record; die 51057.9 um2
flood_detector_hold_3,2026-12-26,flood_detector,hold study,,,,,,,,the setup repair after the tree pads hold once it sizes cells down (107 at e21adfe; 0 without down-sizing); kept because down-sizing holds 15 to 54 ps of top setup at route
spares_1,2026-12-26,both,placement,,,,,,,,spare groups after global placement: tile 15 (1.69% of cell area; worst reach 19.60 um) and top 25 (18.49 um) at a 1.5 um margin; spare flop clock pins tied after structure and constrained failed
lane_tile_signoff_9,2026-12-26,lane_tile,sign-off,169.8,0,9.3,0,0,1602.8,9892,make signoff at d807e4e: first 2.1 layout with 15 spare groups; SIGNOFF PASS 28 checks with the lock compared
flood_detector_signoff_10,2026-12-26,flood_detector,sign-off,43.3,0,4.3,0,0,2766.8,18710,make signoff at d807e4e: 25 spare groups; SIGNOFF PASS 29 checks; mutants 30 of 30 and 16 of 20
own_checks_6,2026-12-26,flood_detector,own checks,35.8,0,5.0,,,,58278,d807e4e: flat timing and every own check pass with the spare check and the counter bench (record flood_detector_signoff_10)
lane_tile_signoff_10,2026-12-26,lane_tile,sign-off,169.8,0,9.3,0,0,1602.8,9892,make signoff on a fresh clone of release 2.1 (1f6d500): SIGNOFF PASS 28 checks with the lock compared; layout equal to lane_tile_signoff_9
flood_detector_signoff_11,2026-12-26,flood_detector,sign-off,43.3,0,4.3,0,0,2766.8,18710,make signoff on a fresh clone of release 2.1 (1f6d500): SIGNOFF PASS 29 checks; mutants 30 of 30 and 17 of 20; layout equal to flood_detector_signoff_10
own_checks_7,2026-12-26,flood_detector,own checks,35.8,0,5.0,,,,58278,release 2.1 clone: flat timing and every own check pass with the lines of own_checks_6 (record release_4)
lane_tile_release_4,2026-12-26,lane_tile,release,169.8,0,9.3,0,0,1602.8,9892,release 2.1 at 1f6d500: SIGNOFF PASS 29 checks with record
flood_detector_release_3,2026-12-26,flood_detector,release,43.3,0,4.3,0,0,2766.8,18710,release 2.1 at 1f6d500: SIGNOFF PASS 30 checks with levels; goals and record; die 51057.9 um2
bench_exempt_1,2026-12-26,flood_detector,bench,,,,,,,,patched copy of release 2.2 at 43e20bf: lock design bench coverage and mutants pass; lines and branches 100%; mutants 30 of 30 and 17 of 20; 13 of 13 exempt mutants; exempt and VERSION tests pass on the changed top netlist and fail on the 2.1 top
flood_detector_eco_2,2026-12-26,flood_detector,metal-only change,43.3,0,4.3,0,0,2766.8,18710,release 2.2 on the routed 2.1 top: six spares of groups 4 13 14; 15 nets rerouted on M1 to M6; no cell added removed moved or resized; masks M2 to M6 and V1 to V5; drc seeds 1 to 3 judge the one window seed 0 leaves out
lane_tile_signoff_11,2026-12-26,lane_tile,sign-off,169.8,0,9.3,0,0,1602.8,9892,make signoff of release 2.2 on the working checkout: SIGNOFF PASS 28 checks; the tile of release 2.1 unchanged
flood_detector_eco_signoff_2,2026-12-26,flood_detector,sign-off,43.3,0,4.3,0,0,2766.8,18710,changed top of release 2.2 on the working checkout: SIGNOFF PASS 30 checks with frozen and goals; 15 nets rerouted; mutants 30 of 30 and 17 of 20
own_checks_8,2026-12-26,flood_detector,own checks,35.7,0,5.0,,,,58278,release 2.2 working checkout: flat timing with the changed top and every own check pass with the start check spare list mask list and drc windows (record flood_detector_eco_2)
compare_mutants_1,2026-12-26,flood_detector,compare,,,,,,,,make compare-mutants on the 2.1 RTL: tile 9 13 18 97 98 and top 96 give no output difference in 18 runs; tile 0 top 0 and top 93 differ in each of 9 runs
lane_tile_signoff_12,2026-12-26,lane_tile,sign-off,169.8,0,9.3,0,0,1602.8,9892,make signoff on a fresh clone of release 2.2 (d124b0b): SIGNOFF PASS 28 checks with the lock compared; the tile of release 2.1
flood_detector_eco_signoff_3,2026-12-26,flood_detector,sign-off,43.3,0,4.3,0,0,2766.8,18710,make signoff on a fresh clone of release 2.2 (d124b0b): SIGNOFF PASS 30 checks; 15 nets rerouted; changed top's DEF equal to flood_detector_eco_signoff_2
own_checks_9,2026-12-26,flood_detector,own checks,35.7,0,5.0,,,,58278,release 2.2 clone: start check and every own check pass with the lines of own_checks_8 (record release_5)
lane_tile_release_5,2026-12-26,lane_tile,release,169.8,0,9.3,0,0,1602.8,9892,release 2.2 at d124b0b: SIGNOFF PASS 29 checks with record
flood_detector_eco_release_1,2026-12-26,flood_detector,release,43.3,0,4.3,0,0,2766.8,18710,release 2.2 at d124b0b: SIGNOFF PASS 31 checks with levels; goals and record; frozen 0 cells and 15 nets
bench_sweep_1,2026-12-26,both,bench sweep,,,,,,,,make bench-sweep: 1472 of 1472 runs pass (both levels; 2.1 sources and patched copy; 889 and 750 ps; seeds 1 to 8; Verilator and the project's simulator); the release 2.2 sketch-row check fails its case in make selftest-bench-sweep
timing_750_read_1,2026-12-26,both,read at 750 ps,-103.3,-4139.7,16.4,,,,,release 2.2 layout flat at 750 ps: counters fail by up to 103 ps; new tile placed +65.6 ps and routed +88.5 ps setup +7.8 ps hold; new top placed +17.7 ps (counters) with the 2.2 tile views
tile_grid_1,2026-12-26,lane_tile,static drop,86.4,0,9.7,,,,,M5 and M6 supply straps 2.7 um apart: VDD 0.996% to 0.42% and VSS 1.012% to 0.39% at 750 ps (runs tile_ir1 and tile_ir2)
lane_tile_signoff_13,2026-12-26,lane_tile,sign-off,86.4,0,9.7,0,0,1591.0,9654,make signoff of release 3.0 at 750 ps on the working checkout (dc9150c): SIGNOFF PASS 28 checks with the lock compared; M5 and M6 straps 2.7 um apart; IR 0.42% and 0.39%
flood_detector_signoff_12,2026-12-26,flood_detector,sign-off,58.9,0,4.7,0,0,2842.3,19411,make signoff of release 3.0 at 750 ps on the working checkout (dc9150c): SIGNOFF PASS 29 checks; split counters on their own clock branch; IR 1.28% and 1.32%; power 264.4 mW; mutants 29 of 30 and 18 of 20
own_checks_10,2026-12-26,flood_detector,own checks,54.6,0,3.2,,,,58027,release 3.0 working checkout: flat timing and every own check pass; macro slack 116.5 ps; SLVT 1.9%; IR split 1.70% and 1.71%; skew groups within 8.7 2.3 and 0.9 ps
clock_skew_1,2026-12-26,flood_detector,clock spread,,,,,,,,related registers at SS: counters 26.5 to 2.3 ps on their own branch with its root moved up the trunk; station pairs 0.9 ps; sketch loops 8.7 ps; flat hold -3.6 ps with the branch late and +3.2 ps after the move
stat_counter_split_1,2026-12-26,flood_detector,rtl change,58.9,0,4.7,,,,,statistics counters split into two 24-bit halves with a wrap flag set one cycle early: proof PASS on abc pdr; carry and counter testbenches pass and fail on their cases; top mutants 29 of 30 and 18 of 20; counters no longer the top's failing class
spares_tile_2,2026-12-26,lane_tile,spare groups,,,,,,,,tile spare groups chosen after the tree and its repair: 17 groups; worst reach 18.31 um placed and 18.33 um routed; after global placement the landing check failed at 20.12 um and after detailed placement the routed tile at 20.39 um
lane_tile_signoff_14,2026-12-26,lane_tile,sign-off,72.4,0,7.8,0,0,1600.0,9824,make signoff of release 3.0 on the working checkout (4470365): SIGNOFF PASS 28 checks with the lock compared; 17 spare groups after the tree; IR 0.42% and 0.39%
flood_detector_signoff_13,2026-12-26,flood_detector,sign-off,77.6,0,4.5,0,0,2810.2,19006,make signoff of release 3.0 on the working checkout (4470365): SIGNOFF PASS 29 checks; IR 1.28% and 1.32%; power 264.4 mW; 2132 hold cells; mutants 29 of 30 and 18 of 20
own_checks_11,2026-12-26,flood_detector,own checks,67.6,0,1.4,,,,58302,release 3.0 working checkout (4470365): flat timing and every own check pass; macro slack 119.6 ps; SLVT 2.4%; IR split 1.70% and 1.71%; skew groups within 6.9 2.3 and 0.7 ps
lane_tile_signoff_15,2026-12-26,lane_tile,sign-off,72.4,0,7.8,0,0,1600.0,9824,release 3.0 fresh clone of 6149940: make signoff SIGNOFF PASS 28 checks with the lock compared; final DEF equal to lane_tile_signoff_14
flood_detector_signoff_14,2026-12-26,flood_detector,sign-off,77.6,0,4.5,0,0,2810.2,19006,release 3.0 fresh clone of 6149940: make signoff SIGNOFF PASS 29 checks with the lock compared; final DEF equal to flood_detector_signoff_13
own_checks_12,2026-12-26,flood_detector,own checks,67.6,0,1.4,,,,58302,release 3.0 clone: flat timing and every own check pass with the lines of own_checks_11 (record release_6)
lane_tile_release_6,2026-12-26,lane_tile,release,72.4,0,7.8,0,0,1600.0,9824,release 3.0 at 6149940: SIGNOFF PASS 29 checks with record
flood_detector_release_4,2026-12-26,flood_detector,release,77.6,0,4.5,0,0,2810.2,19006,release 3.0 at 6149940: SIGNOFF PASS 30 checks with levels goals and record; die 51057.9 um2
power_read_1,2026-12-26,flood_detector,power read,,,,,,,58302,release 3.0 at 6149940 (fresh clone build): block 256.8 mW at the line rate and 247.1 mW idle at TT; 200.9 mW of it register-file pulses at both loads; a pass costs nothing extra; figures in runs/power_read_3_0.json
scrub_pass_1,2026-12-26,lane_tile,rtl change,,,,,,,,register files read on a scrub slot only inside a pass: locked benches pass at both levels; comparison bench against the 3.0 tile passes seeds 1 to 4 at 3000000 cycles with 26.4 to 33.5% fewer pulses; tile mutants 27 of 30 and 15 of 20 with the seven add-only survivors killed by the pulse count; bench sweep 368 of 368 at 750 ps
lane_tile_signoff_16,2026-12-26,lane_tile,sign-off,73.8,0,9.1,0,0,1623.1,9944,make signoff of release 3.1 on the working checkout (sources of f74c297): SIGNOFF PASS 28 checks with the lock compared; IR 0.42% and 0.39%; 61.81 mW; mutants 27 of 30 and 15 of 20; 18 spare groups
flood_detector_signoff_15,2026-12-26,flood_detector,sign-off,67.1,0,4.5,0,0,2819.8,19109,make signoff of release 3.1 on the working checkout (sources of f74c297): SIGNOFF PASS 29 checks; IR 1.29% and 1.32%; power 264.65 mW; 2189 hold cells; mutants 29 of 30 and 18 of 20
own_checks_13,2026-12-26,flood_detector,own checks,59.7,0,5.0,,,,58885,release 3.1 working checkout: flat timing and every own check pass; macro slack 150.1 ps; SLVT 2.2%; IR split 1.70% and 1.71%; skew groups within 6.0 2.7 and 1.0 ps; tile chains 592 592 592 and 590
power_read_2,2026-12-26,flood_detector,power read,,,,,,,58885,release 3.1 layouts of flood_detector_signoff_15: block 145.5 mW at the line rate and 45.4 mW idle in a steady epoch at TT; a pass costs 155 nJ; 148.6 and 48.6 mW at 65536-cycle epochs (42.1% and 80.4% below power_read_1); targets 35% and 70% met
compare_mutants_2,2026-12-26,flood_detector,compare,,,,,,,,make compare-mutants on the 3.1 RTL: tile 9 13 18 97 98 (3.1 numbers 9 13 19 99 100) and top 96 give no output difference in 18 runs
lane_tile_signoff_17,2026-12-26,lane_tile,sign-off,73.8,0,9.1,0,0,1623.1,9944,release 3.1 fresh clone of f74c297: make signoff SIGNOFF PASS 28 checks with the lock compared and the power goal; final DEF equal to lane_tile_signoff_16
flood_detector_signoff_16,2026-12-26,flood_detector,sign-off,67.1,0,4.5,0,0,2819.8,19109,release 3.1 fresh clone of f74c297: make signoff SIGNOFF PASS 29 checks with the lock compared and the power goal; final DEF equal to flood_detector_signoff_15
own_checks_14,2026-12-26,flood_detector,own checks,59.7,0,5.0,,,,58885,release 3.1 clone: flat timing and every own check pass with the lines of own_checks_13 (record release_7); checks-selftest 38 cases fail as they must
power_read_3,2026-12-26,flood_detector,power read,,,,,,,58885,release 3.1 clone (f74c297): line rate 148.6 mW and idle 48.6 mW at 65536-cycle epochs, 42.1% and 80.4% below release 3.0; equal to power_read_2
lane_tile_release_7,2026-12-26,lane_tile,release,73.8,0,9.1,0,0,1623.1,9944,release 3.1 at f74c297: SIGNOFF PASS 29 checks with record
flood_detector_release_5,2026-12-26,flood_detector,release,67.1,0,4.5,0,0,2819.8,19109,release 3.1 at f74c297: SIGNOFF PASS 30 checks with levels goals and record; die 51057.9 um2
bist_reset_1,2026-12-27,flood_detector,rtl change,,,,,,,,BIST_STATUS busy copy reset to busy: the reset bench reads busy 1 at F + 4 in every round and reaches done 2144 cycles after each start; with the copy reset to 0 six of seven rounds read 0 and never reach done; routed top passes
lane_tile_signoff_18,2026-12-27,lane_tile,sign-off,73.8,0,9.1,0,0,1623.1,9944,make signoff on the working checkout (sources of 0ab818f): SIGNOFF PASS 28 checks; final DEF equal to a build of f74c297
flood_detector_signoff_17,2026-12-27,flood_detector,sign-off,58.2,0,4.7,0,0,2820.5,19036,make signoff on the working checkout (sources of 0ab818f): SIGNOFF PASS 29 checks with the unread-input list narrowed to reg_wdata[31:16] and reg_addr[1:0]; power 264.89 mW; 2130 hold cells; mutants 29 of 30 and 18 of 20
own_checks_15,2026-12-27,flood_detector,own checks,50.8,0,5.1,,,,58812,working checkout (0ab818f): flat timing and every own check pass, the BIST reset bench on the RTL and the routed top among them; macro slack 150.1 ps; SLVT 3.1%; IR split 1.70% and 1.71%
power_read_4,2026-12-27,flood_detector,power read,,,,,,,58812,layouts of flood_detector_signoff_17: 148.8 mW at the line rate and 48.7 mW idle at 65536-cycle epochs (42.1% and 80.3% below power_read_1); targets met
bench_sweep_2,2026-12-27,flood_detector,bench sweep,,,,,,,,RTL of 0ab818f: every run of both levels' benches at 889 and 750 ps over seeds 1 to 8 in Verilator and the project's simulator; 736 of 736 pass
compare_mutants_3,2026-12-27,flood_detector,compare,,,,,,,,make compare-mutants on the RTL of 0ab818f: tile 9 13 18 97 98 and top 96 give no output difference in 18 runs
lane_tile_signoff_19,2026-12-27,lane_tile,sign-off,73.8,0,9.1,0,0,1623.1,9944,release 3.1.1 fresh clone of 33ff8f8: make signoff SIGNOFF PASS 28 checks with the lock compared; final DEF equal to lane_tile_signoff_18 and to release 3.1's
flood_detector_signoff_18,2026-12-27,flood_detector,sign-off,58.2,0,4.7,0,0,2820.5,19036,release 3.1.1 fresh clone of 33ff8f8: make signoff SIGNOFF PASS 29 checks with the lock compared and the power goal; final DEF equal to flood_detector_signoff_17
own_checks_16,2026-12-27,flood_detector,own checks,50.8,0,5.1,,,,58812,release 3.1.1 clone: flat timing and every own check pass with the lines of own_checks_15 (record release_8); checks-selftest 39 cases fail as they must
power_read_5,2026-12-27,flood_detector,power read,,,,,,,58812,release 3.1.1 clone (33ff8f8): line rate 148.8 mW and idle 48.7 mW at 65536-cycle epochs, 42.1% and 80.3% below release 3.0; equal to power_read_4
lane_tile_release_8,2026-12-27,lane_tile,release,73.8,0,9.1,0,0,1623.1,9944,release 3.1.1 at 33ff8f8: SIGNOFF PASS 29 checks with record
flood_detector_release_6,2026-12-27,flood_detector,release,58.2,0,4.7,0,0,2820.5,19036,release 3.1.1 at 33ff8f8: SIGNOFF PASS 30 checks with levels goals and record; die 51057.9 um2
