// Pass issue from the active batch slot to the strip head and the tile row

module pass_sequencer (
  input  logic                      core_clk,
  input  logic                      reset,

  input  logic [1:0]                batch_close,
  input  logic [5:0]                batch_count_0,
  input  logic [5:0]                batch_count_1,

  input  logic                      segment_ready,
  input  logic                      segment_last,
  output logic                      segment_take,
  output logic                      load_closed,

  output logic                      ray_read_enable,
  output logic [5:0]                ray_read_address,
  input  logic [115:0]              ray_read_data,

  output logic [tiu_pkg::RAY_W-1:0] issue_ray,
  output logic                      pass_issued,
  output logic                      final_issued
);

  // A pass issues the 32 indexes of the batch slot back to back, with bubbles beyond the ray
  // count, and the issue register holds each ray word two cycles after its address. The running
  // hits of a batch circulate with no storage, so its passes must follow each other without a
  // gap. When the next segment is not loaded in time, the current segment runs once more, which
  // leaves every running hit unchanged.
  localparam int TILE_COUNT = tiu_pkg::TILE_COUNT;
  localparam logic [4:0] LOAD_LIMIT = 5'(31 - TILE_COUNT);
  tiu_pkg::ray_bundle_t issue;

  logic       issuing;
  logic [4:0] index;
  logic       slot;
  logic       pass_first;
  logic       pass_last;
  logic       first_next;
  logic [1:0] batch_ready;
  logic       pass_end;
  logic       batch_end;
  logic       start_slot;
  logic [5:0] count;

  // stage a+1 sideband
  logic       read_valid;
  logic       read_pass_start;
  logic       read_slot;
  logic [4:0] read_index;
  logic       read_first;
  logic       read_last;

  assign pass_end = issuing && index == 5'd31;
  assign batch_end = pass_end && pass_last;
  assign start_slot = batch_end ? !slot : slot;
  assign segment_take = (!issuing || pass_end) && batch_ready[start_slot] && segment_ready;

  // A segment load that starts later than this could not end before a repeated pass.
  assign load_closed = issuing && !pass_last && index > LOAD_LIMIT;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      issuing <= 1'b0;
      index <= 5'd0;
      slot <= 1'b0;
      first_next <= 1'b1;
      batch_ready <= 2'b00;
    end else begin
      if (segment_take) begin
        issuing <= 1'b1;
        index <= 5'd0;
        slot <= start_slot;
        first_next <= segment_last;
      end else if (issuing) begin
        issuing <= !batch_end;
        index <= index + 5'd1;
        slot <= start_slot;
      end

      for (int s = 0; s < 2; s++) begin
        if (batch_close[s]) begin
          batch_ready[s] <= 1'b1;
        end else if (batch_end && slot == 1'(s)) begin
          batch_ready[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (segment_take) begin
      pass_first <= first_next;
      pass_last <= segment_last;
    end else if (pass_end) begin
      pass_first <= 1'b0;
    end
  end

  // address stage
  assign count = slot ? batch_count_1 : batch_count_0;
  assign ray_read_enable = issuing && {1'b0, index} < count;
  assign ray_read_address = {slot, index};

  always_ff @(posedge core_clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      read_pass_start <= 1'b0;
    end else begin
      read_valid <= ray_read_enable;
      read_pass_start <= issuing && index == 5'd0;
    end
  end

  always_ff @(posedge core_clk) begin
    read_slot <= slot;
    read_index <= index;
    read_first <= pass_first;
    read_last <= pass_last;
  end

  // issue register
  always_ff @(posedge core_clk) begin
    if (reset) begin
      issue.valid <= 1'b0;
      issue.pass_start <= 1'b0;
    end else begin
      issue.valid <= read_valid;
      issue.pass_start <= read_pass_start;
    end
  end

  // Bubbles carry zeros, so never-written memory words stay out of the tile row.
  always_ff @(posedge core_clk) begin
    issue.slot <= read_slot;
    issue.index <= read_index;
    issue.first_pass <= read_first;
    issue.last_pass <= read_last;
    issue.origin <= read_valid ? ray_read_data[47:0] : 48'd0;
    issue.shear <= read_valid ? ray_read_data[93:48] : 46'd0;
    issue.axis <= read_valid ? ray_read_data[95:94] : 2'd0;
    issue.tmax <= read_valid ? ray_read_data[115:96] : 20'd0;
  end

  assign issue_ray = issue;
  assign pass_issued = issue.pass_start;
  assign final_issued = issue.valid && issue.last_pass;

endmodule
