name,figure,value
flood_detector,bench_bist_cycles,2093
flood_detector,bench_packets_per_cycle,1
flood_detector,bench_ptb_latency,2
flood_detector,bench_verdict_latency,11
flood_detector,bench_windows_unexamined,0
flood_detector,cell_area_um2,2766.85
flood_detector,core_area_um2,49107.5
flood_detector,die_area_um2,51057.9
flood_detector,excepted_endpoints,3896
flood_detector,exceptions,12
flood_detector,hold_slack_ns,0.004266
flood_detector,max_delays_ns,14.889
flood_detector,period_ns,0.889
flood_detector,power_mw,223.585
flood_detector,setup_slack_ns,0.043301
flood_detector,synth_cells,13410
flood_detector,timed_endpoints,28597
flood_detector,wire_length_um,248908
lane_tile,bench_bist_cycles,2058
lane_tile,bench_cycles,6000
lane_tile,bench_packets_per_cycle,1
lane_tile,cell_area_um2,1602.78
lane_tile,core_area_um2,9281.85
lane_tile,die_area_um2,9704.08
lane_tile,excepted_endpoints,0
lane_tile,exceptions,2
lane_tile,hold_slack_ns,0.00926
lane_tile,period_ns,0.889
lane_tile,power_mw,52.2825
lane_tile,setup_slack_ns,0.169812
lane_tile,synth_cells,8157
lane_tile,timed_endpoints,19473
lane_tile,wire_length_um,77272.5
