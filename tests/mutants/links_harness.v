// Original and changed edge registers side by side, in functional mode
module links_harness (
  input          clk,
  input          reset_raw,
  input  [6:0]   tick,
  input  [7:0]   scan_return_in,
  input  [125:0] ray_raw,
  input  [35:0]  hit_in,
  input  [35:0]  hit_merged,
  input  [35:0]  return_in,
  input  [83:0]  vertex_in,
  input  [41:0]  vertex_own,
  input          vertex_select,
  input  [28:0]  edge_in,
  input  [28:0]  edge_u,
  input  [28:0]  edge_v,
  input          edge_select,
  input  [49:0]  load_raw,
  output         differ
);

  // The tile's reset register, one cycle behind reset_in
  reg reset_seen;

  always @(posedge clk)
    reset_seen <= reset_raw;

  // The west neighbour's out-edge registers are reset a cycle ahead of this tile's in-edge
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

  // Both copies
  wire         gold_reset;
  wire         gold_reset_out;
  wire [7:0]   gold_scan_return_out;
  wire [125:0] gold_ray_out;
  wire [125:0] gold_ray_west;
  wire [35:0]  gold_hit_out;
  wire [35:0]  gold_hit_west;
  wire [35:0]  gold_return_out;
  wire [83:0]  gold_vertex_out;
  wire [83:0]  gold_vertex_west;
  wire [28:0]  gold_edge_out;
  wire [28:0]  gold_edge_west;
  wire [49:0]  gold_load_out;
  wire [44:0]  gold_current;

  wire         changed_reset;
  wire         changed_reset_out;
  wire [7:0]   changed_scan_return_out;
  wire [125:0] changed_ray_out;
  wire [125:0] changed_ray_west;
  wire [35:0]  changed_hit_out;
  wire [35:0]  changed_hit_west;
  wire [35:0]  changed_return_out;
  wire [83:0]  changed_vertex_out;
  wire [83:0]  changed_vertex_west;
  wire [28:0]  changed_edge_out;
  wire [28:0]  changed_edge_west;
  wire [49:0]  changed_load_out;
  wire [44:0]  changed_current;

  gold_links u_gold (
    .core_clk(clk), .test_enable(1'b0), .tick(tick), .reset(gold_reset),
    .reset_in(reset_raw), .reset_out(gold_reset_out),
    .scan_return_in(scan_return_in), .scan_return_out(gold_scan_return_out),
    .ray_in(ray_in), .ray_out(gold_ray_out), .ray_west(gold_ray_west),
    .hit_in(hit_in), .hit_out(gold_hit_out), .hit_west(gold_hit_west), .hit_merged(hit_merged),
    .return_in(return_in), .return_out(gold_return_out),
    .vertex_in(vertex_in), .vertex_out(gold_vertex_out), .vertex_west(gold_vertex_west),
    .vertex_own(vertex_own), .vertex_select(vertex_select),
    .edge_in(edge_in), .edge_out(gold_edge_out), .edge_west(gold_edge_west),
    .edge_u(edge_u), .edge_v(edge_v), .edge_select(edge_select),
    .load_in(load_in), .load_out(gold_load_out),
    .current_vertex(gold_current[44:9]), .current_triangle(gold_current[8:2]),
    .current_tri_valid(gold_current[1]), .current_select(gold_current[0])
  );

  changed_links u_changed (
    .core_clk(clk), .test_enable(1'b0), .tick(tick), .reset(changed_reset),
    .reset_in(reset_raw), .reset_out(changed_reset_out),
    .scan_return_in(scan_return_in), .scan_return_out(changed_scan_return_out),
    .ray_in(ray_in), .ray_out(changed_ray_out), .ray_west(changed_ray_west),
    .hit_in(hit_in), .hit_out(changed_hit_out), .hit_west(changed_hit_west), .hit_merged(hit_merged),
    .return_in(return_in), .return_out(changed_return_out),
    .vertex_in(vertex_in), .vertex_out(changed_vertex_out), .vertex_west(changed_vertex_west),
    .vertex_own(vertex_own), .vertex_select(vertex_select),
    .edge_in(edge_in), .edge_out(changed_edge_out), .edge_west(changed_edge_west),
    .edge_u(edge_u), .edge_v(edge_v), .edge_select(edge_select),
    .load_in(load_in), .load_out(changed_load_out),
    .current_vertex(changed_current[44:9]), .current_triangle(changed_current[8:2]),
    .current_tri_valid(changed_current[1]), .current_select(changed_current[0])
  );

  // The east neighbour's in-edge register, which its reset clears
  reg next_reset;

  always @(posedge clk)
    next_reset <= gold_reset_out;

  // What the tile and the row read. The tile loads the current triangle and the ray fields at
  // stage 1, whose clock gate the in-edge valid bit enables, and never reads the in-edge
  // pass-start bit.
  wire west_valid = gold_ray_west[125];

`ifdef EVERY_CYCLE
  assign differ = {gold_reset, gold_reset_out, gold_scan_return_out, gold_ray_out, gold_ray_west, gold_hit_out,
                   gold_hit_west, gold_return_out, gold_vertex_out, gold_vertex_west, gold_edge_out, gold_edge_west,
                   gold_load_out, gold_current}
               != {changed_reset, changed_reset_out, changed_scan_return_out, changed_ray_out, changed_ray_west,
                   changed_hit_out, changed_hit_west, changed_return_out, changed_vertex_out, changed_vertex_west,
                   changed_edge_out, changed_edge_west, changed_load_out, changed_current};
`else
  assign differ = gold_reset != changed_reset
               || gold_reset_out != changed_reset_out
               || gold_scan_return_out != changed_scan_return_out
               || (!next_reset && gold_ray_out[125:124] != changed_ray_out[125:124])
               || (!next_reset && gold_ray_out[125] && gold_ray_out[123:0] != changed_ray_out[123:0])
               || gold_ray_west[125] != changed_ray_west[125]
               || (west_valid && gold_ray_west[123:0] != changed_ray_west[123:0])
               || (west_valid && gold_current != changed_current)
               || gold_hit_out != changed_hit_out
               || gold_hit_west != changed_hit_west
               || gold_return_out != changed_return_out
               || gold_vertex_out != changed_vertex_out
               || gold_vertex_west != changed_vertex_west
               || gold_edge_out != changed_edge_out
               || gold_edge_west != changed_edge_west
               || gold_load_out != changed_load_out;
`endif

endmodule
