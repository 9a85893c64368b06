// Shared parameters and bundle types of the intersection unit
package tiu_pkg;

  // Array size
  localparam int TILE_COUNT = 8;
  localparam int SCAN_CHAINS = 8;

  // Tile pipeline stages, counted from the ray in-edge register (stage 0)
  localparam int S_V = 4;
  localparam int S_E = 6;
  localparam int D = 18;

  // Bundle widths
  localparam int RAY_W = 126;
  localparam int HIT_W = 36;
  localparam int LOAD_W = 49;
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
    logic [2:0]  hop;
    logic [35:0] vertex;
    logic [6:0]  triangle;
    logic        tri_valid;
    logic        sel;
  } load_bundle_t;

endpackage
