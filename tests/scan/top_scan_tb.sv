// Scan shift of the top netlist with the tiles as their netlists
module top_scan_tb;
  timeunit 1ns;
  timeprecision 1ps;

  `include "chains.svh"

  localparam time PERIOD = 4ns;

  // Both clocks shift from aligned edges
  logic core_clk = 1'b0;
  logic [8:0] scan_in;
  logic [8:0] scan_out;
  logic done;

  always #(PERIOD / 2) core_clk = ~core_clk;

  tiu dut (
    .core_clk     (core_clk),
    .cfg_clk      (core_clk),
    .core_rst_n   (1'b1),
    .cfg_rst_n    (1'b1),
    .ray_valid    (1'b0),
    .ray_ready    (),
    .ray_last     (1'b0),
    .ray_data     ('0),
    .fill_valid   (1'b0),
    .fill_ready   (),
    .fill_last    (1'b0),
    .fill_data    ('0),
    .hit_valid    (),
    .hit_ready    (1'b0),
    .hit_data     (),
    .csr_awvalid  (1'b0),
    .csr_awready  (),
    .csr_awaddr   ('0),
    .csr_awprot   ('0),
    .csr_wvalid   (1'b0),
    .csr_wready   (),
    .csr_wdata    ('0),
    .csr_wstrb    ('0),
    .csr_bvalid   (),
    .csr_bready   (1'b0),
    .csr_bresp    (),
    .csr_arvalid  (1'b0),
    .csr_arready  (),
    .csr_araddr   ('0),
    .csr_arprot   ('0),
    .csr_rvalid   (),
    .csr_rready   (1'b0),
    .csr_rdata    (),
    .csr_rresp    (),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  scan_shift_checker #(
    .CHAINS   (CHAINS),
    .LENGTH   (CHAIN_LENGTH),
    .INVERTED (CHAIN_INVERTED)
  ) shift (
    .clock    (core_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .done     (done)
  );

  initial begin
    wait (done);
    $finish;
  end

endmodule
