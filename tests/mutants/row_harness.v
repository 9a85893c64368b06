// Scan return of a row of original tiles and of a row of changed tiles, wired as in the top
module row_harness (
  input        clk,
  input  [7:0] scan_in,
  output       differ
);

  wire [7:0] gold_scan [0:`TILES];
  wire [7:0] gold_return [0:`TILES];
  wire [7:0] changed_scan [0:`TILES];
  wire [7:0] changed_return [0:`TILES];

  assign gold_scan[0] = scan_in;
  assign changed_scan[0] = scan_in;

  // The east U-turn joins the last tile's scan outputs to its scan return inputs
  assign gold_return[`TILES] = gold_scan[`TILES];
  assign changed_return[`TILES] = changed_scan[`TILES];

  genvar k;
  generate
    for (k = 0; k < `TILES; k = k + 1) begin : g_tile
      gold_tile u_gold (
        .core_clk(clk), .scan_en_in(1'b0),
        .scan_in(gold_scan[k]), .scan_out(gold_scan[k + 1]),
        .scan_return_in(gold_return[k + 1]), .scan_return_out(gold_return[k])
      );

      changed_tile u_changed (
        .core_clk(clk), .scan_en_in(1'b0),
        .scan_in(changed_scan[k]), .scan_out(changed_scan[k + 1]),
        .scan_return_in(changed_return[k + 1]), .scan_return_out(changed_return[k])
      );
    end
  endgenerate

  // scan_out is compared once the return registers, two a tile, have filled from the start
  reg [7:0] age;

  always @(posedge clk)
    if (age != 2 * `TILES)
      age <= age + 8'd1;

  assign differ = age == 2 * `TILES && gold_return[0] != changed_return[0];

endmodule
