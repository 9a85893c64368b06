// Nearest-first merge of the tile's hit into the running hit
module tile_merge
  import tiu_pkg::*;
(
  input  logic        incoming_hit,
  input  logic [19:0] incoming_distance,
  input  logic [6:0]  incoming_triangle,
  input  logic        valid,
  input  logic        slot,
  input  logic [4:0]  index,
  input  logic        first_pass,
  input  logic        last_pass,
  input  logic        candidate,
  input  logic [19:0] distance,
  input  logic [19:0] tmax,
  input  logic [6:0]  triangle,
  output hit_bundle_t merged
);

  // Incoming hit, a miss on the first pass
  logic        running_hit;
  logic [19:0] running_distance;
  logic [6:0]  running_triangle;

  assign running_hit = incoming_hit && !first_pass;
  assign running_distance = first_pass ? 20'd0 : incoming_distance;
  assign running_triangle = first_pass ? 7'd0 : incoming_triangle;

  // Nearer, or as near with a lower index
  logic own_hit;
  logic nearer;
  logic replace;

  assign own_hit = candidate && distance <= tmax;
  assign nearer = distance < running_distance || (distance == running_distance && triangle < running_triangle);
  assign replace = own_hit && (!running_hit || nearer);

  assign merged.valid = valid;
  assign merged.slot = slot;
  assign merged.index = index;
  assign merged.last_pass = last_pass;
  assign merged.hit = running_hit || own_hit;
  assign merged.t = replace ? distance : running_distance;
  assign merged.triangle = replace ? triangle : running_triangle;

endmodule
