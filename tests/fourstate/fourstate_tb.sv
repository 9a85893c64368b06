// No control output of the top is X or Z once both resets have been applied
module fourstate_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CORE_PERIOD = 0.833ns;
  localparam int RESET_CYCLES = 24;
  localparam int RUN_CYCLES = 160;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n;
  logic cfg_rst_n;

  logic         ray_valid;
  logic         ray_ready;
  logic         ray_last;
  logic [135:0] ray_data;
  logic         fill_valid;
  logic         fill_ready;
  logic         fill_last;
  logic [255:0] fill_data;
  logic         hit_valid;
  logic         hit_ready;
  logic [47:0]  hit_data;
  logic         csr_awvalid;
  logic         csr_awready;
  logic [11:0]  csr_awaddr;
  logic [2:0]   csr_awprot;
  logic         csr_wvalid;
  logic         csr_wready;
  logic [31:0]  csr_wdata;
  logic [3:0]   csr_wstrb;
  logic         csr_bvalid;
  logic         csr_bready;
  logic [1:0]   csr_bresp;
  logic         csr_arvalid;
  logic         csr_arready;
  logic [11:0]  csr_araddr;
  logic [2:0]   csr_arprot;
  logic         csr_rvalid;
  logic         csr_rready;
  logic [31:0]  csr_rdata;
  logic [1:0]   csr_rresp;
  logic         scan_en;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;

  // cfg_clk is core_clk divided by two, rising edges aligned
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  always @(posedge core_clk) cfg_clk <= ~cfg_clk;

  tiu dut (.*);

  // Control outputs
  logic [16:0] control;
  assign control = {fill_ready, ray_ready, hit_valid, csr_awready, csr_wready, csr_arready,
                    csr_bvalid, csr_rvalid, scan_out};

  string control_names [17] = '{"fill_ready", "ray_ready", "hit_valid", "csr_awready", "csr_wready",
                                "csr_arready", "csr_bvalid", "csr_rvalid", "scan_out[8]", "scan_out[7]",
                                "scan_out[6]", "scan_out[5]", "scan_out[4]", "scan_out[3]", "scan_out[2]",
                                "scan_out[1]", "scan_out[0]"};

  int unknown;
  bit checking;

  always @(negedge core_clk) begin
    if (checking) begin
      for (int bit_index = 0; bit_index < 17; bit_index++) begin
        if ($isunknown(control[16 - bit_index])) begin
          if (unknown < 20) begin
            $display("UNKNOWN %s = %b at %t", control_names[bit_index], control[16 - bit_index], $time);
          end
          unknown++;
        end
      end
    end
  end

  // Data inputs stay unknown for the whole run, so that only the handshakes can move the block
  initial begin
    unknown = 0;
    checking = 1'b0;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    ray_valid = 1'b0;
    ray_last = 1'bx;
    ray_data = 'x;
    fill_valid = 1'b0;
    fill_last = 1'bx;
    fill_data = 'x;
    hit_ready = 1'b1;
    csr_awvalid = 1'b0;
    csr_awaddr = 'x;
    csr_awprot = 'x;
    csr_wvalid = 1'b0;
    csr_wdata = 'x;
    csr_wstrb = 'x;
    csr_bready = 1'b1;
    csr_arvalid = 1'b0;
    csr_araddr = 'x;
    csr_arprot = 'x;
    csr_rready = 1'b1;
    scan_en = 1'b0;
    scan_in = 'x;

    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    checking = 1'b1;

    // One register write and one read
    repeat (8) @(negedge cfg_clk);
    csr_awvalid = 1'b1;
    csr_awaddr = 12'h004;
    csr_awprot = 3'b000;
    csr_wvalid = 1'b1;
    csr_wdata = 32'h0000_0001;
    csr_wstrb = 4'hf;
    csr_arvalid = 1'b1;
    csr_araddr = 12'h000;
    csr_arprot = 3'b000;
    repeat (3) @(negedge cfg_clk);
    csr_awvalid = 1'b0;
    csr_awaddr = 'x;
    csr_wvalid = 1'b0;
    csr_wdata = 'x;
    csr_arvalid = 1'b0;
    csr_araddr = 'x;

    // An unknown fill_valid for one cycle stands for a broken input in the failure demonstration
    if ($test$plusargs("inject_x")) begin
      repeat (50) @(negedge core_clk);
      fill_valid = 1'bx;
      ray_valid = 1'bx;
      @(negedge core_clk);
      fill_valid = 1'b0;
      ray_valid = 1'b0;
    end

    repeat (RUN_CYCLES) @(negedge core_clk);
    if (unknown != 0) begin
      $error("four-state: %0d unknown control output samples after reset", unknown);
    end
    else begin
      $display("four-state passed: 17 control output bits known for %0d cycles after reset", RUN_CYCLES);
    end
    $finish;
  end

endmodule
