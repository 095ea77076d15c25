name,figure,value
flood_detector,bench_bist_cycles,2090
flood_detector,bench_packets_per_cycle,1
flood_detector,bench_ptb_latency,2
flood_detector,bench_verdict_latency,11
flood_detector,bench_windows_unexamined,0
flood_detector,cell_area_um2,2820.47
flood_detector,core_area_um2,49107.5
flood_detector,die_area_um2,51057.9
flood_detector,excepted_endpoints,3920
flood_detector,exceptions,12
flood_detector,hold_slack_ns,0.004691
flood_detector,max_delays_ns,14.75
flood_detector,period_ns,0.75
flood_detector,power_mw,264.886
flood_detector,setup_slack_ns,0.058247
flood_detector,synth_cells,13826
flood_detector,timed_endpoints,28669
flood_detector,wire_length_um,250051
lane_tile,bench_bist_cycles,2058
lane_tile,bench_cycles,6000
lane_tile,bench_packets_per_cycle,1
lane_tile,cell_area_um2,1623.06
lane_tile,core_area_um2,9281.85
lane_tile,die_area_um2,9704.08
lane_tile,excepted_endpoints,0
lane_tile,exceptions,2
lane_tile,hold_slack_ns,0.009068
lane_tile,period_ns,0.75
lane_tile,power_mw,61.8132
lane_tile,setup_slack_ns,0.073794
lane_tile,synth_cells,8234
lane_tile,timed_endpoints,19605
lane_tile,wire_length_um,77189
