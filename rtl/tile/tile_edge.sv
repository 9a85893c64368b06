// Exact edge function of two sheared vertices over two stages
module tile_edge
  import tiu_pkg::*;
(
  input  logic [1:0]         stage_clock,
  input  logic signed [13:0] first_x,
  input  logic signed [13:0] first_y,
  input  logic signed [13:0] second_x,
  input  logic signed [13:0] second_y,
  output edge_bundle_t       value
);

  // Partial products on the low and high seven bits
  logic signed [21:0] xy_low;
  logic signed [20:0] xy_high;
  logic signed [21:0] yx_low;
  logic signed [20:0] yx_high;

  always_ff @(posedge stage_clock[0]) begin
    xy_low <= first_x * $signed({1'b0, second_y[6:0]});
    xy_high <= first_x * $signed(second_y[13:7]);
    yx_low <= first_y * $signed({1'b0, second_x[6:0]});
    yx_high <= first_y * $signed(second_x[13:7]);
  end

  // Difference of the two products
  always_ff @(posedge stage_clock[1]) begin
    value <= (29'(xy_high) <<< 7) + 29'(xy_low) - (29'(yx_high) <<< 7) - 29'(yx_low);
  end

endmodule
