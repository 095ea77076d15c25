{
  "top": "flood_detector",
  "files": [
    "rtl/clock_gate.v",
    "rtl/drop_ram.v",
    "rtl/sketch_ram.v",
    "rtl/sig_fold.v",
    "rtl/sketch_row.v",
    "rtl/drop_table.v",
    "rtl/insert_ctrl.v",
    "rtl/tile_scrub.v",
    "rtl/mbist_ctrl.v",
    "rtl/lane_tile.v",
    "rtl/sync_cell.v",
    "rtl/reset_sync.v",
    "rtl/stream_input.v",
    "rtl/pkt_parser.v",
    "rtl/window_cutter.v",
    "rtl/window_station.v",
    "rtl/verdict_merge.v",
    "rtl/stat_counter.v",
    "rtl/csr_block.v",
    "rtl/reg_bridge.v",
    "rtl/ptb_station.v",
    "rtl/flood_detector.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.75,
      "target_ns": 0.75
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
      "model/flood_model.sv",
      "tb/flood_tb_pkg.sv",
      "tb/flood_detector_tb.sv"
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
  "model": "model/flood_model.sv",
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
