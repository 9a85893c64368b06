// Stretched internal core reset

module core_reset (
  input  logic core_clk,
  input  logic core_rst_n,
  output logic core_reset
);

  // The reset is held for 36 cycles (4 x TILE_COUNT + 4) after core_rst_n rises, so that it
  // reaches every register of the tile row and the hit return has emptied before traffic starts.
  localparam logic [5:0] STRETCH = 6'd36;

  logic [5:0] count;
  logic       stretched;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      count <= STRETCH;
    end else if (count != 6'd0) begin
      count <= count - 6'd1;
    end
  end

  // high while the next count is not zero
  always_ff @(posedge core_clk) begin
    stretched <= !core_rst_n || (count > 6'd1);
  end

  // The pin also acts directly, so that the ports close at the edge that samples it low.
  assign core_reset = stretched || !core_rst_n;

endmodule
