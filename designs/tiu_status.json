{
  "top": "tiu",
  "files": [
    "build/tiu_status/src/rtl/tiu_pkg.sv",
    "build/tiu_status/src/rtl/common/clock_gate.sv",
    "build/tiu_status/src/rtl/common/sram_sp_256x128.sv",
    "build/tiu_status/src/rtl/common/sram_1r1w_64x64.sv",
    "build/tiu_status/src/rtl/tile/tile_shear.sv",
    "build/tiu_status/src/rtl/tile/tile_edge.sv",
    "build/tiu_status/src/rtl/tile/tile_seed.sv",
    "build/tiu_status/src/rtl/tile/tile_reciprocal.sv",
    "build/tiu_status/src/rtl/tile/tile_distance.sv",
    "build/tiu_status/src/rtl/tile/tile_merge.sv",
    "build/tiu_status/src/rtl/tile/tile_links.sv",
    "build/tiu_status/src/rtl/tile/tiu_tile.sv",
    "build/tiu_status/src/rtl/top/core_reset.sv",
    "build/tiu_status/src/rtl/top/record_fill.sv",
    "build/tiu_status/src/rtl/top/vertex_decoder.sv",
    "build/tiu_status/src/rtl/top/strip_builder.sv",
    "build/tiu_status/src/rtl/top/ray_buffer.sv",
    "build/tiu_status/src/rtl/top/pass_sequencer.sv",
    "build/tiu_status/src/rtl/top/strip_head.sv",
    "build/tiu_status/src/rtl/top/hit_collector.sv",
    "build/tiu_status/src/rtl/top/csr.sv",
    "build/tiu_status/src/rtl/tiu.sv",
    "build/tiu_status/src/rtl/macros/fakeram_256x128.sv",
    "build/tiu_status/src/rtl/macros/fakeregfile_64x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.666,
      "target_ns": 1.666
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tiu_tb",
    "files": [
      "build/tiu_status/src/model/tiu_model_pkg.sv",
      "build/tiu_status/src/tb/tiu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 6,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=random,banks",
      "+test=workload",
      "+test=backpressure",
      "+test=groups",
      "+test=strips,segments",
      "+test=short_batches,final_writes",
      "+test=errors,error_clears",
      "+test=core_reset,reset_pulses,pass_reset",
      "+test=cfg_reset,scan",
      "+test=registers,register_pairs,status,counters,enable,status_busy_edges,status_slot_edges",
      "+test=repeats,strobes",
      "+test=arithmetic"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/tiu_status/src/model/tiu_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64",
    "tiu_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/status/status.mk",
    "sdc": [
      "constraints/tiu.sdc"
    ]
  },
  "goal": {
    "figure": "bench_batch_cycles",
    "claimed": 225
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
