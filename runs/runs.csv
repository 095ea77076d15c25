run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
lane_tile_synth_1,2026-12-25,lane_tile,synthesis,8,,,,,4242.9,7188,a third of the planned 21000 cells with SKETCH_ROWS = 4; slack by the synthesis estimate
lane_tile_place_1,2026-12-25,lane_tile,placement,57.2,0,-12.7,0.099,,,,first placement; scan swap lost the clock pins and the column gap blockage caught taps; both mended
lane_tile_ci_1,2026-12-25,lane_tile,global placement,,,,0.099,,,,landing check rejected dangling scan_en repeaters and an early grid check; mended; passes in 41 s
lane_tile_place_2,2026-12-25,lane_tile,placement,122.3,0,-12.1,0.0995,,4537.0,8164,SS func with ideal clock; worst path the sketch read-modify-write loop
lane_tile_place_3,2026-12-25,lane_tile,placement,118.0,0,-11.1,0.0995,,5267.3,9209,five sketch rows in three macro columns; SS func with ideal clock
flood_detector_synth_1,2026-12-25,flood_detector,synthesis,4,,,,,2022.0,13489,spine with the four tiles as Liberty black boxes; 4120 registers against the planned 15000 cells; slack by the synthesis estimate
flood_detector_place_1,2026-12-25,flood_detector,placement,79.6,0,9.5,0.0948,,,,estimated 112 x 100 um tile abstract; bus cells held in the station region and bus wires left unbuffered (from -159.2 ps)
flood_detector_place_2,2026-12-25,flood_detector,placement,47.4,0,9.4,0.0964,,2660.6,17120,views of the placed tile (79.11 x 105.84 um); SS func with ideal clocks; worst path the 48-bit statistics counter
flood_detector_place_3,2026-12-25,flood_detector,placement,56.9,0,9.4,0.0958,,2572.0,16243,five sketch rows (91.69 x 105.84 um tile); scan ports keep 40% of the period in func; SS func with ideal clocks; worst path the 48-bit statistics counter
