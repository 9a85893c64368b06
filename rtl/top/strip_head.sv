// Lead vertices of the segment, sheared and sent to tile 0 as its west neighbour.
// The strip head runs the tile pipeline up to the shared edge: it shears the two lead
// vertices against every issued ray and forms their edge function, and the results leave
// one stage after S_V and S_E, as from a tile placed west of tile 0.
module strip_head
  import tiu_pkg::*;
(
  input  logic              core_clk,
  input  logic              reset,
  input  logic [RAY_W-1:0]  ray_in,
  input  logic              lead_load,
  input  logic [35:0]       lead_p,
  input  logic [35:0]       lead_q,
  output logic [83:0]       vertex_out,
  output logic [28:0]       edge_out
);

  ray_bundle_t ray;

  assign ray = ray_in;

  // Stages run on the free clock, since the data are only read behind a valid ray
  logic [S_V+2:1] stage_clock;

  assign stage_clock = {(S_V + 2){core_clk}};

  // Lead pair for the next pass and for the current one
  logic [35:0] shadow_p;
  logic [35:0] shadow_q;
  logic [35:0] active_p;
  logic [35:0] active_q;

  always_ff @(posedge core_clk) begin
    if (lead_load) begin
      shadow_p <= lead_p;
      shadow_q <= lead_q;
    end
  end

  always_ff @(posedge core_clk) begin
    if (ray.pass_start) begin
      active_p <= shadow_p;
      active_q <= shadow_q;
    end
  end

  logic [35:0] current_p;
  logic [35:0] current_q;

  assign current_p = ray.pass_start ? shadow_p : active_p;
  assign current_q = ray.pass_start ? shadow_q : active_q;

  // Shear both lead vertices
  sheared_vertex_t sheared_p;
  sheared_vertex_t sheared_q;

  tile_shear u_shear_p (
    .stage_clock (stage_clock[S_V:1]),
    .vertex      (current_p),
    .origin      (ray.origin),
    .shear       (ray.shear),
    .axis        (ray.axis),
    .sheared     (sheared_p)
  );

  tile_shear u_shear_q (
    .stage_clock (stage_clock[S_V:1]),
    .vertex      (current_q),
    .origin      (ray.origin),
    .shear       (ray.shear),
    .axis        (ray.axis),
    .sheared     (sheared_q)
  );

  always_ff @(posedge core_clk) begin
    vertex_out <= {sheared_q, sheared_p};
  end

  // Shared edge E(P, Q)
  edge_bundle_t edge_pq;

  tile_edge u_edge (
    .stage_clock (stage_clock[S_V+2:S_V+1]),
    .first_x     (sheared_p.x),
    .first_y     (sheared_p.y),
    .second_x    (sheared_q.x),
    .second_y    (sheared_q.y),
    .value       (edge_pq)
  );

  always_ff @(posedge core_clk) begin
    edge_out <= edge_pq;
  end

  // Ray fields and reset that the head does not need
  logic [29:0] unused;

  assign unused = {reset, ray.valid, ray.slot, ray.index, ray.first_pass, ray.last_pass, ray.tmax};

endmodule
