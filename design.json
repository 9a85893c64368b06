{
  "top": "tiu",
  "files": [
    "rtl/tiu_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_sp_256x128.sv",
    "rtl/common/sram_1r1w_64x64.sv",
    "rtl/tile/tile_shear.sv",
    "rtl/tile/tile_edge.sv",
    "rtl/tile/tile_seed.sv",
    "rtl/tile/tile_reciprocal.sv",
    "rtl/tile/tile_distance.sv",
    "rtl/tile/tile_merge.sv",
    "rtl/tile/tile_links.sv",
    "rtl/tile/tiu_tile.sv",
    "rtl/top/core_reset.sv",
    "rtl/top/record_fill.sv",
    "rtl/top/vertex_decoder.sv",
    "rtl/top/strip_builder.sv",
    "rtl/top/ray_buffer.sv",
    "rtl/top/pass_sequencer.sv",
    "rtl/top/strip_head.sv",
    "rtl/top/hit_collector.sv",
    "rtl/top/csr.sv",
    "rtl/tiu.sv",
    "rtl/macros/fakeram_256x128.sv",
    "rtl/macros/fakeregfile_64x64.sv"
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
      "model/tiu_model_pkg.sv",
      "tb/tiu_tb.sv"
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
      "+test=registers,register_pairs,status,counters,enable",
      "+test=repeats,strobes",
      "+test=arithmetic"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tiu_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64",
    "tiu_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/top.mk",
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
