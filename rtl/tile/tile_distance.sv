// Hit test and distance of one triangle along the ray.
// The three edge functions give the determinant and, weighted by the vertex depths, the
// scaled distance T. A ray enclosed the triangle with a nonzero determinant and T on the
// same side is a candidate, and its distance is T times the reciprocal of |det|, shifted
// back by the reciprocal's exponent and saturated to 20 bits.
module tile_distance
  import tiu_pkg::*;
(
  input  logic [D:1]         stage_clock,
  input  edge_bundle_t       edge_u,
  input  edge_bundle_t       edge_v,
  input  edge_bundle_t       edge_w,
  input  logic signed [13:0] depth_p,
  input  logic signed [13:0] depth_q,
  input  logic signed [13:0] depth_r,
  input  logic               tri_valid,
  output logic [19:0]        distance,
  output logic               candidate
);

  localparam int DETERMINANT = S_E + 1;
  localparam int DEPTH = S_E + 2;
  localparam int SIGN = S_E + 3;
  localparam int RECIPROCAL = S_E + 9;
  localparam int PRODUCT = S_E + 10;
  localparam int PRODUCT_SUM = S_E + 11;

  // Edge signs
  logic edges_nonnegative;
  logic edges_nonpositive;

  assign edges_nonnegative = !edge_u[28] && !edge_v[28] && !edge_w[28];
  assign edges_nonpositive = (edge_u[28] || edge_u == 0) && (edge_v[28] || edge_v == 0) && (edge_w[28] || edge_w == 0);

  // Determinant and depth products, split on the low seven bits of each depth
  logic signed [30:0] determinant;
  logic               enclosed;
  logic               valid_determinant;
  logic signed [36:0] u_low;
  logic signed [35:0] u_high;
  logic signed [36:0] v_low;
  logic signed [35:0] v_high;
  logic signed [36:0] w_low;
  logic signed [35:0] w_high;

  always_ff @(posedge stage_clock[DETERMINANT]) begin
    determinant <= 31'(edge_u) + 31'(edge_v) + 31'(edge_w);
    enclosed <= edges_nonnegative || edges_nonpositive;
    valid_determinant <= tri_valid;
    u_low <= edge_u * $signed({1'b0, depth_p[6:0]});
    u_high <= edge_u * $signed(depth_p[13:7]);
    v_low <= edge_v * $signed({1'b0, depth_q[6:0]});
    v_high <= edge_v * $signed(depth_q[13:7]);
    w_low <= edge_w * $signed({1'b0, depth_r[6:0]});
    w_high <= edge_w * $signed(depth_r[13:7]);
  end

  // Scaled distance T and |det|
  // |E| < 2^27 and |z| <= 2^13, so T fits 43 bits and |det| stays below 2^29.
  logic signed [42:0] depth_sum;
  logic [30:0]        magnitude;
  logic               negative;
  logic               candidate_depth;

  always_ff @(posedge stage_clock[DEPTH]) begin
    depth_sum <= (43'(u_high) <<< 7) + 43'(u_low) + (43'(v_high) <<< 7) + 43'(v_low) + (43'(w_high) <<< 7) + 43'(w_low);
    magnitude <= determinant[30] ? 31'(-determinant) : 31'(determinant);
    negative <= determinant[30];
    candidate_depth <= valid_determinant && enclosed && determinant != 0;
  end

  // T with the sign of det
  logic signed [42:0] numerator_signed;

  assign numerator_signed = negative ? -depth_sum : depth_sum;

  for (genvar stage = SIGN; stage <= RECIPROCAL; stage++) begin : g_numerator
    logic [41:0] value;

    if (stage == SIGN) begin : g_first
      always_ff @(posedge stage_clock[stage]) begin
        value <= numerator_signed[41:0];
      end
    end
    else begin : g_next
      always_ff @(posedge stage_clock[stage]) begin
        value <= g_numerator[stage - 1].value;
      end
    end
  end

  for (genvar stage = SIGN; stage <= D; stage++) begin : g_candidate
    logic value;

    if (stage == SIGN) begin : g_first
      always_ff @(posedge stage_clock[stage]) begin
        value <= candidate_depth && !numerator_signed[42];
      end
    end
    else begin : g_next
      always_ff @(posedge stage_clock[stage]) begin
        value <= g_candidate[stage - 1].value;
      end
    end
  end

  // Reciprocal of |det|
  logic [4:0]  lead;
  logic [19:0] reciprocal;

  tile_reciprocal u_reciprocal (
    .stage_clock (stage_clock),
    .magnitude   (magnitude),
    .lead        (lead),
    .reciprocal  (reciprocal)
  );

  // T times the reciprocal, by five-bit slices of the reciprocal
  logic [46:0] slice_product [4];
  logic [4:0]  lead_product;

  always_ff @(posedge stage_clock[PRODUCT]) begin
    for (int slice = 0; slice < 4; slice++) begin
      slice_product[slice] <= g_numerator[RECIPROCAL].value * reciprocal[5 * slice +: 5];
    end
    lead_product <= lead;
  end

  logic [61:0] product;
  logic [4:0]  lead_sum;

  always_ff @(posedge stage_clock[PRODUCT_SUM]) begin
    product <= 62'(slice_product[0]) + (62'(slice_product[1]) << 5) + (62'(slice_product[2]) << 10) + (62'(slice_product[3]) << 15);
    lead_sum <= lead_product;
  end

  // Shift by 12 + lead and saturate
  logic [49:0] scaled;

  assign scaled = 50'((product >> lead_sum) >> 12);

  always_ff @(posedge stage_clock[D]) begin
    distance <= (|scaled[49:20]) ? 20'hfffff : scaled[19:0];
  end

  assign candidate = g_candidate[D].value;

endmodule
