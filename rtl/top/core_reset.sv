// Stretched internal core reset

module core_reset (
  input  logic core_clk,
  input  logic core_rst_n,
  output logic core_reset
);

  // The reset is held for a trip round the running-hit loop and four cycles more after
  // core_rst_n rises, so that it reaches every register of the tile row and the hit return has
  // emptied before traffic starts.
  localparam int STRETCH = tiu_pkg::RESET_STRETCH;
  localparam int COUNT_W = $clog2(STRETCH + 1);

  logic [COUNT_W-1:0] count;
  logic               stretched;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      count <= COUNT_W'(STRETCH);
    end else if (count != '0) begin
      count <= count - 1'b1;
    end
  end

  // high while the next count is not zero
  always_ff @(posedge core_clk) begin
    stretched <= !core_rst_n || (count > COUNT_W'(1));
  end

  // The pin also acts directly, so that the ports close at the edge that samples it low.
  assign core_reset = stretched || !core_rst_n;

endmodule
