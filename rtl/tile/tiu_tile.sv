// Intersection tile: tests every passing ray against the tile's own triangle.
// The tile shears its vertex into the ray frame, forms the two edge functions that use it,
// takes the third edge and the two other vertices from the west neighbour, and computes
// the distance. At stage D the result is merged into the running hit from the west and
// sent east, while the ray itself moves on two cycles after it arrived.
module tiu_tile (
  input  logic                        core_clk,
  input  logic                        reset_in,
  output logic                        reset_out,
  input  logic                        scan_en_in,
  output logic                        scan_en_out,
  input  logic [7:0]                  scan_in,
  output logic [7:0]                  scan_out,
  input  logic [7:0]                  scan_return_in,
  output logic [7:0]                  scan_return_out,
  input  logic [tiu_pkg::RAY_W-1:0]   ray_in,
  output logic [tiu_pkg::RAY_W-1:0]   ray_out,
  input  logic [tiu_pkg::HIT_W-1:0]   hit_in,
  output logic [tiu_pkg::HIT_W-1:0]   hit_out,
  input  logic [tiu_pkg::HIT_W-1:0]   return_in,
  output logic [tiu_pkg::HIT_W-1:0]   return_out,
  input  logic [83:0]                 vertex_in,
  output logic [83:0]                 vertex_out,
  input  logic [28:0]                 edge_in,
  output logic [28:0]                 edge_out,
  input  logic [tiu_pkg::LOAD_W-1:0]  load_in,
  output logic [tiu_pkg::LOAD_W-1:0]  load_out
);

  import tiu_pkg::*;

  // Scan is stitched in the layout
  assign scan_en_out = scan_en_in;
  assign scan_out = 8'd0;

  // Stage valid bits and stage clocks
  logic            reset;
  ray_bundle_t     ray_west;
  logic [D:0]      stage_valid;
  logic [D+1:1]    stage_clock;

  assign stage_valid[0] = ray_west.valid;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      stage_valid[D:1] <= '0;
    end
    else begin
      stage_valid[D:1] <= stage_valid[D-1:0];
    end
  end

  for (genvar stage = 1; stage <= D + 1; stage++) begin : g_stage_gate
    clock_gate u_gate (
      .clk         (core_clk),
      .enable      (stage_valid[stage - 1]),
      .test_enable (scan_en_in),
      .gated_clk   (stage_clock[stage])
    );
  end

  // Edge registers and own triangle
  hit_bundle_t     hit_west;
  hit_bundle_t     hit_merged;
  vertex_bundle_t  vertex_west;
  sheared_vertex_t vertex_own;
  edge_bundle_t    edge_west;
  edge_bundle_t    edge_u;
  edge_bundle_t    edge_v;
  logic [35:0]     current_vertex;
  logic [6:0]      current_triangle;
  logic            current_tri_valid;
  logic            current_select;
  logic            vertex_select;
  logic            edge_select;

  tile_links u_links (
    .core_clk          (core_clk),
    .test_enable       (scan_en_in),
    .stage_clock       (stage_clock),
    .reset             (reset),
    .reset_in          (reset_in),
    .reset_out         (reset_out),
    .scan_return_in    (scan_return_in),
    .scan_return_out   (scan_return_out),
    .ray_in            (ray_in),
    .ray_out           (ray_out),
    .ray_west          (ray_west),
    .hit_in            (hit_in),
    .hit_out           (hit_out),
    .hit_west          (hit_west),
    .hit_merged        (hit_merged),
    .return_in         (return_in),
    .return_out        (return_out),
    .vertex_in         (vertex_in),
    .vertex_out        (vertex_out),
    .vertex_west       (vertex_west),
    .vertex_own        (vertex_own),
    .vertex_select     (vertex_select),
    .edge_in           (edge_in),
    .edge_out          (edge_out),
    .edge_west         (edge_west),
    .edge_u            (edge_u),
    .edge_v            (edge_v),
    .edge_select       (edge_select),
    .load_in           (load_in),
    .load_out          (load_out),
    .current_vertex    (current_vertex),
    .current_triangle  (current_triangle),
    .current_tri_valid (current_tri_valid),
    .current_select    (current_select)
  );

  // Ray fields and triangle travelling with each ray
  typedef struct packed {
    logic        slot;
    logic [4:0]  index;
    logic        first_pass;
    logic        last_pass;
    logic [19:0] tmax;
    logic [6:0]  triangle;
  } ray_side_t;

  ray_side_t side_west;

  assign side_west = {ray_west.slot, ray_west.index, ray_west.first_pass, ray_west.last_pass, ray_west.tmax, current_triangle};

  for (genvar stage = 1; stage <= D; stage++) begin : g_side
    ray_side_t value;

    if (stage == 1) begin : g_first
      always_ff @(posedge stage_clock[stage]) begin
        value <= side_west;
      end
    end
    else begin : g_next
      always_ff @(posedge stage_clock[stage]) begin
        value <= g_side[stage - 1].value;
      end
    end
  end

  // Triangle valid and shared-edge select, needed up to S_E
  for (genvar stage = 1; stage <= S_E; stage++) begin : g_control
    logic tri_valid;
    logic select;

    if (stage == 1) begin : g_first
      always_ff @(posedge stage_clock[stage]) begin
        tri_valid <= current_tri_valid;
        select <= current_select;
      end
    end
    else begin : g_next
      always_ff @(posedge stage_clock[stage]) begin
        tri_valid <= g_control[stage - 1].tri_valid;
        select <= g_control[stage - 1].select;
      end
    end
  end

  assign vertex_select = g_control[S_V].select;
  assign edge_select = g_control[S_E].select;

  // Shear of the own vertex
  tile_shear u_shear (
    .stage_clock (stage_clock[S_V:1]),
    .vertex      (current_vertex),
    .origin      (ray_west.origin),
    .shear       (ray_west.shear),
    .axis        (ray_west.axis),
    .sheared     (vertex_own)
  );

  // Edge functions E(Q, R) and E(R, P)
  tile_edge u_edge_u (
    .stage_clock (stage_clock[S_V+2:S_V+1]),
    .first_x     (vertex_west.q.x),
    .first_y     (vertex_west.q.y),
    .second_x    (vertex_own.x),
    .second_y    (vertex_own.y),
    .value       (edge_u)
  );

  tile_edge u_edge_v (
    .stage_clock (stage_clock[S_V+2:S_V+1]),
    .first_x     (vertex_own.x),
    .first_y     (vertex_own.y),
    .second_x    (vertex_west.p.x),
    .second_y    (vertex_west.p.y),
    .value       (edge_v)
  );

  // Vertex depths, aligned with the edges
  for (genvar stage = S_V + 1; stage <= S_E; stage++) begin : g_depth
    logic signed [13:0] depth_p;
    logic signed [13:0] depth_q;
    logic signed [13:0] depth_r;

    if (stage == S_V + 1) begin : g_first
      always_ff @(posedge stage_clock[stage]) begin
        depth_p <= vertex_west.p.z;
        depth_q <= vertex_west.q.z;
        depth_r <= vertex_own.z;
      end
    end
    else begin : g_next
      always_ff @(posedge stage_clock[stage]) begin
        depth_p <= g_depth[stage - 1].depth_p;
        depth_q <= g_depth[stage - 1].depth_q;
        depth_r <= g_depth[stage - 1].depth_r;
      end
    end
  end

  // Distance
  logic [19:0] distance;
  logic        candidate;

  tile_distance u_distance (
    .stage_clock (stage_clock[D:1]),
    .edge_u      (edge_u),
    .edge_v      (edge_v),
    .edge_w      (edge_west),
    .depth_p     (g_depth[S_E].depth_p),
    .depth_q     (g_depth[S_E].depth_q),
    .depth_r     (g_depth[S_E].depth_r),
    .tri_valid   (g_control[S_E].tri_valid),
    .distance    (distance),
    .candidate   (candidate)
  );

  // Merge into the running hit
  ray_side_t side_merge;

  assign side_merge = g_side[D].value;

  tile_merge u_merge (
    .incoming_hit      (hit_west.hit),
    .incoming_distance (hit_west.t),
    .incoming_triangle (hit_west.triangle),
    .valid             (stage_valid[D]),
    .slot              (side_merge.slot),
    .index             (side_merge.index),
    .first_pass        (side_merge.first_pass),
    .last_pass         (side_merge.last_pass),
    .candidate         (candidate),
    .distance          (distance),
    .tmax              (side_merge.tmax),
    .triangle          (side_merge.triangle),
    .merged            (hit_merged)
  );

  // Read by the edge registers only
  logic [9:0] unused;

  assign unused = {scan_in, ray_west.pass_start, hit_west.last_pass};

endmodule
