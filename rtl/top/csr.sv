// Register file: AXI4-Lite slave on cfg_clk, event counters and error bits on core_clk

module csr (
  input  logic        core_clk,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        core_reset,

  input  logic        csr_awvalid,
  output logic        csr_awready,
  input  logic [11:0] csr_awaddr,
  input  logic        csr_wvalid,
  output logic        csr_wready,
  input  logic [31:0] csr_wdata,
  output logic        csr_bvalid,
  input  logic        csr_bready,
  output logic [1:0]  csr_bresp,
  input  logic        csr_arvalid,
  output logic        csr_arready,
  input  logic [11:0] csr_araddr,
  output logic        csr_rvalid,
  input  logic        csr_rready,
  output logic [31:0] csr_rdata,
  output logic [1:0]  csr_rresp,

  output logic        enable,

  input  logic        record_accepted,
  input  logic        ray_accepted,
  input  logic        hit_sent,
  input  logic        hit_stalled,
  input  logic        malformed_event,
  input  logic        overflow_event,
  input  logic        busy,
  input  logic        banks_full,
  input  logic        slots_full
);

  // The AXI4-Lite slave raises its ready one cycle after it sees a request, so that address and
  // data go straight into registers and the read data are sampled at the accepting edge. Counters
  // and error bits count on core_clk and are read over the timed path between the two clocks,
  // whose rising edges coincide. An ERROR clear is held for one cfg_clk cycle and acts on
  // core_clk only in the first of its two core cycles.
  localparam logic [31:0] ID_VALUE = 32'h5449_5501;

  logic [11:0] write_address;
  logic [1:0]  write_data;
  logic [11:0] read_address;
  logic        write_accept;
  logic        read_accept;
  logic [1:0]  clear_request;
  logic [31:0] read_value;

  logic [1:0]  clear_seen;
  logic [1:0]  clear_pulse;
  logic [1:0]  error;
  logic [2:0]  status;
  logic [31:0] clusters;
  logic [31:0] rays;
  logic [31:0] hits;
  logic [31:0] stalls;
  logic        unused;

  // request capture
  always_ff @(posedge cfg_clk) begin
    write_address <= csr_awaddr;
    write_data <= csr_wdata[1:0];
    read_address <= csr_araddr;
  end

  assign write_accept = csr_awready && csr_awvalid && csr_wvalid;
  assign read_accept = csr_arready && csr_arvalid;

  // write channel
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      csr_awready <= 1'b0;
      csr_bvalid <= 1'b0;
      enable <= 1'b1;
      clear_request <= 2'b00;
    end else begin
      csr_awready <= !csr_awready && csr_awvalid && csr_wvalid && !csr_bvalid;
      if (write_accept) begin
        csr_bvalid <= 1'b1;
      end else if (csr_bready) begin
        csr_bvalid <= 1'b0;
      end
      if (write_accept && write_address == 12'h004) begin
        enable <= write_data[0];
      end
      clear_request <= (write_accept && write_address == 12'h00C) ? write_data : 2'b00;
    end
  end

  // only CONTROL[0] and ERROR[1:0] are writable
  assign unused = ^csr_wdata[31:2];
  assign csr_wready = csr_awready;
  assign csr_bresp = 2'b00;

  // read channel
  always_comb begin
    case (read_address)
      12'h000: read_value = ID_VALUE;
      12'h004: read_value = {31'd0, enable};
      12'h008: read_value = {28'd0, status[2:1], core_reset, status[0]};
      12'h00C: read_value = {30'd0, error};
      12'h010: read_value = clusters;
      12'h014: read_value = rays;
      12'h018: read_value = hits;
      12'h01C: read_value = stalls;
      12'h020: read_value = 32'(tiu_pkg::TILE_COUNT);
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      csr_arready <= 1'b0;
      csr_rvalid <= 1'b0;
    end else begin
      csr_arready <= !csr_arready && csr_arvalid && !csr_rvalid;
      if (read_accept) begin
        csr_rvalid <= 1'b1;
      end else if (csr_rready) begin
        csr_rvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (read_accept) begin
      csr_rdata <= read_value;
    end
  end

  assign csr_rresp = 2'b00;

  // error clear, once per request
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      clear_seen <= 2'b00;
    end else begin
      clear_seen <= clear_request;
    end
  end

  assign clear_pulse = clear_request & ~clear_seen;

  // sticky errors, a set wins over a clear
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      error <= 2'b00;
    end else begin
      error <= (error & ~clear_pulse) | {overflow_event, malformed_event};
    end
  end

  // event counters
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      clusters <= 32'd0;
      rays <= 32'd0;
      hits <= 32'd0;
      stalls <= 32'd0;
    end else begin
      clusters <= clusters + 32'(record_accepted);
      rays <= rays + 32'(ray_accepted);
      hits <= hits + 32'(hit_sent);
      stalls <= stalls + 32'(hit_stalled);
    end
  end

  // status
  always_ff @(posedge core_clk) begin
    status <= {slots_full, banks_full, busy};
  end

endmodule
