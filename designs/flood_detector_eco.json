{
  "top": "flood_detector",
  "files": [
    "build/eco/src/rtl/clock_gate.v",
    "build/eco/src/rtl/drop_ram.v",
    "build/eco/src/rtl/sketch_ram.v",
    "build/eco/src/rtl/sig_fold.v",
    "build/eco/src/rtl/sketch_row.v",
    "build/eco/src/rtl/drop_table.v",
    "build/eco/src/rtl/insert_ctrl.v",
    "build/eco/src/rtl/tile_scrub.v",
    "build/eco/src/rtl/mbist_ctrl.v",
    "build/eco/src/rtl/lane_tile.v",
    "build/eco/src/rtl/sync_cell.v",
    "build/eco/src/rtl/reset_sync.v",
    "build/eco/src/rtl/stream_input.v",
    "build/eco/src/rtl/pkt_parser.v",
    "build/eco/src/rtl/window_cutter.v",
    "build/eco/src/rtl/window_station.v",
    "build/eco/src/rtl/verdict_merge.v",
    "build/eco/src/rtl/stat_counter.v",
    "build/eco/src/rtl/csr_block.v",
    "build/eco/src/rtl/reg_bridge.v",
    "build/eco/src/rtl/ptb_station.v",
    "build/eco/src/rtl/flood_detector.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "flood_detector_tb",
    "files": [
      "build/eco/src/model/flood_model.sv",
      "build/eco/src/tb/flood_tb_pkg.sv",
      "build/eco/src/tb/flood_detector_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +exempt_percent=25",
      "+test=mixed,table +detect_only",
      "+test=bist",
      "+test=reset_core,reset_register,reset_transfer,exempt,version +exempt_percent=25",
      "+test=random_start +verilator+rand+reset+2 +verilator+seed+7",
      "+test=registers,detect_only,wrap,scrub_order",
      "+test=bist_fault +mbist_fault=u_tile_nw,ways +mbist_coupling=u_tile_nw,macros[0] +mbist_neighbour=u_tile_nw,macros[1] +expect_fail=0-13",
      "+test=bist_fault +mbist_fault=u_tile_ne,ways +mbist_coupling=u_tile_ne,macros[0] +mbist_neighbour=u_tile_ne,macros[1] +expect_fail=16-29",
      "+test=bist_fault +mbist_fault=u_tile_sw,ways +mbist_coupling=u_tile_sw,macros[0] +mbist_neighbour=u_tile_sw,macros[1] +expect_fail=32-45",
      "+test=bist_fault +mbist_fault=u_tile_se,ways +mbist_coupling=u_tile_se,macros[0] +mbist_neighbour=u_tile_se,macros[1] +expect_fail=48-61",
      "+test=bist_fault +mbist_fault=rows[4],macros[1] +mbist_coupling=u_tile_sw,ways[2] +mbist_neighbour=rows[0],macros[0] +mbist_mask=u_tile_ne,rows[2],macros[0] +expect_fail=4,13,20,24,29,34,36,45,52,61",
      "+test=bist_sweep +mbist_sweep=2000,2500"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/flood_model.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "lane_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flood_detector/config.mk",
    "sdc": [
      "constraints/flood_detector.sdc"
    ]
  },
  "goal": {
    "figure": "bench_packets_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
