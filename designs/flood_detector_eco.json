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
      "+test=workload",
      "+test=mixed +detect_only",
      "+test=bist",
      "+test=bist_fault +mbist_fault=u_tile_sw,ways[2] +expect_fail=34",
      "+test=reset_core",
      "+test=reset_register,reset_transfer",
      "+test=random_start +verilator+rand+reset+2 +verilator+seed+7",
      "+test=registers",
      "+test=table +detect_only",
      "+test=wrap",
      "+test=bist_fault +mbist_fault=rows[4],macros[1] +expect_fail=13,29,45,61",
      "+test=detect_only"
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
