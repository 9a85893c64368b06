// Record fill port into the two ping-pong record banks

module record_fill (
  input  logic         core_clk,
  input  logic         reset,
  input  logic         enable,
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic         fill_last,
  input  logic [255:0] fill_data,
  output logic [1:0]   bank_write_enable,
  output logic [7:0]   bank_write_address,
  output logic [255:0] bank_write_data,
  output logic [1:0]   record_ready,
  output logic [8:0]   record_words_0,
  output logic [8:0]   record_words_1,
  output logic [1:0]   record_overflow,
  input  logic [1:0]   bank_release,
  output logic         record_accepted,
  output logic         overflow_event
);

  logic       accept;
  logic       fill_bank;
  logic [8:0] word_count;
  logic       word_full;
  logic [8:0] record_words;
  logic       beat_last;
  logic       beat_bank;
  logic [8:0] beat_words;
  logic       beat_full;
  logic       fill_bank_next;
  logic [1:0] record_ready_next;

  assign accept = fill_valid & fill_ready;
  assign word_full = word_count[8];
  assign record_words = word_full ? 9'd256 : word_count + 9'd1;

  // The beat register loads every cycle, so fill_valid does not fan out to
  // its 256 enables inside the port budget. Only the write enable is qualified.
  always_ff @(posedge core_clk) begin
    bank_write_data <= fill_data;
    bank_write_address <= word_count[7:0];
  end

  // A beat after the 256th is taken from the port but never written.
  always_ff @(posedge core_clk) begin
    if (reset) begin
      bank_write_enable <= 2'b00;
      beat_last <= 1'b0;
      beat_bank <= 1'b0;
      record_accepted <= 1'b0;
      overflow_event <= 1'b0;
    end else begin
      bank_write_enable[0] <= accept & ~word_full & ~fill_bank;
      bank_write_enable[1] <= accept & ~word_full & fill_bank;
      beat_last <= accept & fill_last;
      beat_bank <= fill_bank;
      record_accepted <= accept & fill_last;
      overflow_event <= accept & fill_last & word_full;
    end
  end

  // Word count and bank select
  always_ff @(posedge core_clk) begin
    if (reset) begin
      word_count <= 9'd0;
      fill_bank <= 1'b0;
    end else if (accept) begin
      if (fill_last) begin
        word_count <= 9'd0;
        fill_bank <= ~fill_bank;
      end else if (!word_full) begin
        word_count <= word_count + 9'd1;
      end
    end
  end

  // Record length and overflow per bank, taken from the beat register to keep
  // fill_valid off these enables
  always_ff @(posedge core_clk) begin
    beat_words <= record_words;
    beat_full <= word_full;
  end

  always_ff @(posedge core_clk) begin
    if (beat_last && !beat_bank) begin
      record_words_0 <= beat_words;
    end
    if (beat_last && beat_bank) begin
      record_words_1 <= beat_words;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      record_overflow <= 2'b00;
    end else begin
      if (beat_last && !beat_bank) begin
        record_overflow[0] <= beat_full;
      end
      if (beat_last && beat_bank) begin
        record_overflow[1] <= beat_full;
      end
    end
  end

  // The record becomes ready at the edge that writes its last word, so the
  // decoder can never read a bank in the cycle the fill still writes it.
  assign record_ready_next[0] = (record_ready[0] & ~bank_release[0]) | (beat_last & ~beat_bank);
  assign record_ready_next[1] = (record_ready[1] & ~bank_release[1]) | (beat_last & beat_bank);

  always_ff @(posedge core_clk) begin
    if (reset) begin
      record_ready <= 2'b00;
    end else begin
      record_ready <= record_ready_next;
    end
  end

  // Ready when the bank to be filled next cycle is free
  assign fill_bank_next = fill_bank ^ (accept & fill_last);

  always_ff @(posedge core_clk) begin
    if (reset) begin
      fill_ready <= 1'b0;
    end else begin
      fill_ready <= enable & ~record_ready_next[fill_bank_next];
    end
  end

endmodule
