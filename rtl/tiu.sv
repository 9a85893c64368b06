// Triangle intersection unit: feeder top, SRAMs and the tile row
module tiu (
  input  logic         core_clk,
  input  logic         cfg_clk,

  input  logic         core_rst_n,
  input  logic         cfg_rst_n,

  input  logic         ray_valid,
  output logic         ray_ready,
  input  logic         ray_last,
  input  logic [135:0] ray_data,

  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic         fill_last,
  input  logic [255:0] fill_data,

  output logic         hit_valid,
  input  logic         hit_ready,
  output logic [47:0]  hit_data,

  input  logic         csr_awvalid,
  output logic         csr_awready,
  input  logic [11:0]  csr_awaddr,
  input  logic [2:0]   csr_awprot,
  input  logic         csr_wvalid,
  output logic         csr_wready,
  input  logic [31:0]  csr_wdata,
  input  logic [3:0]   csr_wstrb,
  output logic         csr_bvalid,
  input  logic         csr_bready,
  output logic [1:0]   csr_bresp,
  input  logic         csr_arvalid,
  output logic         csr_arready,
  input  logic [11:0]  csr_araddr,
  input  logic [2:0]   csr_arprot,
  output logic         csr_rvalid,
  input  logic         csr_rready,
  output logic [31:0]  csr_rdata,
  output logic [1:0]   csr_rresp,

  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // The top feeds the tile row. Records are written into the record banks and decoded into the
  // vertex buffers, rays are written into the batch slots, and the pass sequencer streams each
  // batch past the tiles once per segment while the strip builder loads the next segment. The
  // final hits come back out of tile 0 and leave in ray order from the hit memory.
  localparam int TILE_COUNT = tiu_pkg::TILE_COUNT;
  localparam int RAY_W = tiu_pkg::RAY_W;
  localparam int HIT_W = tiu_pkg::HIT_W;
  localparam int LOAD_W = tiu_pkg::LOAD_W;
  localparam int SCAN_CHAINS = tiu_pkg::SCAN_CHAINS;

  logic         core_reset;
  logic         enable;

  // record fill and decode
  logic [1:0]   bank_write_enable;
  logic [7:0]   bank_write_address;
  logic [255:0] bank_write_data;
  logic [1:0]   record_ready;
  logic [8:0]   record_words_0;
  logic [8:0]   record_words_1;
  logic [1:0]   record_overflow;
  logic [1:0]   bank_release;
  logic         record_accepted;
  logic         overflow_event;
  logic [1:0]   bank_read_enable;
  logic [7:0]   bank_read_address;
  logic [255:0] bank_read_data_0;
  logic [255:0] bank_read_data_1;
  logic [1:0]   bank_enable;
  logic [1:0]   bank_write;
  logic [7:0]   bank_address [2];
  logic [1:0]   vertex_write_enable;
  logic [5:0]   vertex_write_address;
  logic [63:0]  vertex_write_data;
  logic [63:0]  vertex_write_mask;
  logic [71:0]  high_vertices_0;
  logic [71:0]  high_vertices_1;
  logic [1:0]   cluster_ready;
  logic [7:0]   cluster_codes_0;
  logic [7:0]   cluster_codes_1;
  logic [1:0]   cluster_malformed;
  logic [1:0]   cluster_release;
  logic         malformed_event;
  logic         record_open;

  // strip walk
  logic [1:0]   vertex_read_enable;
  logic [5:0]   vertex_read_address;
  logic [63:0]  vertex_read_data_0;
  logic [63:0]  vertex_read_data_1;
  logic         segment_ready;
  logic         segment_last;
  logic         segment_take;
  logic         load_closed;
  logic         lead_load;
  logic [35:0]  lead_p;
  logic [35:0]  lead_q;
  logic [LOAD_W-1:0] load_word;

  // rays and hits
  logic         ray_write_enable;
  logic [5:0]   ray_write_address;
  logic [115:0] ray_write_data;
  logic [19:0]  tag_write_data;
  logic [1:0]   batch_close;
  logic [5:0]   batch_count_0;
  logic [5:0]   batch_count_1;
  logic [1:0]   batch_group_last;
  logic [1:0]   slot_busy;
  logic [1:0]   slot_free;
  logic         ray_accepted;
  logic         ray_read_enable;
  logic [5:0]   ray_read_address;
  logic [127:0] ray_read_word;
  logic [RAY_W-1:0] issue_ray;
  logic         pass_issued;
  logic         final_issued;
  logic         hit_write_enable;
  logic [5:0]   hit_write_address;
  logic [27:0]  hit_write_data;
  logic         hit_read_enable;
  logic [5:0]   hit_read_address;
  logic [63:0]  hit_read_word;
  logic         hit_sent;
  logic         hit_stalled;
  logic         hit_holding;
  logic         hit_memory_write;
  logic [5:0]   hit_memory_address;
  logic [63:0]  hit_memory_data;
  logic [63:0]  hit_memory_mask;

  // tile row links, index k enters tile k from the west
  logic [RAY_W-1:0]  ray_link         [TILE_COUNT+1];
  logic [HIT_W-1:0]  hit_link         [TILE_COUNT+1];
  logic [HIT_W-1:0]  return_link      [TILE_COUNT+1];
  logic [83:0]       vertex_link      [TILE_COUNT+1];
  logic [28:0]       edge_link        [TILE_COUNT+1];
  logic [LOAD_W-1:0] load_link        [TILE_COUNT+1];
  logic              reset_link       [TILE_COUNT+1];
  logic              scan_en_link     [TILE_COUNT+1];
  logic [SCAN_CHAINS-1:0] scan_link        [TILE_COUNT+1];
  logic [SCAN_CHAINS-1:0] scan_return_link [TILE_COUNT+1];
  logic              turn_valid;
  logic [HIT_W-2:0]  turn_fields;
  logic              loop_valid;
  logic [HIT_W-2:0]  loop_fields;
  logic              unused;

  // A running hit must meet its ray again one pass later.
  if (tiu_pkg::LOOP_CYCLES != tiu_pkg::PASS_SLOTS) begin : g_loop_check
    $error("running-hit loop of %0d cycles does not match the %0d-slot pass",
           tiu_pkg::LOOP_CYCLES, tiu_pkg::PASS_SLOTS);
  end

  // resets and registers
  core_reset u_core_reset (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .core_reset (core_reset)
  );

  csr u_csr (
    .core_clk        (core_clk),
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (cfg_rst_n),
    .core_reset      (core_reset),
    .csr_awvalid     (csr_awvalid),
    .csr_awready     (csr_awready),
    .csr_awaddr      (csr_awaddr),
    .csr_wvalid      (csr_wvalid),
    .csr_wready      (csr_wready),
    .csr_wdata       (csr_wdata),
    .csr_bvalid      (csr_bvalid),
    .csr_bready      (csr_bready),
    .csr_bresp       (csr_bresp),
    .csr_arvalid     (csr_arvalid),
    .csr_arready     (csr_arready),
    .csr_araddr      (csr_araddr),
    .csr_rvalid      (csr_rvalid),
    .csr_rready      (csr_rready),
    .csr_rdata       (csr_rdata),
    .csr_rresp       (csr_rresp),
    .enable          (enable),
    .record_accepted (record_accepted),
    .ray_accepted    (ray_accepted),
    .hit_sent        (hit_sent),
    .hit_stalled     (hit_stalled),
    .malformed_event (malformed_event),
    .overflow_event  (overflow_event),
    .busy            (record_open || (|record_ready) || (|cluster_ready) || (|slot_busy) || hit_holding),
    .banks_full      (&record_ready),
    .slots_full      (&slot_busy)
  );

  // a record is open from its first beat to its last
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      record_open <= 1'b0;
    end else if (fill_valid && fill_ready) begin
      record_open <= !fill_last;
    end
  end

  // record fill and decode
  record_fill u_record_fill (
    .core_clk           (core_clk),
    .reset              (core_reset),
    .enable             (enable),
    .fill_valid         (fill_valid),
    .fill_ready         (fill_ready),
    .fill_last          (fill_last),
    .fill_data          (fill_data),
    .bank_write_enable  (bank_write_enable),
    .bank_write_address (bank_write_address),
    .bank_write_data    (bank_write_data),
    .record_ready       (record_ready),
    .record_words_0     (record_words_0),
    .record_words_1     (record_words_1),
    .record_overflow    (record_overflow),
    .bank_release       (bank_release),
    .record_accepted    (record_accepted),
    .overflow_event     (overflow_event)
  );

  vertex_decoder u_vertex_decoder (
    .core_clk             (core_clk),
    .reset                (core_reset),
    .record_ready         (record_ready),
    .record_words_0       (record_words_0),
    .record_words_1       (record_words_1),
    .record_overflow      (record_overflow),
    .bank_release         (bank_release),
    .bank_read_enable     (bank_read_enable),
    .bank_read_address    (bank_read_address),
    .bank_read_data_0     (bank_read_data_0),
    .bank_read_data_1     (bank_read_data_1),
    .vertex_write_enable  (vertex_write_enable),
    .vertex_write_address (vertex_write_address),
    .vertex_write_data    (vertex_write_data),
    .vertex_write_mask    (vertex_write_mask),
    .high_vertices_0      (high_vertices_0),
    .high_vertices_1      (high_vertices_1),
    .cluster_ready        (cluster_ready),
    .cluster_codes_0      (cluster_codes_0),
    .cluster_codes_1      (cluster_codes_1),
    .cluster_malformed    (cluster_malformed),
    .cluster_release      (cluster_release),
    .malformed_event      (malformed_event)
  );

  // record bank ports, the decoder before the fill
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_enable[b] = bank_read_enable[b] || bank_write_enable[b];
      bank_write[b] = !bank_read_enable[b];
      bank_address[b] = bank_read_enable[b] ? bank_read_address : bank_write_address;
    end
  end

  sram_sp_256x128 u_record_bank0_lo (
    .clk        (core_clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (bank_write_data[127:0]),
    .read_data  (bank_read_data_0[127:0])
  );

  sram_sp_256x128 u_record_bank0_hi (
    .clk        (core_clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (bank_write_data[255:128]),
    .read_data  (bank_read_data_0[255:128])
  );

  sram_sp_256x128 u_record_bank1_lo (
    .clk        (core_clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (bank_write_data[127:0]),
    .read_data  (bank_read_data_1[127:0])
  );

  sram_sp_256x128 u_record_bank1_hi (
    .clk        (core_clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (bank_write_data[255:128]),
    .read_data  (bank_read_data_1[255:128])
  );

  // vertex buffers
  sram_1r1w_64x64 u_vertex_buf0 (
    .clk           (core_clk),
    .read_enable   (vertex_read_enable[0]),
    .read_address  (vertex_read_address),
    .read_data     (vertex_read_data_0),
    .write_enable  (vertex_write_enable[0]),
    .write_address (vertex_write_address),
    .write_data    (vertex_write_data),
    .write_mask    (vertex_write_mask)
  );

  sram_1r1w_64x64 u_vertex_buf1 (
    .clk           (core_clk),
    .read_enable   (vertex_read_enable[1]),
    .read_address  (vertex_read_address),
    .read_data     (vertex_read_data_1),
    .write_enable  (vertex_write_enable[1]),
    .write_address (vertex_write_address),
    .write_data    (vertex_write_data),
    .write_mask    (vertex_write_mask)
  );

  strip_builder u_strip_builder (
    .core_clk            (core_clk),
    .reset               (core_reset),
    .cluster_ready       (cluster_ready),
    .cluster_codes_0     (cluster_codes_0),
    .cluster_codes_1     (cluster_codes_1),
    .cluster_malformed   (cluster_malformed),
    .cluster_release     (cluster_release),
    .vertex_read_enable  (vertex_read_enable),
    .vertex_read_address (vertex_read_address),
    .vertex_read_data_0  (vertex_read_data_0),
    .vertex_read_data_1  (vertex_read_data_1),
    .high_vertices_0     (high_vertices_0),
    .high_vertices_1     (high_vertices_1),
    .batch_close         (batch_close),
    .batch_group_last    (batch_group_last),
    .pass_issued         (pass_issued),
    .load_closed         (load_closed),
    .segment_ready       (segment_ready),
    .segment_last        (segment_last),
    .segment_take        (segment_take),
    .lead_load           (lead_load),
    .lead_p              (lead_p),
    .lead_q              (lead_q),
    .load_word           (load_word)
  );

  // rays
  ray_buffer u_ray_buffer (
    .core_clk          (core_clk),
    .reset             (core_reset),
    .enable            (enable),
    .ray_valid         (ray_valid),
    .ray_ready         (ray_ready),
    .ray_last          (ray_last),
    .ray_data          (ray_data),
    .ray_write_enable  (ray_write_enable),
    .ray_write_address (ray_write_address),
    .ray_write_data    (ray_write_data),
    .tag_write_data    (tag_write_data),
    .final_issue       (final_issued),
    .batch_close       (batch_close),
    .batch_count_0     (batch_count_0),
    .batch_count_1     (batch_count_1),
    .batch_group_last  (batch_group_last),
    .slot_busy         (slot_busy),
    .slot_free         (slot_free),
    .ray_accepted      (ray_accepted)
  );

  sram_1r1w_64x64 u_ray_sram0 (
    .clk           (core_clk),
    .read_enable   (ray_read_enable),
    .read_address  (ray_read_address),
    .read_data     (ray_read_word[63:0]),
    .write_enable  (ray_write_enable),
    .write_address (ray_write_address),
    .write_data    (ray_write_data[63:0]),
    .write_mask    ({64{1'b1}})
  );

  sram_1r1w_64x64 u_ray_sram1 (
    .clk           (core_clk),
    .read_enable   (ray_read_enable),
    .read_address  (ray_read_address),
    .read_data     (ray_read_word[127:64]),
    .write_enable  (ray_write_enable),
    .write_address (ray_write_address),
    .write_data    ({12'd0, ray_write_data[115:64]}),
    .write_mask    ({64{1'b1}})
  );

  pass_sequencer u_pass_sequencer (
    .core_clk         (core_clk),
    .reset            (core_reset),
    .batch_close      (batch_close),
    .batch_count_0    (batch_count_0),
    .batch_count_1    (batch_count_1),
    .segment_ready    (segment_ready),
    .segment_last     (segment_last),
    .segment_take     (segment_take),
    .load_closed      (load_closed),
    .ray_read_enable  (ray_read_enable),
    .ray_read_address (ray_read_address),
    .ray_read_data    (ray_read_word[115:0]),
    .issue_ray        (issue_ray),
    .pass_issued      (pass_issued),
    .final_issued     (final_issued)
  );

  strip_head u_strip_head (
    .core_clk   (core_clk),
    .reset      (core_reset),
    .ray_in     (issue_ray),
    .lead_load  (lead_load),
    .lead_p     (lead_p),
    .lead_q     (lead_q),
    .vertex_out (vertex_link[0]),
    .edge_out   (edge_link[0])
  );

  // hits
  hit_collector u_hit_collector (
    .core_clk          (core_clk),
    .reset             (core_reset),
    .return_in         (hit_link[0]),
    .hit_write_enable  (hit_write_enable),
    .hit_write_address (hit_write_address),
    .hit_write_data    (hit_write_data),
    .batch_close       (batch_close),
    .batch_count_0     (batch_count_0),
    .batch_count_1     (batch_count_1),
    .slot_free         (slot_free),
    .hit_read_enable   (hit_read_enable),
    .hit_read_address  (hit_read_address),
    .hit_read_data     (hit_read_word[47:0]),
    .hit_valid         (hit_valid),
    .hit_ready         (hit_ready),
    .hit_data          (hit_data),
    .hit_sent          (hit_sent),
    .hit_stalled       (hit_stalled),
    .holding           (hit_holding)
  );

  // The final hit owns the hit memory write port. The ray buffer drops ray_ready a cycle ahead,
  // so a tag write never meets a final hit.
  always_comb begin
    hit_memory_write = hit_write_enable || ray_write_enable;
    if (hit_write_enable) begin
      hit_memory_address = hit_write_address;
      hit_memory_data = {36'd0, hit_write_data};
      hit_memory_mask = {36'd0, 28'hFFF_FFFF};
    end else begin
      hit_memory_address = ray_write_address;
      hit_memory_data = {16'd0, tag_write_data, 28'd0};
      hit_memory_mask = {16'd0, 20'hF_FFFF, 28'd0};
    end
  end

  sram_1r1w_64x64 u_hit_sram (
    .clk           (core_clk),
    .read_enable   (hit_read_enable),
    .read_address  (hit_read_address),
    .read_data     (hit_read_word),
    .write_enable  (hit_memory_write),
    .write_address (hit_memory_address),
    .write_data    (hit_memory_data),
    .write_mask    (hit_memory_mask)
  );

  // out-edge registers towards tile 0
  always_ff @(posedge core_clk) begin
    ray_link[0] <= issue_ray;
    load_link[0] <= load_word;
    reset_link[0] <= core_reset;
  end

  // West U-turn, two registers from tile 0's hit return back into its running-hit input
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      turn_valid <= 1'b0;
      loop_valid <= 1'b0;
    end else begin
      turn_valid <= return_link[0][HIT_W-1];
      loop_valid <= turn_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    turn_fields <= return_link[0][HIT_W-2:0];
    loop_fields <= turn_fields;
  end

  assign hit_link[0] = {loop_valid, loop_fields};

  // East U-turn, a wire in the east strip
  assign return_link[TILE_COUNT] = hit_link[TILE_COUNT];
  assign scan_return_link[TILE_COUNT] = scan_link[TILE_COUNT];

  // The flow stitches the scan chains, chain 8 being the cfg_clk chain.
  assign scan_link[0] = scan_in[SCAN_CHAINS-1:0];
  assign scan_en_link[0] = scan_en;
  assign scan_out = {1'b0, scan_return_link[0]};

  // inputs and memory bits without a use
  assign unused = ^{csr_awprot, csr_wstrb, csr_arprot, scan_in[SCAN_CHAINS], ray_read_word[127:116],
                    hit_read_word[63:48]};

  // tile row
  for (genvar k = 0; k < TILE_COUNT; k++) begin : g_tile
    tiu_tile u_tile (
      .core_clk        (core_clk),
      .reset_in        (reset_link[k]),
      .reset_out       (reset_link[k+1]),
      .scan_en_in      (scan_en_link[k]),
      .scan_en_out     (scan_en_link[k+1]),
      .scan_in         (scan_link[k]),
      .scan_out        (scan_link[k+1]),
      .scan_return_in  (scan_return_link[k+1]),
      .scan_return_out (scan_return_link[k]),
      .ray_in          (ray_link[k]),
      .ray_out         (ray_link[k+1]),
      .hit_in          (hit_link[k]),
      .hit_out         (hit_link[k+1]),
      .return_in       (return_link[k+1]),
      .return_out      (return_link[k]),
      .vertex_in       (vertex_link[k]),
      .vertex_out      (vertex_link[k+1]),
      .edge_in         (edge_link[k]),
      .edge_out        (edge_link[k+1]),
      .load_in         (load_link[k]),
      .load_out        (load_link[k+1])
    );
  end

endmodule
