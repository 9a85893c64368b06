// Record bank to vertex buffer decoder
//
// We take the record banks in turn and decode each record into the next vertex
// buffer, one vertex or one pair of topology codes per cycle. The header is read
// first, then every vertex block is loaded into a two-word block register and its
// vertices are cut out in three stages (32-bit window, fine shift and mask, base
// add). Vertices 64 and 65 go to two registers beside the buffer. The topology
// words follow, two codes per buffer word, recoded from 16 to 14 bits, and every
// code is checked as it goes by, so the cluster is handed over with its malformed
// flag and the bank is released in the same cycle.

module vertex_decoder (
  input  logic         core_clk,
  input  logic         reset,
  input  logic [1:0]   record_ready,
  input  logic [8:0]   record_words_0,
  input  logic [8:0]   record_words_1,
  input  logic [1:0]   record_overflow,
  output logic [1:0]   bank_release,
  output logic [1:0]   bank_read_enable,
  output logic [7:0]   bank_read_address,
  input  logic [255:0] bank_read_data_0,
  input  logic [255:0] bank_read_data_1,
  output logic [1:0]   vertex_write_enable,
  output logic [5:0]   vertex_write_address,
  output logic [63:0]  vertex_write_data,
  output logic [63:0]  vertex_write_mask,
  output logic [71:0]  high_vertices_0,
  output logic [71:0]  high_vertices_1,
  output logic [1:0]   cluster_ready,
  output logic [7:0]   cluster_codes_0,
  output logic [7:0]   cluster_codes_1,
  output logic [1:0]   cluster_malformed,
  input  logic [1:0]   cluster_release,
  output logic         malformed_event
);

  typedef enum logic [2:0] {
    IDLE,
    HEADER,
    VERTICES,
    GAP,
    TOPOLOGY,
    DRAIN,
    FINISH
  } state_t;

  state_t     state;
  logic [1:0] step;
  logic       bank;
  logic       buffer;
  logic       start;

  // Record under decode
  logic [8:0] record_words;
  logic       overflow;
  logic [6:0] vertex_count;
  logic [7:0] code_count;
  logic [7:0] topology_word;
  logic       header_error;
  logic       width_error;
  logic       topology_error;

  // Bank reads
  logic         read_enable;
  logic [7:0]   read_address;
  logic         read_high;
  logic         load_valid;
  logic         load_high;
  logic [255:0] read_data;
  logic [255:0] record_low;
  logic [79:0]  record_high;

  // Header fields from the low word
  logic [6:0] header_vertices;
  logic [7:0] header_codes;
  logic [7:0] header_topology;
  logic [8:0] header_code_words;
  logic       header_bad;

  // Vertex walk
  logic [6:0] vertex;
  logic [2:0] slot;
  logic [7:0] bit_offset;
  logic [7:0] next_bit_offset;
  logic [7:0] window_word;
  logic [7:0] block_start;
  logic [7:0] next_block_start;
  logic [4:0] block_words_total;
  logic       last_vertex;
  logic       next_block;
  logic [3:0] width_field_x;
  logic [3:0] width_field_y;
  logic [3:0] width_field_z;
  logic [4:0] width_x;
  logic [4:0] width_y;
  logic [4:0] width_z;
  logic [5:0] vertex_width;
  logic [1:0] block_words;
  logic [319:0] block_bits;

  // Topology walk
  logic [5:0] pair;
  logic [7:0] topology_address;
  logic       last_pair;
  logic       next_topology_word;
  logic       start_seen;

  // Window stage
  logic        window_valid;
  logic [6:0]  window_address;
  logic [67:0] window;
  logic [67:0] window_select;
  logic [5:0]  window_shift_x;
  logic [5:0]  window_shift_y;
  logic [5:0]  window_shift_z;
  logic [3:0]  window_width_x;
  logic [3:0]  window_width_y;
  logic [3:0]  window_width_z;
  logic [35:0] window_base;

  // Offset stage
  logic        offset_valid;
  logic [6:0]  offset_address;
  logic [35:0] offset;
  logic [35:0] offset_base;
  logic [11:0] shifted_x;
  logic [11:0] shifted_y;
  logic [11:0] shifted_z;

  // Code stage
  logic        code_valid;
  logic [5:0]  code_address;
  logic [31:0] code_pair;
  logic        code_second;
  logic [15:0] first_code;
  logic [15:0] second_code;
  logic        first_error;
  logic        second_error;
  logic        first_started;

  // Buffer write register
  logic        write_valid;
  logic [6:0]  write_address;
  logic        write_high;
  logic [35:0] write_vertex;
  logic [27:0] write_codes;
  logic        write_vertex_mask;
  logic        write_first_mask;
  logic        write_second_mask;

  logic content_error;
  logic malformed;

  function automatic logic [11:0] offset_mask(input logic [3:0] width_field);
    logic [11:0] mask;
    mask = 12'hFFF;
    if (width_field < 4'd11) begin
      mask = (12'd2 << width_field) - 12'd1;
    end
    return mask;
  endfunction

  function automatic logic code_error(input logic [15:0] code, input logic [6:0] vertices, input logic started);
    logic [1:0] kind;
    logic       bad;
    kind = code[15:14];
    bad = (kind == 2'b00) | (code[6:0] >= vertices);
    bad = bad | ((kind == 2'b01) & (code[13:7] >= vertices));
    bad = bad | (kind[1] & ~started);
    return bad;
  endfunction

  // Buffer code of 14 bits. A START with a of 64 or 65 keeps a as one bit and c
  // whole, and one with only c of 64 or 65 keeps c as one bit and a whole.
  function automatic logic [13:0] buffer_code(input logic [15:0] code);
    logic [6:0] a;
    logic [6:0] c;
    a = code[13:7];
    c = code[6:0];
    if (code[15]) begin
      return {1'b1, code[14], 5'd0, c};
    end else if (a[6]) begin
      return {3'b010, 3'd0, a[0], c};
    end else if (c[6]) begin
      return {3'b011, 3'd0, c[0], a};
    end else begin
      return {2'b00, a[5:0], c[5:0]};
    end
  endfunction

  assign start = (state == IDLE) & record_ready[bank] & ~cluster_ready[buffer];

  // Header checks
  assign header_vertices = record_low[6:0];
  assign header_codes = record_low[15:8];
  assign header_topology = record_low[23:16];
  assign header_code_words = {1'b0, header_topology} + {5'd0, header_codes[7:4]} + {8'd0, |header_codes[3:0]};
  assign header_bad = (header_vertices > 7'd66) | (header_codes > 8'd128) | (record_words < header_code_words);

  // Block fields
  assign width_field_x = record_low[39:36];
  assign width_field_y = record_low[43:40];
  assign width_field_z = record_low[47:44];
  assign width_x = {1'b0, width_field_x} + 5'd1;
  assign width_y = {1'b0, width_field_y} + 5'd1;
  assign width_z = {1'b0, width_field_z} + 5'd1;
  assign vertex_width = {1'b0, width_x} + {1'b0, width_y} + {1'b0, width_z};
  assign block_words = (vertex_width > 6'd26) ? 2'd2 : 2'd1;
  assign block_bits = {32'd0, record_high, record_low[255:48]};

  // Walk positions
  assign slot = vertex[2:0];
  assign last_vertex = (vertex + 7'd1 == vertex_count);
  assign next_block = ({1'b0, vertex[6:3], 3'b000} + 8'd8 < {1'b0, vertex_count});
  assign last_pair = ({2'b00, pair, 1'b0} + 9'd2 >= {1'b0, code_count});
  assign next_topology_word = ({2'b00, pair[5:3], 4'b0000} + 9'd16 < {1'b0, code_count});

  // Sequence
  always_ff @(posedge core_clk) begin
    if (reset) begin
      state <= IDLE;
      step <= 2'd0;
      bank <= 1'b0;
      buffer <= 1'b0;
      read_enable <= 1'b0;
    end else begin
      read_enable <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            read_enable <= 1'b1;
            state <= HEADER;
            step <= 2'd0;
          end
        end

        HEADER: begin
          step <= step + 2'd1;
          if (step != 2'd2) begin
            read_enable <= 1'b1;
          end else if (overflow || header_bad) begin
            state <= DRAIN;
            step <= 2'd0;
          end else if (header_vertices != 7'd0) begin
            state <= VERTICES;
          end else if (header_codes != 8'd0) begin
            read_enable <= 1'b1;
            state <= GAP;
            step <= 2'd0;
          end else begin
            state <= DRAIN;
            step <= 2'd0;
          end
        end

        // The next block is read at slots 5 and 6, so its words land in the block
        // register as slot 7 leaves it. The second word is always read because the
        // block size is only known once the first word is in.
        VERTICES: begin
          if (last_vertex && code_count != 8'd0) begin
            read_enable <= 1'b1;
            state <= GAP;
            step <= 2'd0;
          end else if (last_vertex) begin
            state <= DRAIN;
            step <= 2'd0;
          end else if (next_block && (slot == 3'd5 || slot == 3'd6)) begin
            read_enable <= 1'b1;
          end
        end

        // Two cycles for the first topology word, which also keeps the code
        // writes behind the last vertex write
        GAP: begin
          step <= step + 2'd1;
          if (step == 2'd1) begin
            state <= TOPOLOGY;
          end
        end

        TOPOLOGY: begin
          if (last_pair) begin
            state <= DRAIN;
            step <= 2'd0;
          end else if (next_topology_word && pair[2:0] == 3'd5) begin
            read_enable <= 1'b1;
          end
        end

        DRAIN: begin
          step <= step + 2'd1;
          if (step == 2'd1) begin
            state <= FINISH;
          end
        end

        FINISH: begin
          state <= IDLE;
          bank <= ~bank;
          buffer <= ~buffer;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Read addresses
  always_ff @(posedge core_clk) begin
    case (state)
      IDLE: begin
        read_address <= 8'd0;
        read_high <= 1'b0;
      end
      HEADER: begin
        read_address <= (step == 2'd2) ? header_topology : {6'd0, step + 2'd1};
        read_high <= (step == 2'd1);
      end
      VERTICES: begin
        read_address <= last_vertex ? topology_word : next_block_start + {7'd0, ~slot[0]};
        read_high <= ~last_vertex & ~slot[0];
      end
      default: begin
        read_address <= topology_address + 8'd1;
        read_high <= 1'b0;
      end
    endcase
  end

  assign bank_read_enable[0] = read_enable & ~bank;
  assign bank_read_enable[1] = read_enable & bank;
  assign bank_read_address = read_address;

  // Read data into the block register
  assign read_data = bank ? bank_read_data_1 : bank_read_data_0;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= read_enable;
    end
  end

  always_ff @(posedge core_clk) begin
    load_high <= read_high;
    if (load_valid && !load_high) begin
      record_low <= read_data;
    end
    if (load_valid && load_high) begin
      record_high <= read_data[79:0];
    end
  end

  // Record length and header
  always_ff @(posedge core_clk) begin
    if (start) begin
      record_words <= bank ? record_words_1 : record_words_0;
      overflow <= record_overflow[bank];
    end
    if (state == HEADER && step == 2'd2) begin
      vertex_count <= header_vertices;
      code_count <= header_codes;
      topology_word <= header_topology;
      header_error <= header_bad;
    end
  end

  // Vertex walk, one vertex per cycle
  // window_word is bit_offset[7:5] in one-hot form, so the 68-bit window select
  // needs no decode behind a register with a fanout of several hundred.
  assign next_bit_offset = (slot == 3'd7) ? 8'd0 : bit_offset + {2'd0, vertex_width};

  always_ff @(posedge core_clk) begin
    if (state == HEADER) begin
      vertex <= 7'd0;
      bit_offset <= 8'd0;
      window_word <= 8'd1;
      block_start <= 8'd1;
      block_words_total <= 5'd0;
      width_error <= 1'b0;
    end else if (state == VERTICES) begin
      vertex <= vertex + 7'd1;
      bit_offset <= next_bit_offset;
      window_word <= 8'd1 << next_bit_offset[7:5];
      if (slot == 3'd0) begin
        next_block_start <= block_start + {6'd0, block_words};
        block_words_total <= block_words_total + {3'd0, block_words};
        width_error <= width_error | (&width_field_x[3:2]) | (&width_field_y[3:2]) | (&width_field_z[3:2]);
      end
      if (slot == 3'd7) begin
        block_start <= next_block_start;
      end
    end
  end

  // Topology walk, two codes per cycle
  always_ff @(posedge core_clk) begin
    if (state == HEADER || state == VERTICES) begin
      pair <= 6'd0;
      topology_address <= (state == HEADER) ? header_topology : topology_word;
    end else if (state == TOPOLOGY) begin
      pair <= pair + 6'd1;
      if (pair[2:0] == 3'd7) begin
        topology_address <= topology_address + 8'd1;
      end
    end
  end

  // Coarse window at the vertex's 32-bit word
  always_ff @(posedge core_clk) begin
    if (reset) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= (state == VERTICES);
    end
  end

  always_comb begin
    window_select = '0;
    for (int word = 0; word < 8; word++) begin
      if (window_word[word]) begin
        window_select = window_select | block_bits[32 * word +: 68];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    window_address <= vertex;
    window <= window_select;
    window_shift_x <= {1'b0, bit_offset[4:0]};
    window_shift_y <= {1'b0, bit_offset[4:0]} + {1'b0, width_x};
    window_shift_z <= {1'b0, bit_offset[4:0]} + {1'b0, width_x} + {1'b0, width_y};
    window_width_x <= width_field_x;
    window_width_y <= width_field_y;
    window_width_z <= width_field_z;
    window_base <= record_low[35:0];
  end

  // Fine shift and mask per axis
  assign shifted_x = 12'(window >> window_shift_x);
  assign shifted_y = 12'(window >> window_shift_y);
  assign shifted_z = 12'(window >> window_shift_z);

  always_ff @(posedge core_clk) begin
    if (reset) begin
      offset_valid <= 1'b0;
    end else begin
      offset_valid <= window_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    offset_address <= window_address;
    offset[11:0] <= shifted_x & offset_mask(window_width_x);
    offset[23:12] <= shifted_y & offset_mask(window_width_y);
    offset[35:24] <= shifted_z & offset_mask(window_width_z);
    offset_base <= window_base;
  end

  // Code pair of one buffer word
  always_ff @(posedge core_clk) begin
    if (reset) begin
      code_valid <= 1'b0;
    end else begin
      code_valid <= (state == TOPOLOGY);
    end
  end

  always_ff @(posedge core_clk) begin
    code_address <= pair;
    code_pair <= {record_low[{pair[2:0], 5'd16} +: 16], record_low[{pair[2:0], 5'd0} +: 16]};
    code_second <= ({2'b00, pair, 1'b1} < {1'b0, code_count});
  end

  // Topology checks in code order
  assign first_code = code_pair[15:0];
  assign second_code = code_pair[31:16];
  assign first_error = code_error(first_code, vertex_count, start_seen);
  assign first_started = start_seen | (first_code[15:14] == 2'b01);
  assign second_error = code_second & code_error(second_code, vertex_count, first_started);

  always_ff @(posedge core_clk) begin
    if (state == HEADER) begin
      start_seen <= 1'b0;
      topology_error <= 1'b0;
    end else if (code_valid) begin
      start_seen <= first_started | (code_second & (second_code[15:14] == 2'b01));
      topology_error <= topology_error | first_error | second_error;
    end
  end

  // Buffer write register
  always_ff @(posedge core_clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= offset_valid | code_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (offset_valid) begin
      write_address <= offset_address;
      write_vertex[11:0] <= offset_base[11:0] + offset[11:0];
      write_vertex[23:12] <= offset_base[23:12] + offset[23:12];
      write_vertex[35:24] <= offset_base[35:24] + offset[35:24];
      write_vertex_mask <= 1'b1;
      write_first_mask <= 1'b0;
      write_second_mask <= 1'b0;
    end else if (code_valid) begin
      write_address <= {1'b0, code_address};
      write_codes <= {buffer_code(second_code), buffer_code(first_code)};
      write_vertex_mask <= 1'b0;
      write_first_mask <= 1'b1;
      write_second_mask <= code_second;
    end
  end

  assign write_high = write_address[6];
  assign vertex_write_enable[0] = write_valid & ~write_high & ~buffer;
  assign vertex_write_enable[1] = write_valid & ~write_high & buffer;
  assign vertex_write_address = write_address[5:0];
  assign vertex_write_data = {write_codes, write_vertex};
  assign vertex_write_mask = {{14{write_second_mask}}, {14{write_first_mask}}, {36{write_vertex_mask}}};

  // Vertices 64 and 65
  always_ff @(posedge core_clk) begin
    if (write_valid && write_high && !buffer && !write_address[0]) begin
      high_vertices_0[35:0] <= write_vertex;
    end
    if (write_valid && write_high && !buffer && write_address[0]) begin
      high_vertices_0[71:36] <= write_vertex;
    end
    if (write_valid && write_high && buffer && !write_address[0]) begin
      high_vertices_1[35:0] <= write_vertex;
    end
    if (write_valid && write_high && buffer && write_address[0]) begin
      high_vertices_1[71:36] <= write_vertex;
    end
  end

  // Hand-over
  assign content_error = header_error | width_error | topology_error | ({3'd0, block_words_total} >= topology_word);
  assign malformed = overflow | content_error;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      bank_release <= 2'b00;
      malformed_event <= 1'b0;
    end else begin
      bank_release[0] <= (state == FINISH) & ~bank;
      bank_release[1] <= (state == FINISH) & bank;
      malformed_event <= (state == FINISH) & content_error & ~overflow;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      cluster_ready <= 2'b00;
    end else begin
      cluster_ready <= cluster_ready & ~cluster_release;
      if (state == FINISH) begin
        cluster_ready[buffer] <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      cluster_malformed <= 2'b00;
      cluster_codes_0 <= 8'd0;
      cluster_codes_1 <= 8'd0;
    end else begin
      if (state == FINISH) begin
        cluster_malformed[buffer] <= malformed;
      end
      if (state == FINISH && !buffer) begin
        cluster_codes_0 <= malformed ? 8'd0 : code_count;
      end
      if (state == FINISH && buffer) begin
        cluster_codes_1 <= malformed ? 8'd0 : code_count;
      end
    end
  end

endmodule
