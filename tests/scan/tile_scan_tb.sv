// Scan shift of the tile netlist
module tile_scan_tb;
  timeunit 1ns;
  timeprecision 1ps;

  `include "chains.svh"

  localparam time PERIOD = 4ns;

  logic core_clk = 1'b0;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic done;

  always #(PERIOD / 2) core_clk = ~core_clk;

  tiu_tile dut (
    .core_clk        (core_clk),
    .reset_in        (1'b0),
    .reset_out       (),
    .scan_en_in      (1'b1),
    .scan_en_out     (),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .scan_return_in  ('0),
    .scan_return_out (),
    .ray_in          ('0),
    .ray_out         (),
    .hit_in          ('0),
    .hit_out         (),
    .return_in       ('0),
    .return_out      (),
    .vertex_in       ('0),
    .vertex_out      (),
    .edge_in         ('0),
    .edge_out        (),
    .load_in         ('0),
    .load_out        ()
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
