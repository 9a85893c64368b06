// Shared parameters and bundle types of the intersection unit
package tiu_pkg;

  // Array size
  localparam int TILE_COUNT = 10;
  localparam int SCAN_CHAINS = 8;

  // Load word hop count and segment fill count
  localparam int HOP_W = $clog2(TILE_COUNT);
  localparam int FILL_W = $clog2(TILE_COUNT + 1);

  // Tile pipeline stages, counted from the ray in-edge register (stage 0)
  localparam int S_V = 4;
  localparam int S_E = 6;
  localparam int D = 18;

  // Running-hit loop: two registers a tile east, one a tile back west and the two U-turn
  // registers in the top. A ray's hit must meet the same ray one pass later, so the loop
  // equals the 32-slot pass.
  localparam int PASS_SLOTS = 32;
  localparam int LOOP_CYCLES = 3 * TILE_COUNT + 2;

  // The core reset outlasts a whole trip round the loop and the links into it.
  localparam int RESET_STRETCH = LOOP_CYCLES + 4;

  // Bundle widths
  localparam int RAY_W = 126;
  localparam int HIT_W = 36;
  localparam int LOAD_W = 46 + HOP_W;
  localparam int VERTEX_W = 84;
  localparam int EDGE_W = 29;

  // Ray fields in issue order, origin and shear as in the ray word
  typedef struct packed {
    logic        valid;
    logic        pass_start;
    logic        slot;
    logic [4:0]  index;
    logic        first_pass;
    logic        last_pass;
    logic [47:0] origin;
    logic [45:0] shear;
    logic [1:0]  axis;
    logic [19:0] tmax;
  } ray_bundle_t;

  // Running hit and hit return
  typedef struct packed {
    logic        valid;
    logic        slot;
    logic [4:0]  index;
    logic        last_pass;
    logic        hit;
    logic [19:0] t;
    logic [6:0]  triangle;
  } hit_bundle_t;

  // Sheared vertex, x in the low bits
  typedef struct packed {
    logic signed [13:0] z;
    logic signed [13:0] y;
    logic signed [13:0] x;
  } sheared_vertex_t;

  // Shared vertices, P in the low bits
  typedef struct packed {
    sheared_vertex_t q;
    sheared_vertex_t p;
  } vertex_bundle_t;

  typedef logic signed [28:0] edge_bundle_t;

  // Segment load word, vertex as {z, y, x}
  typedef struct packed {
    logic        valid;
    logic [HOP_W-1:0] hop;
    logic [35:0] vertex;
    logic [6:0]  triangle;
    logic        tri_valid;
    logic        sel;
  } load_bundle_t;

endpackage
