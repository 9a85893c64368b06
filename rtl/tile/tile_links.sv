// Edge registers of the tile and its own triangle.
// Forward bundles enter through an in-edge register and leave from an out-edge register. The
// load chain and the scan return pass straight through with two registers, the hit return with
// one. The triangle loaded for the next segment waits in a shadow register until the first slot
// of the next pass reaches stage 0, so rays still in the pipeline keep the triangle they started
// with.
module tile_links
  import tiu_pkg::*;
(
  input  logic                core_clk,
  input  logic                test_enable,
  input  logic [D+1:1]        stage_clock,
  output logic                reset,

  input  logic                reset_in,
  output logic                reset_out,
  input  logic [7:0]          scan_return_in,
  output logic [7:0]          scan_return_out,

  input  logic [RAY_W-1:0]    ray_in,
  output logic [RAY_W-1:0]    ray_out,
  output ray_bundle_t         ray_west,

  input  logic [HIT_W-1:0]    hit_in,
  output logic [HIT_W-1:0]    hit_out,
  output hit_bundle_t         hit_west,
  input  hit_bundle_t         hit_merged,

  input  logic [HIT_W-1:0]    return_in,
  output logic [HIT_W-1:0]    return_out,

  input  logic [VERTEX_W-1:0] vertex_in,
  output logic [VERTEX_W-1:0] vertex_out,
  output vertex_bundle_t      vertex_west,
  input  sheared_vertex_t     vertex_own,
  input  logic                vertex_select,

  input  logic [EDGE_W-1:0]   edge_in,
  output logic [EDGE_W-1:0]   edge_out,
  output edge_bundle_t        edge_west,
  input  edge_bundle_t        edge_u,
  input  edge_bundle_t        edge_v,
  input  logic                edge_select,

  input  logic [LOAD_W-1:0]   load_in,
  output logic [LOAD_W-1:0]   load_out,

  output logic [35:0]         current_vertex,
  output logic [6:0]          current_triangle,
  output logic                current_tri_valid,
  output logic                current_select
);

  // Reset chain
  logic reset_east;

  always_ff @(posedge core_clk) begin
    reset <= reset_in;
    reset_east <= reset;
  end

  assign reset_out = reset_east;

  // Scan return
  logic [7:0] scan_return_east;
  logic [7:0] scan_return_west;

  always_ff @(posedge core_clk) begin
    scan_return_east <= scan_return_in;
    scan_return_west <= scan_return_east;
  end

  assign scan_return_out = scan_return_west;

  // Ray in-edge
  logic        ray_valid_west;
  logic        ray_pass_start_west;
  logic [RAY_W-3:0] ray_fields_west;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      ray_valid_west <= 1'b0;
      ray_pass_start_west <= 1'b0;
    end
    else begin
      ray_valid_west <= ray_in[RAY_W-1];
      ray_pass_start_west <= ray_in[RAY_W-2];
    end
  end

  always_ff @(posedge core_clk) begin
    ray_fields_west <= ray_in[RAY_W-3:0];
  end

  assign ray_west = {ray_valid_west, ray_pass_start_west, ray_fields_west};

  // Ray out-edge, first pass cleared
  logic        ray_valid_east;
  logic        ray_pass_start_east;
  logic [RAY_W-3:0] ray_fields_east;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      ray_valid_east <= 1'b0;
      ray_pass_start_east <= 1'b0;
    end
    else begin
      ray_valid_east <= ray_valid_west;
      ray_pass_start_east <= ray_pass_start_west;
    end
  end

  always_ff @(posedge stage_clock[1]) begin
    ray_fields_east <= {ray_west.slot, ray_west.index, 1'b0, ray_west.last_pass, ray_west.origin, ray_west.shear, ray_west.axis, ray_west.tmax};
  end

  assign ray_out = {ray_valid_east, ray_pass_start_east, ray_fields_east};

  // Running hit
  logic        hit_valid_east;
  logic [HIT_W-2:0] hit_fields_east;

  always_ff @(posedge stage_clock[D]) begin
    hit_west <= hit_in;
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      hit_valid_east <= 1'b0;
    end
    else begin
      hit_valid_east <= hit_merged.valid;
    end
  end

  always_ff @(posedge stage_clock[D+1]) begin
    hit_fields_east <= hit_merged[HIT_W-2:0];
  end

  assign hit_out = {hit_valid_east, hit_fields_east};

  // Hit return, one register a tile
  logic             return_valid;
  logic [HIT_W-2:0] return_fields;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      return_valid <= 1'b0;
    end
    else begin
      return_valid <= return_in[HIT_W-1];
    end
  end

  always_ff @(posedge core_clk) begin
    return_fields <= return_in[HIT_W-2:0];
  end

  assign return_out = {return_valid, return_fields};

  // Shared vertices
  logic [VERTEX_W-1:0] vertex_east;

  always_ff @(posedge stage_clock[S_V]) begin
    vertex_west <= vertex_in;
  end

  always_ff @(posedge stage_clock[S_V+1]) begin
    if (vertex_select) begin
      vertex_east <= {vertex_west.p, vertex_own};
    end
    else begin
      vertex_east <= {vertex_own, vertex_west.q};
    end
  end

  assign vertex_out = vertex_east;

  // Shared edge
  logic [EDGE_W-1:0] edge_east;

  always_ff @(posedge stage_clock[S_E]) begin
    edge_west <= edge_in;
  end

  always_ff @(posedge stage_clock[S_E+1]) begin
    edge_east <= edge_select ? edge_v : edge_u;
  end

  assign edge_out = edge_east;

  // Load chain
  logic         load_valid_west;
  logic [LOAD_W-2:0] load_fields_west;
  load_bundle_t load_west;
  logic         load_take;
  logic         load_pass;
  logic         load_clock;
  logic         load_valid_east;
  logic [LOAD_W-2:0] load_fields_east;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      load_valid_west <= 1'b0;
    end
    else begin
      load_valid_west <= load_in[LOAD_W-1];
    end
  end

  always_ff @(posedge core_clk) begin
    load_fields_west <= load_in[LOAD_W-2:0];
  end

  assign load_west = {load_valid_west, load_fields_west};
  assign load_take = load_west.valid && load_west.hop == '0;
  assign load_pass = load_west.valid && load_west.hop != '0;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      load_valid_east <= 1'b0;
    end
    else begin
      load_valid_east <= load_pass;
    end
  end

  clock_gate u_load_gate (
    .clk         (core_clk),
    .enable      (load_pass),
    .test_enable (test_enable),
    .gated_clk   (load_clock)
  );

  always_ff @(posedge load_clock) begin
    load_fields_east <= {load_west.hop - 1'b1, load_west[LOAD_W-HOP_W-2:0]};
  end

  assign load_out = {load_valid_east, load_fields_east};

  // Shadow triangle
  logic        shadow_clock;
  logic [35:0] shadow_vertex;
  logic [6:0]  shadow_triangle;
  logic        shadow_select;
  logic        shadow_tri_valid;

  clock_gate u_shadow_gate (
    .clk         (core_clk),
    .enable      (load_take),
    .test_enable (test_enable),
    .gated_clk   (shadow_clock)
  );

  always_ff @(posedge shadow_clock) begin
    shadow_vertex <= load_west.vertex;
    shadow_triangle <= load_west.triangle;
    shadow_select <= load_west.sel;
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      shadow_tri_valid <= 1'b0;
    end
    else if (load_take) begin
      shadow_tri_valid <= load_west.tri_valid;
    end
  end

  // Active triangle, swapped at the first slot of a pass
  logic        active_clock;
  logic [35:0] active_vertex;
  logic [6:0]  active_triangle;
  logic        active_select;
  logic        active_tri_valid;

  clock_gate u_active_gate (
    .clk         (core_clk),
    .enable      (ray_pass_start_west),
    .test_enable (test_enable),
    .gated_clk   (active_clock)
  );

  always_ff @(posedge active_clock) begin
    active_vertex <= shadow_vertex;
    active_triangle <= shadow_triangle;
    active_select <= shadow_select;
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      active_tri_valid <= 1'b0;
    end
    else if (ray_pass_start_west) begin
      active_tri_valid <= shadow_tri_valid;
    end
  end

  // The first slot of a pass already uses the shadow triangle
  assign current_vertex = ray_pass_start_west ? shadow_vertex : active_vertex;
  assign current_triangle = ray_pass_start_west ? shadow_triangle : active_triangle;
  assign current_select = ray_pass_start_west ? shadow_select : active_select;
  assign current_tri_valid = ray_pass_start_west ? shadow_tri_valid : active_tri_valid;

endmodule
