// Reciprocal of the determinant magnitude for the distance division.
// The magnitude is normalized to a 16-bit mantissa with its leading one at bit 15, a
// 256-entry table gives a 16-bit seed, and one Newton step refines it to 20 bits. The
// position of the leading one leaves with the result, since the caller shifts by it.
module tile_reciprocal
  import tiu_pkg::*;
(
  input  logic [D:1]  stage_clock,
  input  logic [30:0] magnitude,
  output logic [4:0]  lead,
  output logic [19:0] reciprocal
);

  localparam int LEAD = S_E + 3;
  localparam int NORMALIZE = S_E + 4;
  localparam int SEED = S_E + 5;
  localparam int SEED_PRODUCT = S_E + 6;
  localparam int ERROR = S_E + 7;
  localparam int STEP_PRODUCT = S_E + 8;
  localparam int RESULT = S_E + 9;

  // Leading one
  logic [4:0] lead_position;

  always_comb begin
    lead_position = 5'd0;
    for (int bit_index = 1; bit_index < 31; bit_index++) begin
      if (magnitude[bit_index]) begin
        lead_position = 5'(bit_index);
      end
    end
  end

  logic [30:0] magnitude_lead;
  logic [4:0]  lead_lead;

  always_ff @(posedge stage_clock[LEAD]) begin
    magnitude_lead <= magnitude;
    lead_lead <= lead_position;
  end

  // Mantissa with its leading one at bit 15
  logic [15:0] aligned;

  assign aligned = 16'({magnitude_lead, 15'd0} >> lead_lead);

  logic [15:0] mantissa_normalize;
  logic [4:0]  lead_normalize;

  always_ff @(posedge stage_clock[NORMALIZE]) begin
    mantissa_normalize <= aligned;
    lead_normalize <= lead_lead;
  end

  // Seed lookup
  logic [15:0] table_seed;

  tile_seed u_seed (
    .index (mantissa_normalize[14:7]),
    .seed  (table_seed)
  );

  logic [15:0] mantissa_seed;
  logic [15:0] seed_seed;
  logic [4:0]  lead_seed;

  always_ff @(posedge stage_clock[SEED]) begin
    mantissa_seed <= mantissa_normalize;
    seed_seed <= table_seed;
    lead_seed <= lead_normalize;
  end

  // Mantissa times seed, by seed bytes
  logic [23:0] seed_low_product;
  logic [23:0] seed_high_product;
  logic [15:0] seed_product;
  logic [4:0]  lead_product;

  always_ff @(posedge stage_clock[SEED_PRODUCT]) begin
    seed_low_product <= mantissa_seed * seed_seed[7:0];
    seed_high_product <= mantissa_seed * seed_seed[15:8];
    seed_product <= seed_seed;
    lead_product <= lead_seed;
  end

  // Newton error term, 2^32 - m * r0
  // With the leading one at bit 15 the product stays below 2^32, so 32 bits hold the term.
  logic [31:0] error;
  logic [15:0] seed_error;
  logic [4:0]  lead_error;

  always_ff @(posedge stage_clock[ERROR]) begin
    error <= 32'd0 - ({seed_high_product, 8'd0} + {8'd0, seed_low_product});
    seed_error <= seed_product;
    lead_error <= lead_product;
  end

  // Seed times error, by seed bytes
  logic [39:0] step_low_product;
  logic [39:0] step_high_product;
  logic [4:0]  lead_step;

  always_ff @(posedge stage_clock[STEP_PRODUCT]) begin
    step_low_product <= error * seed_error[7:0];
    step_high_product <= error * seed_error[15:8];
    lead_step <= lead_error;
  end

  // Refined reciprocal, bits 47 to 28 of the full product
  logic [47:0] step_sum;

  assign step_sum = {step_high_product, 8'd0} + {8'd0, step_low_product};

  always_ff @(posedge stage_clock[RESULT]) begin
    reciprocal <= 20'(step_sum >> 28);
    lead <= lead_step;
  end

endmodule
