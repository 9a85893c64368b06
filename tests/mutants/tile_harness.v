// Original and changed tile side by side, in functional mode, with the conditions of the row
module tile_harness (
  input          clk,
  input          reset_raw,
  input  [7:0]   scan_in,
  input  [7:0]   scan_return_in,
  input  [125:0] ray_raw,
  input  [35:0]  hit_in,
  input  [35:0]  return_in,
  input  [83:0]  vertex_in,
  input  [28:0]  edge_in,
  input  [49:0]  load_raw,
  input  [`CUT_OUT_W-1:0] cut_gold,
  input  [`CUT_OUT_W-1:0] cut_changed,
  output         differ
);

  // Pipeline positions, as in the package
  localparam D = 18;
  localparam S_V = 4;
  localparam S_E = 6;

  // The tile's own reset register, one cycle behind reset_in
  wire reset_in;
  reg  reset_seen;

  always @(posedge clk)
    reset_seen <= reset_in;

`ifdef LONG_RESET
  // Every reset lasts at least 36 cycles, as the top's stretch gives
  reg [5:0] reset_age;

  assign reset_in = reset_raw || (reset_age != 0 && reset_age < 36);

  always @(posedge clk)
    reset_age <= !reset_in ? 6'd0 : (reset_age == 6'd36 ? 6'd36 : reset_age + 6'd1);

`ifdef ONES
  // From a start of ones the tile's reset register is already high, so the reset is a cycle old
  initial reset_age = 6'd1;
`endif
`else
  assign reset_in = reset_raw;
`endif

  // The west neighbour's out-edge register is reset a cycle ahead of this tile's in-edge
  wire [125:0] ray_edge;
  wire [125:0] ray_in;
  wire [49:0]  load_in;

`ifdef IN_EDGE_RESET
  assign ray_edge = {ray_raw[125:124] & ~{2{reset_seen}}, ray_raw[123:0]};
  assign load_in = {load_raw[49] & ~reset_seen, load_raw[48:0]};
`else
  assign ray_edge = ray_raw;
  assign load_in = load_raw;
`endif

`ifdef PASS_ORDER
  // After a reset no valid ray comes before the first pass start
  reg started;

  always @(posedge clk)
    started <= reset_seen ? 1'b0 : started || ray_edge[124];

  assign ray_in = {ray_edge[125] && (started || ray_edge[124]), ray_edge[124:0]};
`else
  assign ray_in = ray_edge;
`endif

  // Both tiles. The cut arithmetic units give both tiles the same outputs, and their inputs are
  // compared in every cycle, except where only valid bits are compared: then each tile's units
  // give outputs of their own. With DIFFERENCE the changed tile's units give the original
  // outputs except where the generated model marks an output that may differ.
  wire [`CUT_OUT_W-1:0] changed_cut_out;
  wire [`CUT_IN_W-1:0]  gold_cut_in;
  wire [`CUT_IN_W-1:0]  changed_cut_in;
  wire                  units_differ;

`ifdef DIFFERENCE
  wire [`CUT_OUT_W-1:0] may_differ;

  cut_difference u_difference (
    .clk(clk), .gold_in(gold_cut_in), .changed_in(changed_cut_in), .may_differ(may_differ)
  );

`ifdef FREE_UNITS
  assign changed_cut_out = cut_changed;
`else
  assign changed_cut_out = (cut_gold & ~may_differ) | (cut_changed & may_differ);
`endif
  assign units_differ = 1'b0;
`elsif VALID_ONLY
  assign changed_cut_out = cut_changed;
  assign units_differ = 1'b0;
`else
  assign changed_cut_out = cut_gold;
  assign units_differ = gold_cut_in != changed_cut_in;
`endif

  wire         gold_reset_out;
  wire         gold_scan_en_out;
  wire [7:0]   gold_scan_out;
  wire [7:0]   gold_scan_return_out;
  wire [125:0] gold_ray_out;
  wire [35:0]  gold_hit_out;
  wire [35:0]  gold_return_out;
  wire [83:0]  gold_vertex_out;
  wire [28:0]  gold_edge_out;
  wire [49:0]  gold_load_out;

  wire         changed_reset_out;
  wire         changed_scan_en_out;
  wire [7:0]   changed_scan_out;
  wire [7:0]   changed_scan_return_out;
  wire [125:0] changed_ray_out;
  wire [35:0]  changed_hit_out;
  wire [35:0]  changed_return_out;
  wire [83:0]  changed_vertex_out;
  wire [28:0]  changed_edge_out;
  wire [49:0]  changed_load_out;

  gold_tile u_gold (
    .core_clk(clk), .reset_in(reset_in), .reset_out(gold_reset_out),
    .scan_en_in(1'b0), .scan_en_out(gold_scan_en_out), .scan_in(scan_in), .scan_out(gold_scan_out),
    .scan_return_in(scan_return_in), .scan_return_out(gold_scan_return_out),
    .ray_in(ray_in), .ray_out(gold_ray_out), .hit_in(hit_in), .hit_out(gold_hit_out),
    .return_in(return_in), .return_out(gold_return_out), .vertex_in(vertex_in), .vertex_out(gold_vertex_out),
    .edge_in(edge_in), .edge_out(gold_edge_out), .load_in(load_in), .load_out(gold_load_out),
    .cut_out(cut_gold), .cut_in(gold_cut_in)
  );

  changed_tile u_changed (
    .core_clk(clk), .reset_in(reset_in), .reset_out(changed_reset_out),
    .scan_en_in(1'b0), .scan_en_out(changed_scan_en_out), .scan_in(scan_in), .scan_out(changed_scan_out),
    .scan_return_in(scan_return_in), .scan_return_out(changed_scan_return_out),
    .ray_in(ray_in), .ray_out(changed_ray_out), .hit_in(hit_in), .hit_out(changed_hit_out),
    .return_in(return_in), .return_out(changed_return_out), .vertex_in(vertex_in), .vertex_out(changed_vertex_out),
    .edge_in(edge_in), .edge_out(changed_edge_out), .load_in(load_in), .load_out(changed_load_out),
    .cut_out(changed_cut_out), .cut_in(changed_cut_in)
  );

  // The east neighbour's reset and valid pipeline, fed by the original tile. It takes each bundle
  // into a register that its reset clears, or that a stage valid bit clocks.
  reg          next_reset;
  reg  [D:0]   next_valid;
  integer      stage;

  always @(posedge clk) begin
    next_reset <= gold_reset_out;
    next_valid[0] <= !next_reset && gold_ray_out[125];
    for (stage = 1; stage <= D; stage = stage + 1)
      next_valid[stage] <= !next_reset && next_valid[stage - 1];
  end

  // What the row reads of each output
  wire ray_used = !next_reset;
  wire ray_fields_used = !next_reset && gold_ray_out[125];
  wire hit_fields_used = gold_hit_out[35] || (!next_reset && next_valid[D - 1]);
  wire vertex_used = !next_reset && next_valid[S_V - 1];
  wire edge_used = !next_reset && next_valid[S_E - 1];
  wire load_used = !next_reset;
  wire load_fields_used = !next_reset && gold_load_out[49];

`ifdef VALID_ONLY
  assign differ = gold_reset_out != changed_reset_out
               || gold_scan_en_out != changed_scan_en_out
               || gold_scan_out != changed_scan_out
               || gold_scan_return_out != changed_scan_return_out
               || gold_return_out[35] != changed_return_out[35]
               || (ray_used && gold_ray_out[125:124] != changed_ray_out[125:124])
               || gold_hit_out[35] != changed_hit_out[35]
               || (load_used && gold_load_out[49] != changed_load_out[49]);
`elsif EVERY_CYCLE
  assign differ = units_differ
               || {gold_reset_out, gold_scan_en_out, gold_scan_out, gold_scan_return_out, gold_ray_out, gold_hit_out,
                   gold_return_out, gold_vertex_out, gold_edge_out, gold_load_out}
               != {changed_reset_out, changed_scan_en_out, changed_scan_out, changed_scan_return_out, changed_ray_out,
                   changed_hit_out, changed_return_out, changed_vertex_out, changed_edge_out, changed_load_out};
`else
  assign differ = units_differ
               || gold_reset_out != changed_reset_out
               || gold_scan_en_out != changed_scan_en_out
               || gold_scan_out != changed_scan_out
               || gold_scan_return_out != changed_scan_return_out
               || gold_return_out != changed_return_out
               || (ray_used && gold_ray_out[125:124] != changed_ray_out[125:124])
               || (ray_fields_used && gold_ray_out[123:0] != changed_ray_out[123:0])
               || gold_hit_out[35] != changed_hit_out[35]
               || (hit_fields_used && gold_hit_out[34:0] != changed_hit_out[34:0])
               || (vertex_used && gold_vertex_out != changed_vertex_out)
               || (edge_used && gold_edge_out != changed_edge_out)
               || (load_used && gold_load_out[49] != changed_load_out[49])
               || (load_fields_used && gold_load_out[48:0] != changed_load_out[48:0]);
`endif

endmodule
