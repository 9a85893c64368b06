// Final hit write-back and in-order drain to the hit port

module hit_collector (
  input  logic                      core_clk,
  input  logic                      reset,

  input  logic [tiu_pkg::HIT_W-1:0] return_in,

  output logic                      hit_write_enable,
  output logic [5:0]                hit_write_address,
  output logic [27:0]               hit_write_data,

  input  logic [1:0]                batch_close,
  input  logic [5:0]                batch_count_0,
  input  logic [5:0]                batch_count_1,
  output logic [1:0]                slot_free,

  output logic                      hit_read_enable,
  output logic [5:0]                hit_read_address,
  input  logic [47:0]               hit_read_data,

  output logic                      hit_valid,
  input  logic                      hit_ready,
  output logic [47:0]               hit_data,

  output logic                      hit_sent,
  output logic                      hit_stalled,
  output logic                      holding
);

  // The tap register copies the running hits that the U-turn hands back to tile 0 and writes those
  // of the last pass
  // into the hit memory. A batch whose final hits are all written is read out in index order into
  // a three-entry output queue, which keeps one read in flight so that a steady hit_ready sees no
  // bubble. The slot is freed when its last read has been issued.
  tiu_pkg::hit_bundle_t tap;

  logic [1:0] closed;
  logic [5:0] written_0;
  logic [5:0] written_1;
  logic       drain_slot;
  logic       draining;
  logic [4:0] drain_index;
  logic [5:0] drain_count;
  logic [5:0] drain_written;
  logic       read_issue;
  logic       read_last;
  logic       in_flight;
  logic [2:0] queued;
  logic       pop;

  logic        buffer0_valid;
  logic        buffer1_valid;
  logic [47:0] buffer0_data;
  logic [47:0] buffer1_data;

  // tap register
  always_ff @(posedge core_clk) begin
    if (reset) begin
      tap.valid <= 1'b0;
    end else begin
      tap.valid <= return_in[tiu_pkg::HIT_W-1];
    end
  end

  always_ff @(posedge core_clk) begin
    tap.slot <= return_in[34];
    tap.index <= return_in[33:29];
    tap.last_pass <= return_in[28];
    tap.hit <= return_in[27];
    tap.t <= return_in[26:7];
    tap.triangle <= return_in[6:0];
  end

  assign hit_write_enable = tap.valid && tap.last_pass;
  assign hit_write_address = {tap.slot, tap.index};
  assign hit_write_data = {tap.hit, tap.triangle, tap.t};

  // final hits per slot
  always_ff @(posedge core_clk) begin
    if (reset) begin
      written_0 <= 6'd0;
      written_1 <= 6'd0;
      closed <= 2'b00;
    end else begin
      if (slot_free[0]) begin
        written_0 <= 6'd0;
      end else if (hit_write_enable && !tap.slot) begin
        written_0 <= written_0 + 6'd1;
      end
      if (slot_free[1]) begin
        written_1 <= 6'd0;
      end else if (hit_write_enable && tap.slot) begin
        written_1 <= written_1 + 6'd1;
      end
      closed <= (closed | batch_close) & ~slot_free;
    end
  end

  // drain
  assign drain_count = drain_slot ? batch_count_1 : batch_count_0;
  assign drain_written = drain_slot ? written_1 : written_0;
  assign queued = 3'(hit_valid) + 3'(buffer0_valid) + 3'(buffer1_valid) + 3'(in_flight);
  assign read_issue = draining && queued < 3'd3;
  assign read_last = {1'b0, drain_index} == drain_count - 6'd1;
  assign slot_free[0] = read_issue && read_last && !drain_slot;
  assign slot_free[1] = read_issue && read_last && drain_slot;
  assign hit_read_enable = read_issue;
  assign hit_read_address = {drain_slot, drain_index};

  always_ff @(posedge core_clk) begin
    if (reset) begin
      drain_slot <= 1'b0;
      draining <= 1'b0;
      drain_index <= 5'd0;
      in_flight <= 1'b0;
    end else begin
      in_flight <= read_issue;
      if (!draining) begin
        draining <= closed[drain_slot] && drain_written == drain_count;
        drain_index <= 5'd0;
      end else if (read_issue) begin
        drain_index <= drain_index + 5'd1;
        if (read_last) begin
          draining <= 1'b0;
          drain_slot <= !drain_slot;
        end
      end
    end
  end

  // output queue: hit port register, then two buffers
  assign pop = hit_valid && hit_ready;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      hit_valid <= 1'b0;
      buffer0_valid <= 1'b0;
      buffer1_valid <= 1'b0;
    end else if (!hit_valid || pop) begin
      hit_valid <= buffer0_valid || in_flight;
      buffer0_valid <= buffer1_valid || (buffer0_valid && in_flight);
      buffer1_valid <= buffer1_valid && in_flight;
    end else if (in_flight) begin
      buffer0_valid <= 1'b1;
      buffer1_valid <= buffer0_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!hit_valid || pop) begin
      hit_data <= buffer0_valid ? buffer0_data : hit_read_data;
      buffer0_data <= buffer1_valid ? buffer1_data : hit_read_data;
      buffer1_data <= hit_read_data;
    end else if (in_flight) begin
      if (buffer0_valid) begin
        buffer1_data <= hit_read_data;
      end else begin
        buffer0_data <= hit_read_data;
      end
    end
  end

  // event pulses for the counters
  always_ff @(posedge core_clk) begin
    if (reset) begin
      hit_sent <= 1'b0;
      hit_stalled <= 1'b0;
    end else begin
      hit_sent <= pop;
      hit_stalled <= hit_valid && !hit_ready;
    end
  end

  assign holding = draining || in_flight || hit_valid || buffer0_valid;

endmodule
