// Transfers and ready changes at the core ports, one line each, to compare two runs of the bench
module port_trace (
  input logic        core_clk,
  input logic        ray_valid,
  input logic        ray_ready,
  input logic        fill_valid,
  input logic        fill_ready,
  input logic        hit_valid,
  input logic        hit_ready,
  input logic [47:0] hit_data
);

  longint     cycle = 0;
  logic [2:0] offered = '0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    offered <= {ray_ready, fill_ready, hit_valid};
    if ({ray_ready, fill_ready, hit_valid} != offered) begin
      $display("PORT %0d offer ray_ready %b fill_ready %b hit_valid %b", cycle, ray_ready, fill_ready, hit_valid);
    end
    if (ray_valid && ray_ready) begin
      $display("PORT %0d ray", cycle);
    end
    if (fill_valid && fill_ready) begin
      $display("PORT %0d fill", cycle);
    end
    if (hit_valid && hit_ready) begin
      $display("PORT %0d hit %h", cycle, hit_data);
    end
  end

endmodule

bind tiu port_trace u_port_trace (
  .core_clk   (core_clk),
  .ray_valid  (ray_valid),
  .ray_ready  (ray_ready),
  .fill_valid (fill_valid),
  .fill_ready (fill_ready),
  .hit_valid  (hit_valid),
  .hit_ready  (hit_ready),
  .hit_data   (hit_data)
);
