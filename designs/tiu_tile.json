{
  "top": "tiu_tile",
  "files": [
    "rtl/tiu_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/tile/tile_shear.sv",
    "rtl/tile/tile_edge.sv",
    "rtl/tile/tile_seed.sv",
    "rtl/tile/tile_reciprocal.sv",
    "rtl/tile/tile_distance.sv",
    "rtl/tile/tile_merge.sv",
    "rtl/tile/tile_links.sv",
    "rtl/tile/tiu_tile.sv"
  ],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 0.833, "target_ns": 0.833}],
  "reset": {"port": "reset_in", "active": "high", "sync": true},
  "bench": {
    "top": "tiu_tb",
    "files": [
      "rtl/top/core_reset.sv",
      "rtl/top/record_fill.sv",
      "rtl/top/vertex_decoder.sv",
      "rtl/top/strip_builder.sv",
      "rtl/top/ray_buffer.sv",
      "rtl/top/pass_sequencer.sv",
      "rtl/top/strip_head.sv",
      "rtl/top/hit_collector.sv",
      "rtl/top/csr.sv",
      "rtl/common/sram_sp_256x128.sv",
      "rtl/common/sram_1r1w_64x64.sv",
      "rtl/tiu.sv",
      "rtl/macros/fakeram_256x128.sv",
      "rtl/macros/fakeregfile_64x64.sv",
      "model/tiu_model_pkg.sv",
      "tb/tiu_tb.sv"
    ],
    "inc": [],
    "instance": "dut.g_tile[0].u_tile",
    "plusargs": ["+test=workload", "+test=arithmetic", "+test=strips,segments", "+test=short_batches,final_writes", "+test=core_reset,reset_pulses,pass_reset", "+test=scan"],
    "seconds": 10
  },
  "spec": "doc/interface.rst",
  "model": "model/tiu_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/tiu_tile.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
