{
  "top": "lane_tile",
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
    "rtl/lane_tile.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.75,
      "target_ns": 0.75
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "lane_tile_tb",
    "files": [
      "model/lane_tile_model.sv",
      "tb/lane_tile_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mixed",
      "+test=sketch",
      "+test=table",
      "+test=wrap",
      "+test=bist",
      "+test=bist_fault +mbist_fault=ways[2] +mbist_coupling=rows[1],macros[0] +mbist_neighbour=ways[1] +expect_fail=1,2,6",
      "+test=bist_fault +mbist_fault=rows[4],macros[1] +mbist_coupling=ways[3] +mbist_neighbour=rows[2],macros[1] +expect_fail=3,9,13",
      "+test=reset",
      "+test=random_start +verilator+rand+reset+2 +verilator+seed+7",
      "+test=test_mode"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/flood_model.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane_tile/config.mk",
    "sdc": [
      "constraints/lane_tile.sdc"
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
