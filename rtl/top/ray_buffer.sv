// Ray loading into the two batch slots of the ray and hit memories

module ray_buffer (
  input  logic         core_clk,
  input  logic         reset,
  input  logic         enable,

  input  logic         ray_valid,
  output logic         ray_ready,
  input  logic         ray_last,
  input  logic [135:0] ray_data,

  output logic         ray_write_enable,
  output logic [5:0]   ray_write_address,
  output logic [115:0] ray_write_data,
  output logic [19:0]  tag_write_data,

  input  logic         final_issue,

  output logic [1:0]   batch_close,
  output logic [5:0]   batch_count_0,
  output logic [5:0]   batch_count_1,
  output logic [1:0]   batch_group_last,
  output logic [1:0]   slot_busy,
  input  logic [1:0]   slot_free,
  output logic         ray_accepted
);

  // Rays fill slots 0 and 1 alternately, one batch of at most 32 rays per slot. The tag
  // shares the hit memory write port with the final hits, which win, so ray_ready is dropped in
  // the cycle before each final write. Final writes are predicted from the last-pass issue stream,
  // which reaches the hit collector one trip round the loop and D cycles after the issue register.
  localparam int FINAL_LAG = tiu_pkg::LOOP_CYCLES + tiu_pkg::D;

  logic         accept;
  logic         close_now;
  logic         load_slot;
  logic [4:0]   load_index;
  logic         load_slot_next;
  logic [4:0]   load_index_next;
  logic [1:0]   slot_busy_next;
  logic         free_next;
  logic [FINAL_LAG-1:0] final_delay;

  logic         write_close;
  logic         write_last;
  logic [135:0] ray_hold;

  assign accept = ray_valid && ray_ready;
  assign close_now = accept && (ray_last || load_index == 5'd31);

  // load position
  always_comb begin
    load_index_next = load_index;
    load_slot_next = load_slot;
    if (accept) begin
      load_index_next = close_now ? 5'd0 : load_index + 5'd1;
    end
    if (close_now) begin
      load_slot_next = !load_slot;
    end
  end

  // A slot is held from its first ray until its hits have been read out.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      slot_busy_next[s] = (slot_busy[s] || (accept && load_slot == 1'(s))) && !slot_free[s];
    end
  end

  assign free_next = !slot_busy_next[load_slot_next] || load_index_next != 5'd0;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      load_slot <= 1'b0;
      load_index <= 5'd0;
      slot_busy <= 2'b00;
      ray_ready <= 1'b0;
    end else begin
      load_slot <= load_slot_next;
      load_index <= load_index_next;
      slot_busy <= slot_busy_next;
      ray_ready <= enable && free_next && !final_delay[FINAL_LAG-1];
    end
  end

  // final write prediction
  always_ff @(posedge core_clk) begin
    if (reset) begin
      final_delay <= '0;
    end else begin
      final_delay <= {final_delay[FINAL_LAG-2:0], final_issue};
    end
  end

  // write stage
  always_ff @(posedge core_clk) begin
    ray_hold <= ray_data;
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      ray_write_enable <= 1'b0;
    end else begin
      ray_write_enable <= accept;
    end
  end

  always_ff @(posedge core_clk) begin
    ray_write_address <= {load_slot, load_index};
    write_close <= close_now;
    write_last <= ray_last;
  end

  assign ray_write_data = ray_hold[115:0];
  assign tag_write_data = ray_hold[135:116];
  assign ray_accepted = ray_write_enable;

  // Close the batch at the edge that writes its last ray, so the first read comes after it.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      batch_close[s] = ray_write_enable && write_close && ray_write_address[5] == 1'(s);
    end
  end

  always_ff @(posedge core_clk) begin
    if (batch_close[0]) begin
      batch_count_0 <= {1'b0, ray_write_address[4:0]} + 6'd1;
      batch_group_last[0] <= write_last;
    end
    if (batch_close[1]) begin
      batch_count_1 <= {1'b0, ray_write_address[4:0]} + 6'd1;
      batch_group_last[1] <= write_last;
    end
  end

endmodule
