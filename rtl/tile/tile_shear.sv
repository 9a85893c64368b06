// Vertex projection into the sheared frame of the ray
module tile_shear
  import tiu_pkg::*;
(
  input  logic [S_V:1]    stage_clock,
  input  logic [35:0]     vertex,
  input  logic [47:0]     origin,
  input  logic [45:0]     shear,
  input  logic [1:0]      axis,
  output sheared_vertex_t sheared
);

  // Offsets from the ray origin
  logic signed [16:0] offset_x;
  logic signed [16:0] offset_y;
  logic signed [16:0] offset_z;

  assign offset_x = $signed({3'b000, vertex[11:0], 2'b00}) - $signed({origin[15], origin[15:0]});
  assign offset_y = $signed({3'b000, vertex[23:12], 2'b00}) - $signed({origin[31], origin[31:16]});
  assign offset_z = $signed({3'b000, vertex[35:24], 2'b00}) - $signed({origin[47], origin[47:32]});

  // Axis permutation
  logic signed [16:0] along_x;
  logic signed [16:0] along_y;
  logic signed [16:0] along_z;

  always_comb begin
    case (axis)
      2'd0: begin
        along_x = offset_y;
        along_y = offset_z;
        along_z = offset_x;
      end
      2'd1: begin
        along_x = offset_z;
        along_y = offset_x;
        along_z = offset_y;
      end
      default: begin
        along_x = offset_x;
        along_y = offset_y;
        along_z = offset_z;
      end
    endcase
  end

  logic signed [16:0] a_x;
  logic signed [16:0] a_y;
  logic signed [16:0] a_z;
  logic signed [15:0] shear_x;
  logic signed [15:0] shear_y;
  logic signed [13:0] shear_z;

  always_ff @(posedge stage_clock[1]) begin
    a_x <= along_x;
    a_y <= along_y;
    a_z <= along_z;
    shear_x <= shear[15:0];
    shear_y <= shear[31:16];
    shear_z <= shear[45:32];
  end

  // Shear products, split on the low nine bits of z
  logic signed [9:0] z_low;
  logic signed [7:0] z_high;

  assign z_low = $signed({1'b0, a_z[8:0]});
  assign z_high = a_z[16:9];

  logic signed [25:0] x_low;
  logic signed [23:0] x_high;
  logic signed [25:0] y_low;
  logic signed [23:0] y_high;
  logic signed [23:0] z_low_product;
  logic signed [21:0] z_high_product;
  logic signed [16:0] b_x;
  logic signed [16:0] b_y;

  always_ff @(posedge stage_clock[2]) begin
    x_low <= shear_x * z_low;
    x_high <= shear_x * z_high;
    y_low <= shear_y * z_low;
    y_high <= shear_y * z_high;
    z_low_product <= shear_z * z_low;
    z_high_product <= shear_z * z_high;
    b_x <= a_x;
    b_y <= a_y;
  end

  // Exact sums plus half an output step
  logic signed [33:0] x_sum;
  logic signed [33:0] y_sum;
  logic signed [31:0] z_sum;

  always_ff @(posedge stage_clock[3]) begin
    x_sum <= (34'(b_x) <<< 14) - (34'(x_high) <<< 9) - 34'(x_low) + 34'sd32768;
    y_sum <= (34'(b_y) <<< 14) - (34'(y_high) <<< 9) - 34'(y_low) + 34'sd32768;
    z_sum <= (32'(z_high_product) <<< 9) + 32'(z_low_product) + 32'sd8192;
  end

  // Round half to even, then saturate
  function automatic logic signed [13:0] saturate(input logic signed [17:0] value);
    if (value[17] && !(&value[16:13])) begin
      return -14'sd8192;
    end
    if (!value[17] && (|value[16:13])) begin
      return 14'sd8191;
    end
    return value[13:0];
  endfunction

  // A sum whose fraction is zero was an exact tie, so the rounded LSB is cleared
  logic signed [17:0] x_rounded;
  logic signed [17:0] y_rounded;
  logic signed [17:0] z_rounded;

  assign x_rounded = {x_sum[33:17], x_sum[16] & (|x_sum[15:0])};
  assign y_rounded = {y_sum[33:17], y_sum[16] & (|y_sum[15:0])};
  assign z_rounded = {z_sum[31:15], z_sum[14] & (|z_sum[13:0])};

  always_ff @(posedge stage_clock[4]) begin
    sheared.x <= saturate(x_rounded);
    sheared.y <= saturate(y_rounded);
    sheared.z <= saturate(z_rounded);
  end

endmodule
