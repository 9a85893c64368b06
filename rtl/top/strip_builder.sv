// Strip walk of the current cluster into segments for the strip head and the tile row

module strip_builder (
  input  logic                       core_clk,
  input  logic                       reset,

  input  logic [1:0]                 cluster_ready,
  input  logic [7:0]                 cluster_codes_0,
  input  logic [7:0]                 cluster_codes_1,
  input  logic [1:0]                 cluster_malformed,
  output logic [1:0]                 cluster_release,

  output logic [1:0]                 vertex_read_enable,
  output logic [5:0]                 vertex_read_address,
  input  logic [63:0]                vertex_read_data_0,
  input  logic [63:0]                vertex_read_data_1,
  input  logic [71:0]                high_vertices_0,
  input  logic [71:0]                high_vertices_1,

  input  logic [1:0]                 batch_close,
  input  logic [1:0]                 batch_group_last,

  input  logic                       pass_issued,
  input  logic                       load_closed,
  output logic                       segment_ready,
  output logic                       segment_last,
  input  logic                       segment_take,

  output logic                       lead_load,
  output logic [35:0]                lead_p,
  output logic [35:0]                lead_q,
  output logic [tiu_pkg::LOAD_W-1:0] load_word
);

  // The walk reads the topology codes in order, looks up the vertices they name with one vertex
  // buffer read per cycle, and collects the next segment of up to TILE_COUNT triangles in a
  // buffer. A triangle is written once the next code is known, since that code decides its
  // shared-edge select and whether the segment is the last. The buffer leaves on the load chain in
  // a burst of TILE_COUNT words after the pass before it has reached the issue register.
  localparam int TILE_COUNT = tiu_pkg::TILE_COUNT;
  localparam int HOP_W = tiu_pkg::HOP_W;
  localparam int FILL_W = tiu_pkg::FILL_W;

  typedef enum logic [1:0] {
    WALK_WAIT,
    WALK_RUN,
    WALK_END
  } walk_state_t;

  typedef enum logic [2:0] {
    ACTION_NONE,
    ACTION_WORD,
    ACTION_START_A,
    ACTION_START_C,
    ACTION_TRIANGLE,
    ACTION_END
  } action_t;

  walk_state_t walk_state;
  logic        walk_slot;
  logic        walk_buffer;
  logic [1:0]  closed_pending;
  logic        walk_restart;
  logic        halted;

  // code fetch
  logic [7:0]  cursor;
  logic [6:0]  triangle_count;
  logic [6:0]  fetch_word;
  logic [27:0] word0;
  logic [27:0] word1;
  logic        word0_valid;
  logic        word1_valid;
  logic        start_phase;
  logic [FILL_W-1:0] segment_count;
  logic        strip_break;

  logic [7:0]  codes;
  logic        malformed;
  logic [63:0] read_data;
  logic [71:0] high_vertices;
  logic [35:0] vertex_data;
  logic        read_high;
  logic        read_high_index;
  logic [13:0] head;
  logic [6:0]  head_a;
  logic [6:0]  head_c;
  logic [6:0]  read_index;
  logic        head_triangle;
  logic        next_triangle;
  logic        next_known;
  logic        next_end;
  logic [6:0]  words_total;
  logic        active;
  logic        do_end;
  logic        do_fetch;
  logic        do_skip;
  logic        do_head;
  logic        consume;
  logic        new_segment;
  logic        push;
  logic        pop;

  // stage 2
  action_t     action;
  logic        action_fan;
  logic [6:0]  action_index;
  logic        action_new_segment;
  logic        pend_valid;
  logic [35:0] pend_p;
  logic [35:0] pend_q;
  logic [35:0] pend_r;
  logic [6:0]  pend_index;
  logic [35:0] start_a;
  logic [35:0] start_c;
  logic        fresh;
  logic        write;
  logic        write_sel;
  logic        complete;
  logic [35:0] triangle_p;
  logic [35:0] triangle_q;

  // segment buffer
  logic [35:0] entry_vertex   [TILE_COUNT];
  logic [6:0]  entry_triangle [TILE_COUNT];
  logic        entry_sel      [TILE_COUNT];
  logic [FILL_W-1:0] filled;
  logic [35:0] buffer_p;
  logic [35:0] buffer_q;
  logic        buffer_full;
  logic        buffer_last;
  logic        window_open;
  logic        bursting;
  logic [HOP_W-1:0] burst_hop;
  logic        burst_start;
  logic        burst_end;

  tiu_pkg::load_bundle_t load;

  assign read_data = walk_buffer ? vertex_read_data_1 : vertex_read_data_0;
  assign high_vertices = walk_buffer ? high_vertices_1 : high_vertices_0;
  assign vertex_data = !read_high ? read_data[35:0] : read_high_index ? high_vertices[71:36] : high_vertices[35:0];

  // cluster size, taken when the walk starts
  always_ff @(posedge core_clk) begin
    if (walk_state == WALK_WAIT) begin
      codes <= walk_buffer ? cluster_codes_1 : cluster_codes_0;
      malformed <= walk_buffer ? cluster_malformed[1] : cluster_malformed[0];
      words_total <= walk_buffer ? 7'((9'(cluster_codes_1) + 9'd1) >> 1) : 7'((9'(cluster_codes_0) + 9'd1) >> 1);
    end
  end

  // code at the cursor and the one after it
  assign head = cursor[0] ? word0[27:14] : word0[13:0];
  assign head_triangle = head[13];
  assign next_triangle = cursor[0] ? word1[13] : word0[27];
  assign next_known = !cursor[0] || word1_valid;
  assign next_end = cursor + 8'd1 == codes;

  // vertex indices of the buffer code
  always_comb begin
    if (!head[12]) begin
      head_a = {1'b0, head[11:6]};
    end else if (head[11]) begin
      head_a = head[6:0];
    end else begin
      head_a = {6'b100000, head[7]};
    end
  end

  always_comb begin
    if (head[13] || (head[12] && !head[11])) begin
      head_c = head[6:0];
    end else if (head[12]) begin
      head_c = {6'b100000, head[7]};
    end else begin
      head_c = {1'b0, head[5:0]};
    end
  end

  // issue decision, with an empty strip skipped without reads
  assign active = walk_state == WALK_RUN && !halted;
  assign do_end = active && (malformed || cursor == codes);
  assign do_fetch = active && !do_end && fetch_word < words_total
                    && (2'(word0_valid) + 2'(word1_valid) + 2'(action == ACTION_WORD)) < 2'd2;
  assign do_skip = active && !do_end && word0_valid && !head_triangle && !start_phase
                   && (next_end || (next_known && !next_triangle));
  assign do_head = active && !do_end && !do_fetch && !do_skip && word0_valid;
  assign consume = do_skip || (do_head && (head_triangle || start_phase));
  assign new_segment = segment_count == FILL_W'(TILE_COUNT) || strip_break;

  always_comb begin
    vertex_read_enable = 2'b00;
    vertex_read_enable[walk_buffer] = do_fetch || do_head;
  end

  // Vertices 64 and 65 come from the registers beside the buffer, one cycle
  // after the read like the buffer's data.
  assign read_index = (!head_triangle && !start_phase) ? head_a : head_c;
  assign vertex_read_address = do_fetch ? fetch_word[5:0] : read_index[5:0];

  always_ff @(posedge core_clk) begin
    read_high <= !do_fetch && read_index[6];
    read_high_index <= read_index[0];
  end

  // code words, two codes each, in a two-entry queue
  assign push = action == ACTION_WORD;
  assign pop = consume && cursor[0];

  always_ff @(posedge core_clk) begin
    if (reset || walk_restart) begin
      word0_valid <= 1'b0;
      word1_valid <= 1'b0;
    end else if (pop) begin
      word0_valid <= word1_valid || push;
      word1_valid <= word1_valid && push;
    end else if (push) begin
      word0_valid <= 1'b1;
      word1_valid <= word0_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (pop) begin
      word0 <= word1_valid ? word1 : read_data[63:36];
      word1 <= read_data[63:36];
    end else if (push) begin
      if (word0_valid) begin
        word1 <= read_data[63:36];
      end else begin
        word0 <= read_data[63:36];
      end
    end
  end

  // walk position
  always_ff @(posedge core_clk) begin
    if (reset || walk_restart) begin
      cursor <= 8'd0;
      triangle_count <= 7'd0;
      fetch_word <= 7'd0;
      start_phase <= 1'b0;
      segment_count <= '0;
      strip_break <= 1'b0;
      halted <= 1'b0;
    end else begin
      if (do_fetch) begin
        fetch_word <= fetch_word + 7'd1;
      end
      if (consume) begin
        cursor <= cursor + 8'd1;
      end
      if (do_head && !head_triangle) begin
        start_phase <= !start_phase;
      end
      if ((do_skip || (do_head && !head_triangle && !start_phase)) && segment_count != '0) begin
        strip_break <= 1'b1;
      end
      if (do_head && head_triangle) begin
        triangle_count <= triangle_count + 7'd1;
        segment_count <= new_segment ? FILL_W'(1) : segment_count + 1'b1;
        if (new_segment) begin
          strip_break <= 1'b0;
        end
      end
      if (burst_end) begin
        halted <= 1'b0;
      end else if (do_end || (do_head && head_triangle && new_segment)) begin
        halted <= 1'b1;
      end
    end
  end

  // stage 2 action, one cycle behind its read
  always_ff @(posedge core_clk) begin
    if (reset) begin
      action <= ACTION_NONE;
    end else if (do_end) begin
      action <= ACTION_END;
    end else if (do_fetch) begin
      action <= ACTION_WORD;
    end else if (do_head && head_triangle) begin
      action <= ACTION_TRIANGLE;
    end else if (do_head && start_phase) begin
      action <= ACTION_START_C;
    end else if (do_head) begin
      action <= ACTION_START_A;
    end else begin
      action <= ACTION_NONE;
    end
  end

  always_ff @(posedge core_clk) begin
    action_fan <= head[12];
    action_index <= triangle_count;
    action_new_segment <= new_segment;
  end

  // triangle lead vertices
  always_comb begin
    if (fresh) begin
      triangle_p = start_a;
      triangle_q = start_c;
    end else if (action_fan) begin
      triangle_p = pend_r;
      triangle_q = pend_p;
    end else begin
      triangle_p = pend_q;
      triangle_q = pend_r;
    end
  end

  // The pending triangle is written when the next code arrives.
  assign write = pend_valid && (action == ACTION_START_A || action == ACTION_END || action == ACTION_TRIANGLE);
  assign write_sel = action == ACTION_TRIANGLE && action_fan;
  assign complete = action == ACTION_END || (action == ACTION_TRIANGLE && action_new_segment);

  always_ff @(posedge core_clk) begin
    if (reset || walk_restart) begin
      pend_valid <= 1'b0;
      fresh <= 1'b0;
    end else begin
      case (action)
        ACTION_START_A,
        ACTION_END: begin
          pend_valid <= 1'b0;
        end
        ACTION_START_C: begin
          fresh <= 1'b1;
        end
        ACTION_TRIANGLE: begin
          pend_valid <= 1'b1;
          fresh <= 1'b0;
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (action == ACTION_START_A) begin
      start_a <= vertex_data;
    end
    if (action == ACTION_START_C) begin
      start_c <= vertex_data;
    end
    if (action == ACTION_TRIANGLE) begin
      pend_p <= triangle_p;
      pend_q <= triangle_q;
      pend_r <= vertex_data;
      pend_index <= action_index;
    end
  end

  // segment buffer
  always_ff @(posedge core_clk) begin
    if (reset || walk_restart || burst_end) begin
      filled <= '0;
    end else if (write) begin
      filled <= filled + 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int e = 0; e < TILE_COUNT; e++) begin
      if (write && filled == FILL_W'(e)) begin
        entry_vertex[e] <= pend_r;
        entry_triangle[e] <= pend_index;
        entry_sel[e] <= write_sel;
      end
    end
    if (write && filled == '0) begin
      buffer_p <= pend_p;
      buffer_q <= pend_q;
    end
    if (complete) begin
      buffer_last <= action == ACTION_END;
    end
  end

  // A burst starts only after the previous pass has reached the issue register, and never so late
  // that a repeated pass could start before the burst ends.
  assign burst_start = buffer_full && window_open && !load_closed && !bursting;
  assign burst_end = bursting && burst_hop == HOP_W'(TILE_COUNT - 1);

  always_ff @(posedge core_clk) begin
    if (reset) begin
      buffer_full <= 1'b0;
      bursting <= 1'b0;
      burst_hop <= '0;
      window_open <= 1'b1;
      segment_ready <= 1'b0;
    end else begin
      if (complete) begin
        buffer_full <= 1'b1;
      end else if (burst_end) begin
        buffer_full <= 1'b0;
      end
      if (burst_start) begin
        bursting <= 1'b1;
      end else if (burst_end) begin
        bursting <= 1'b0;
      end
      if (burst_end) begin
        burst_hop <= '0;
      end else if (bursting) begin
        burst_hop <= burst_hop + 1'b1;
      end
      if (pass_issued) begin
        window_open <= 1'b1;
      end else if (burst_end) begin
        window_open <= 1'b0;
      end
      if (burst_end) begin
        segment_ready <= 1'b1;
      end else if (segment_take) begin
        segment_ready <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (burst_end) begin
      segment_last <= buffer_last;
    end
  end

  // load chain and strip head
  always_ff @(posedge core_clk) begin
    if (reset) begin
      load.valid <= 1'b0;
      lead_load <= 1'b0;
    end else begin
      load.valid <= bursting;
      lead_load <= bursting && burst_hop == '0 && filled != '0;
    end
  end

  always_ff @(posedge core_clk) begin
    load.hop <= burst_hop;
    load.vertex <= entry_vertex[burst_hop];
    load.triangle <= entry_triangle[burst_hop];
    load.tri_valid <= FILL_W'(burst_hop) < filled;
    load.sel <= entry_sel[burst_hop];
    lead_p <= buffer_p;
    lead_q <= buffer_q;
  end

  assign load_word = load;

  // batch and cluster order
  assign walk_restart = walk_state == WALK_END && closed_pending[walk_slot];

  always_ff @(posedge core_clk) begin
    if (reset) begin
      walk_state <= WALK_WAIT;
      walk_slot <= 1'b0;
      walk_buffer <= 1'b0;
      closed_pending <= 2'b00;
      cluster_release <= 2'b00;
    end else begin
      cluster_release <= 2'b00;
      case (walk_state)
        WALK_WAIT: begin
          if (cluster_ready[walk_buffer]) begin
            walk_state <= WALK_RUN;
          end
        end
        WALK_RUN: begin
          if (burst_end && buffer_last) begin
            walk_state <= WALK_END;
          end
        end
        default: begin
          if (walk_restart) begin
            walk_state <= WALK_WAIT;
            walk_slot <= !walk_slot;
            if (batch_group_last[walk_slot]) begin
              cluster_release[walk_buffer] <= 1'b1;
              walk_buffer <= !walk_buffer;
            end
          end
        end
      endcase
      for (int s = 0; s < 2; s++) begin
        if (batch_close[s]) begin
          closed_pending[s] <= 1'b1;
        end else if (walk_restart && walk_slot == 1'(s)) begin
          closed_pending[s] <= 1'b0;
        end
      end
    end
  end

endmodule
