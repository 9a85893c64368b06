// Self-checking top-level testbench of the intersection unit
`timescale 1ns/1ps

module tiu_tb;
  import tiu_model_pkg::*;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_ERROR = 12'h00C;
  localparam logic [11:0] ADDRESS_CLUSTERS = 12'h010;
  localparam logic [11:0] ADDRESS_RAYS = 12'h014;
  localparam logic [11:0] ADDRESS_HITS = 12'h018;
  localparam logic [11:0] ADDRESS_STALLS = 12'h01C;
  localparam logic [11:0] ADDRESS_TILES = 12'h020;
  localparam logic [31:0] ID_VALUE = 32'h5449_5501;
  localparam int FIRST_EDGE_AFTER_RESET = RESET_STRETCH + 1;

  // Clocks
  realtime period_ns;
  logic core_clk;
  logic cfg_clk;

  initial begin
    period_ns = 0.833;
    if ($value$plusargs("period_ns=%f", period_ns))
      $display("core_clk period %0.3f ns", period_ns);
    core_clk = 1'b0;
    cfg_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(period_ns - period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  // Device under test
  logic core_rst_n;
  logic cfg_rst_n;
  logic ray_valid;
  logic ray_ready;
  logic ray_last;
  logic [135:0] ray_data;
  logic fill_valid;
  logic fill_ready;
  logic fill_last;
  logic [255:0] fill_data;
  logic hit_valid;
  logic hit_ready;
  logic [47:0] hit_data;
  logic csr_awvalid;
  logic csr_awready;
  logic [11:0] csr_awaddr;
  logic [2:0] csr_awprot;
  logic csr_wvalid;
  logic csr_wready;
  logic [31:0] csr_wdata;
  logic [3:0] csr_wstrb;
  logic csr_bvalid;
  logic csr_bready;
  logic [1:0] csr_bresp;
  logic csr_arvalid;
  logic csr_arready;
  logic [11:0] csr_araddr;
  logic [2:0] csr_arprot;
  logic csr_rvalid;
  logic csr_rready;
  logic [31:0] csr_rdata;
  logic [1:0] csr_rresp;
  logic scan_en;
  logic [8:0] scan_in;
  logic [8:0] scan_out;

  tiu dut (
    .core_clk(core_clk),
    .cfg_clk(cfg_clk),
    .core_rst_n(core_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .ray_valid(ray_valid),
    .ray_ready(ray_ready),
    .ray_last(ray_last),
    .ray_data(ray_data),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_last(fill_last),
    .fill_data(fill_data),
    .hit_valid(hit_valid),
    .hit_ready(hit_ready),
    .hit_data(hit_data),
    .csr_awvalid(csr_awvalid),
    .csr_awready(csr_awready),
    .csr_awaddr(csr_awaddr),
    .csr_awprot(csr_awprot),
    .csr_wvalid(csr_wvalid),
    .csr_wready(csr_wready),
    .csr_wdata(csr_wdata),
    .csr_wstrb(csr_wstrb),
    .csr_bvalid(csr_bvalid),
    .csr_bready(csr_bready),
    .csr_bresp(csr_bresp),
    .csr_arvalid(csr_arvalid),
    .csr_arready(csr_arready),
    .csr_araddr(csr_araddr),
    .csr_arprot(csr_arprot),
    .csr_rvalid(csr_rvalid),
    .csr_rready(csr_rready),
    .csr_rdata(csr_rdata),
    .csr_rresp(csr_rresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run state
  string test_name;
  int seed;
  random_source source;
  int errors;
  int mismatches;
  longint cycle;
  bit judging;

  // Stimulus and expected hits
  word_t fill_queue[$];
  bit fill_last_queue[$];
  logic [135:0] ray_queue[$];
  bit ray_last_queue[$];
  hit_t expected_queue[$];
  ray_t expected_ray_queue[$];
  bit expected_batch_end[$];
  cluster_model expected_cluster_queue[$];
  cluster_model reported_cluster;
  int reported_clusters;
  int next_tag;

  // Driver knobs
  int fill_gap_percent;
  int ray_gap_percent;
  int hit_ready_percent;
  int hit_ready_mode;
  int stall_length;
  bit fill_hold;
  bit ray_hold;
  bit fill_pending;
  bit ray_pending;

  // Record and group cuts at a core reset, as counts of accepted beats and rays, and the idle
  // gap check
  int fill_stop_at;
  int ray_stop_at;
  longint fill_accept_cycle;
  bit offer_at_reset;
  bit idle_ready_check;

  // Counts of the port traffic, as the registers should see them
  int accepted_clusters;
  int accepted_beats;
  int accepted_rays;
  int sent_hits;
  int stall_cycles;
  int received_hits;
  int received_hit_flags;
  logic [1:0] expected_error;

  // Reset control
  bit core_reset_request;
  int core_reset_cycles;
  int core_release_edge;
  bit in_reset;
  bit check_first_access;
  bit ports_blocked;
  longint batch_end_cycles[$];
  int seen_late_tiles[TILE_COUNT];
  bit reset_history[64];

  // Counter values after each cycle's transfers, for reads that meet a change
  int clusters_history[64];
  int rays_history[64];
  int hits_history[64];
  int stalls_history[64];

  // Hit port hold check, ray stalls that end in an acceptance, and the ray count and group of
  // every closed batch
  bit hit_waiting;
  logic [47:0] hit_waiting_data;
  int ray_stall_length;
  int resumed_accepts;
  int batch_fill;
  int accepted_groups;
  int closed_rays[$];
  int closed_groups[$];

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR at cycle %0d: %s", cycle, message);
  endfunction

  // Core-side drivers and hit checker: every input changes at the falling edge, and a transfer
  // is decided there from the ready or valid register that the next rising edge samples.
  function automatic void pop_expected();
    void'(expected_queue.pop_front());
    void'(expected_ray_queue.pop_front());
    void'(expected_batch_end.pop_front());
    void'(expected_cluster_queue.pop_front());
  endfunction

  always @(negedge core_clk) begin
    hit_t received;
    int skipped;
    cycle = cycle + 1;

    // a hit offered and not taken stays offered, unchanged, unless a core reset starts
    if (judging && hit_waiting && core_rst_n) begin
      if (!hit_valid)
        fail("hit_valid fell without a transfer");
      else if (hit_data !== hit_waiting_data)
        fail($sformatf("hit_data changed from %012h to %012h before its transfer", hit_waiting_data, hit_data));
    end

    if (core_reset_request) begin
      // the reset drops everything in flight, so the bench forgets it too
      in_reset = !core_rst_n;
      fill_valid = 1'b0;
      ray_valid = 1'b0;
      if (core_rst_n) begin
        // a beat or ray offered at edge X completes there and is dropped with the rest
        if (offer_at_reset && fill_queue.size() > 0) begin
          fill_valid = 1'b1;
          fill_data = fill_queue[0];
          fill_last = fill_last_queue[0];
        end
        if (offer_at_reset && ray_queue.size() > 0) begin
          ray_valid = 1'b1;
          ray_data = ray_queue[0];
          ray_last = ray_last_queue[0];
        end
        fill_queue.delete();
        fill_last_queue.delete();
        ray_queue.delete();
        ray_last_queue.delete();
        expected_queue.delete();
        expected_ray_queue.delete();
        expected_batch_end.delete();
        expected_cluster_queue.delete();
        expected_error = '0;
      end
      core_rst_n = 1'b0;
      core_reset_cycles = core_reset_cycles - 1;
      if (core_reset_cycles <= 0)
        core_reset_request = 0;
      hit_ready = 1'b0;
      fill_pending = 0;
      ray_pending = 0;
      accepted_clusters = 0;
      accepted_beats = 0;
      accepted_rays = 0;
      sent_hits = 0;
      stall_cycles = 0;
      core_release_edge = -1;
      hit_waiting = 0;
      ray_stall_length = 0;
      batch_fill = 0;
      accepted_groups = 0;
      closed_rays.delete();
      closed_groups.delete();
    end else begin
      in_reset = 0;
      if (!core_rst_n)
        core_release_edge = 0;
      else
        core_release_edge = core_release_edge + 1;
      core_rst_n = 1'b1;

      // fill port
      if (!fill_pending) begin
        fill_valid = 1'b0;
        if (fill_queue.size() > 0 && !fill_hold && accepted_beats != fill_stop_at &&
            !source.chance(fill_gap_percent)) begin
          fill_valid = 1'b1;
          fill_data = fill_queue[0];
          fill_last = fill_last_queue[0];
        end
      end
      if (fill_valid && fill_ready) begin
        if (fill_last)
          accepted_clusters++;
        accepted_beats++;
        fill_accept_cycle = cycle;
        void'(fill_queue.pop_front());
        void'(fill_last_queue.pop_front());
        fill_pending = 0;
      end else begin
        fill_pending = fill_valid;
      end

      // ray port
      if (!ray_pending) begin
        ray_valid = 1'b0;
        if (ray_queue.size() > 0 && !ray_hold && accepted_rays != ray_stop_at &&
            !source.chance(ray_gap_percent)) begin
          ray_valid = 1'b1;
          ray_data = ray_queue[0];
          ray_last = ray_last_queue[0];
        end
      end
      if (ray_valid && ray_ready) begin
        accepted_rays++;
        batch_fill++;
        if (ray_last || batch_fill == 32) begin
          closed_rays.push_back(accepted_rays);
          closed_groups.push_back(accepted_groups);
          batch_fill = 0;
        end
        if (ray_last)
          accepted_groups++;
        if (ray_stall_length > 0 && ray_stall_length <= 40)
          resumed_accepts++;
        ray_stall_length = 0;
        void'(ray_queue.pop_front());
        void'(ray_last_queue.pop_front());
        ray_pending = 0;
      end else begin
        ray_pending = ray_valid;
        ray_stall_length = ray_valid ? ray_stall_length + 1 : 0;
      end

      // hit port
      case (hit_ready_mode)
        0: hit_ready = source.chance(hit_ready_percent);
        1: hit_ready = ~hit_ready;
        3: begin
          hit_ready = stall_length == 0;
          if (stall_length > 0)
            stall_length = stall_length - 1;
        end
        default: begin
          if (stall_length > 0) begin
            stall_length = stall_length - 1;
            hit_ready = 1'b0;
          end else begin
            hit_ready = 1'b1;
            if (source.chance(1))
              stall_length = source.range(50, 400);
          end
        end
      endcase

      if (judging && hit_valid && !hit_ready)
        stall_cycles++;
      if (judging && hit_valid && hit_ready) begin
        received = decode_hit(hit_data);
        sent_hits++;
        received_hits++;
        if (received.hit)
          received_hit_flags++;
        // a hit with a tag that nobody waits for is extra; a later tag means lost hits
        skipped = -1;
        foreach (expected_queue[index])
          if (skipped < 0 && expected_queue[index].tag == received.tag)
            skipped = index;
        if (skipped < 0) begin
          mismatches++;
          fail($sformatf("unexpected hit: %s", hit_text(received)));
        end else begin
          if (skipped > 0) begin
            mismatches += skipped;
            fail($sformatf("%0d hits lost before %s, first lost tag %05h", skipped, hit_text(received),
                           expected_queue[0].tag));
          end
          repeat (skipped)
            pop_expected();
          if (received != expected_queue[0]) begin
            mismatches++;
            // the first few, and the first of each of a few more clusters
            if (mismatches <= 4 || (expected_cluster_queue[0] != reported_cluster && reported_clusters < 8)) begin
              $display("MISMATCH at cycle %0d, hit %0d", cycle, received_hits);
              $display("  ray      %s", ray_text(expected_ray_queue[0]));
              $display("  expected %s", hit_text(expected_queue[0]));
              $display("  received %s", hit_text(received));
              if (expected_cluster_queue[0] != reported_cluster) begin
                reported_cluster = expected_cluster_queue[0];
                reported_clusters++;
                $display("  cluster  %s", reported_cluster.summary());
                if ($test$plusargs("triangles"))
                  foreach (reported_cluster.triangles[index])
                    $display("    %s", reported_cluster.triangle_text(index));
              end
            end
          end
          if (expected_batch_end[0])
            batch_end_cycles.push_back(cycle);
          pop_expected();
        end
      end
      hit_waiting = hit_valid && !hit_ready;
      hit_waiting_data = hit_data;
    end

    clusters_history[cycle % 64] = accepted_clusters;
    rays_history[cycle % 64] = accepted_rays;
    hits_history[cycle % 64] = sent_hits;
    stalls_history[cycle % 64] = stall_cycles;

    // core reset: readies and hit_valid low from edge X + 1 to the edge after the stretch, first
    // transfer at the next edge
    if (judging && (in_reset || (core_release_edge >= 0 && core_release_edge < FIRST_EDGE_AFTER_RESET))) begin
      if (fill_ready || ray_ready)
        fail($sformatf("ready high during core reset (edge %0d after release)", core_release_edge));
      if (hit_valid)
        fail($sformatf("hit_valid high during core reset (edge %0d after release)", core_release_edge));
    end
    if (judging && check_first_access && core_release_edge == FIRST_EDGE_AFTER_RESET) begin
      check_first_access = 0;
      if (!(fill_valid && fill_ready && ray_valid && ray_ready))
        fail($sformatf("first access after core reset not accepted at edge %0d (fill %0d/%0d ray %0d/%0d)",
                       FIRST_EDGE_AFTER_RESET, fill_valid, fill_ready, ray_valid, ray_ready));
    end

    // with both slots drained and no ray offered, nothing may hold the ray port
    if (judging && idle_ready_check)
      assert (ray_ready)
      else fail("ray_ready low in an idle gap with both ray slots drained");

    // internal core reset as the bench predicts it, from the cycle after X to the end of the stretch
    reset_history[cycle % 64] = in_reset || (core_release_edge >= 0 && core_release_edge < RESET_STRETCH);

    // CONTROL.enable 0 accepted at edge E: no transfer from edge E + 2 on
    if (judging && ports_blocked && cycle >= write_accept_cycle + 3 && (fill_ready || ray_ready))
      fail("ready high while CONTROL.enable is 0");
  end

  // Register access, driven and sampled in the low phase of cfg_clk

  longint write_accept_cycle;
  longint read_accept_cycle;

  // a cfg_clk falling edge is a core_clk rising edge, so both points fall before the next
  // core_clk falling edge and the cycle count read there names the current core cycle
  task automatic cfg_drive_point();
    @(negedge cfg_clk);
    #(period_ns / 8.0);
  endtask

  task automatic cfg_sample_point();
    #(period_ns / 4.0);
  endtask

  // Release 1.0 ignores the byte strobes and writes every register in full, so an ordinary write
  // draws its strobes at random
  localparam int ANY_STROBE = -1;

  function automatic logic [3:0] any_strobe();
    return 4'(source.next());
  endfunction

  function automatic bit write_lands(logic [3:0] strobe);
    return 1'b1;
  endfunction

  task automatic csr_write(input logic [11:0] address, input logic [31:0] data, input int strobe = ANY_STROBE);
    bit accepted;
    int wait_cycles;
    cfg_drive_point();
    csr_awvalid = 1'b1;
    csr_awaddr = address;
    csr_awprot = 3'(source.next());
    csr_wvalid = 1'b1;
    csr_wdata = data;
    csr_wstrb = (strobe == ANY_STROBE) ? any_strobe() : 4'(strobe);
    accepted = 0;
    wait_cycles = 0;
    while (!accepted) begin
      cfg_sample_point();
      accepted = csr_awready && csr_wready;
      if (csr_awready != csr_wready)
        fail("awready and wready differ");
      if (accepted)
        write_accept_cycle = cycle;
      cfg_drive_point();
      wait_cycles++;
      if (wait_cycles > 1000) begin
        fail($sformatf("write to %03h never accepted", address));
        break;
      end
    end
    csr_awvalid = 1'b0;
    csr_wvalid = 1'b0;
    csr_awaddr = 12'(source.next());
    csr_wdata = 32'(source.next());
    csr_bready = 1'b1;
    cfg_sample_point();
    if (!csr_bvalid)
      fail($sformatf("bvalid not high in the cycle after the write to %03h", address));
    else if (csr_bresp != 2'b00)
      fail($sformatf("bresp %0d for %03h", csr_bresp, address));
    cfg_drive_point();
    csr_bready = 1'b0;
  endtask

  task automatic csr_read(input logic [11:0] address, output logic [31:0] data);
    bit accepted;
    int wait_cycles;
    cfg_drive_point();
    csr_arvalid = 1'b1;
    csr_araddr = address;
    csr_arprot = 3'(source.next());
    accepted = 0;
    wait_cycles = 0;
    while (!accepted) begin
      cfg_sample_point();
      accepted = csr_arready;
      if (accepted)
        read_accept_cycle = cycle;
      cfg_drive_point();
      wait_cycles++;
      if (wait_cycles > 1000) begin
        fail($sformatf("read of %03h never accepted", address));
        break;
      end
    end
    csr_arvalid = 1'b0;
    csr_araddr = 12'(source.next());
    csr_rready = 1'b1;
    cfg_sample_point();
    data = csr_rdata;
    if (!csr_rvalid)
      fail($sformatf("rvalid not high in the cycle after the read of %03h", address));
    else if (csr_rresp != 2'b00)
      fail($sformatf("rresp %0d for %03h", csr_rresp, address));
    cfg_drive_point();
    csr_rready = 1'b0;
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected,
                                 input logic [31:0] mask);
    logic [31:0] value;
    csr_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("register %03h reads %08h, expected %08h (mask %08h)", address, value, expected, mask));
  endtask

  // Stimulus builders, kept in a class so that the simulator builds each of them once
  class stimulus_builder;
    random_source source;

    function new(random_source shared_source);
      source = shared_source;
    endfunction

    function ray_t random_ray();
      ray_t ray;
      ray = '0;
      ray.origin_x = 16'(source.next());
      ray.origin_y = 16'(source.next());
      ray.origin_z = 16'(source.next());
      ray.shear_x = 16'(source.next());
      ray.shear_y = 16'(source.next());
      ray.shear_z = 14'(source.next());
      ray.axis = 2'(source.next());
      ray.tmax = 20'(source.next());
      return ray;
    endfunction

    // a ray towards a point of one triangle, or a stray ray
    function ray_t cluster_ray(cluster_model cluster, int stray_percent);
      ray_t ray;
      longint origin[3];
      longint target[3];
      triangle_t triangle;
      int weight_p;
      int weight_q;
      longint t;
      for (int axis = 0; axis < 3; axis++) begin
        origin[axis] = source.range(0, 16383);
        target[axis] = source.range(0, 16383);
      end
      if (cluster.triangles.size() > 0 && !source.chance(stray_percent)) begin
        triangle = cluster.triangles[source.range(0, cluster.triangles.size() - 1)];
        weight_p = source.range(0, 1024);
        weight_q = source.range(0, 1024 - weight_p);
        triangle_point(cluster.vertices[triangle.p], cluster.vertices[triangle.q],
                       cluster.vertices[triangle.r], weight_p, weight_q, target);
      end
      ray = aim_ray(origin, target, T_MAX_VALUE, 0);
      case (source.range(0, 9))
        0: ray.tmax = 20'(source.next());
        1: begin
          if (cluster.triangles.size() > 0 && cluster.triangle_distance(ray, 0, t))
            ray.tmax = 20'(t - source.range(0, 1));
        end
        2: ray.axis = 2'd3 ^ 2'(source.range(0, 1));
        default: ;
      endcase
      return ray;
    endfunction

    function cluster_model model_of(record_builder builder);
      word_queue_t words;
      random_source scratch;
      scratch = new(1);
      words = builder.encode(scratch);
      return decode_record(words, words.size());
    endfunction

    // random vertex blocks and a random topology of strips, fans and restarts
    function record_builder random_builder(int vertex_count, int code_count, int start_percent);
      record_builder builder;
      int span;
      builder = new();
      span = source.range(1, 12);
      for (int first = 0; first < vertex_count; first += 8)
        builder.add_random_block(source, (vertex_count - first > 8) ? 8 : vertex_count - first,
                                 source.range(1, span), source.range(1, span), source.range(1, span));
      if (vertex_count > 0)
        for (int index = 0; index < code_count; index++) begin
          if (index == 0 || source.chance(start_percent))
            builder.add_start(source.range(0, vertex_count - 1), source.range(0, vertex_count - 1));
          else
            builder.add_code(source.chance(65) ? KIND_STRIP : KIND_FAN, source.range(0, 127),
                             source.range(0, vertex_count - 1));
        end
      builder.gap_words = source.chance(20) ? source.range(1, 3) : 0;
      builder.tail_words = source.chance(20) ? source.range(1, 3) : 0;
      return builder;
    endfunction

    // a zigzag ribbon: one strip of the given codes over new vertices, placed from a corner
    function void add_ribbon(record_builder builder, int x, int y, int z, int step,
                                       logic [1:0] kinds[$], int jitter);
      vertex_t corner[3];
      vertex_t next_vertex;
      int first;
      first = builder.vertices.size();
      corner[0] = {12'(z), 12'(y), 12'(x)};
      corner[1] = {12'(z), 12'(y + step), 12'(x + step / 2)};
      corner[2] = {12'(z), 12'(y), 12'(x + step)};
      builder.vertices.push_back(corner[0]);
      builder.vertices.push_back(corner[1]);
      builder.add_start(first, first + 1);
      // each new vertex mirrors the opposite corner over the shared edge
      foreach (kinds[index]) begin
        if (index == 0) begin
          next_vertex = corner[2];
        end else if (kinds[index] == KIND_STRIP) begin
          next_vertex.x = corner[1].x + corner[2].x - corner[0].x;
          next_vertex.y = corner[1].y + corner[2].y - corner[0].y;
          next_vertex.z = 12'(z + source.range(0, jitter));
          corner[0] = corner[1];
          corner[1] = corner[2];
        end else begin
          next_vertex.x = corner[2].x + corner[0].x - corner[1].x;
          next_vertex.y = corner[2].y + corner[0].y - corner[1].y;
          next_vertex.z = 12'(z + source.range(0, jitter));
          corner[1] = corner[0];
          corner[0] = corner[2];
        end
        corner[2] = next_vertex;
        builder.vertices.push_back(next_vertex);
        builder.add_code(kinds[index], source.range(0, 127), builder.vertices.size() - 1);
      end
    endfunction

    // a ray along +z through the centroid of one triangle, from a quarter-unit origin
    function ray_t centroid_ray(cluster_model cluster, int triangle, int depth);
      return point_ray(cluster, triangle, 341, 341, depth);
    endfunction

    // the same through a point given by weights of P and Q out of 1024, along -z for a negative depth
    function ray_t point_ray(cluster_model cluster, int triangle, int weight_p, int weight_q, int depth);
      ray_t ray;
      longint point[3];
      triangle_t chosen;
      chosen = cluster.triangles[triangle];
      triangle_point(cluster.vertices[chosen.p], cluster.vertices[chosen.q], cluster.vertices[chosen.r],
                     weight_p, weight_q, point);
      ray = '0;
      ray.origin_x = 16'(point[0]);
      ray.origin_y = 16'(point[1]);
      ray.origin_z = 16'(point[2] - depth);
      ray.shear_z = (depth < 0) ? -14'sd4096 : 14'sd4096;
      ray.axis = 2'd2;
      ray.tmax = 20'(T_MAX_VALUE);
      return ray;
    endfunction

    // Rays through random points of one triangle that the model says end on it; returns how many.
    // Every other try looks from the far side, where a triangle covered from below may show.
    function int add_triangle_rays(cluster_model cluster, int triangle, int wanted, ref ray_t rays[$]);
      ray_t ray;
      hit_t result;
      int weight_p;
      int found;
      found = 0;
      for (int tries = 0; tries < 100 && found < wanted; tries++) begin
        weight_p = source.range(0, 1024);
        ray = point_ray(cluster, triangle, weight_p, source.range(0, 1024 - weight_p),
                        (tries % 2 == 0) ? source.range(20, 400) : -source.range(20, 400));
        result = cluster.trace(ray);
        if (result.hit && int'(result.triangle) == triangle) begin
          rays.push_back(ray);
          found++;
        end
      end
      return found;
    endfunction

    // Vertices 0 to 23 form a square ring around vertices 64 and 65, and 24 to 63 a ribbon of their
    // own. The codes use every START form that names 64 or 65 and STRIP and FAN codes with R = 64
    // and 65. Each triangle reaches out to ring vertices of its own, so it can be seen from below.
    function record_builder high_vertex_builder(int centre_x, int centre_y, bit ribbon_last);
      record_builder builder;
      logic [15:0] ribbon_codes[$];
      logic [1:0] kinds[$];
      int along;
      int x;
      int y;
      builder = new();

      // ring, six vertices a side
      for (int index = 0; index < 24; index++) begin
        along = -700 + 233 * (index % 6);
        case (index / 6)
          0: begin x = along; y = -700; end
          1: begin x = 700; y = along; end
          2: begin x = -along; y = 700; end
          default: begin x = -700; y = -along; end
        endcase
        builder.vertices.push_back({12'(1000 + source.range(0, 60)), 12'(centre_y + y), 12'(centre_x + x)});
      end

      // ribbon over vertices 24 to 63
      for (int index = 0; index < 38; index++)
        kinds.push_back(source.chance(70) ? KIND_STRIP : KIND_FAN);
      add_ribbon(builder, 3000, 3300, 1500, 30, kinds, 20);
      ribbon_codes = builder.codes;
      builder.codes.delete();

      // vertices 64 and 65 near the centre
      builder.vertices.push_back({12'(1000 + source.range(0, 60)), 12'(centre_y + 10), 12'(centre_x - 120)});
      builder.vertices.push_back({12'(1000 + source.range(0, 60)), 12'(centre_y - 10), 12'(centre_x + 120)});

      if (!ribbon_last)
        builder.codes = ribbon_codes;
      builder.add_start(64, 0);
      builder.add_code(KIND_STRIP, source.range(0, 127), 1);
      builder.add_start(65, 2);
      builder.add_code(KIND_FAN, source.range(0, 127), 3);
      builder.add_start(4, 64);
      builder.add_code(KIND_STRIP, source.range(0, 127), 5);
      builder.add_start(6, 65);
      builder.add_code(KIND_FAN, source.range(0, 127), 7);
      builder.add_start(64, 65);
      builder.add_code(KIND_STRIP, source.range(0, 127), 8);
      builder.add_start(65, 64);
      builder.add_code(KIND_FAN, source.range(0, 127), 14);
      builder.add_start(10, 11);
      builder.add_code(KIND_STRIP, source.range(0, 127), 64);
      builder.add_code(KIND_STRIP, source.range(0, 127), 65);
      builder.add_code(KIND_FAN, source.range(0, 127), 12);
      builder.add_start(16, 17);
      builder.add_code(KIND_FAN, source.range(0, 127), 65);
      builder.add_code(KIND_FAN, source.range(0, 127), 64);
      builder.add_code(KIND_STRIP, source.range(0, 127), 18);
      builder.add_start(20, 21);
      builder.add_code(KIND_STRIP, source.range(0, 127), 64);
      builder.add_code(KIND_STRIP, source.range(0, 127), 22);
      if (ribbon_last)
        foreach (ribbon_codes[index])
          builder.codes.push_back(ribbon_codes[index]);
      builder.fit_blocks(source.range(0, 1));
      return builder;
    endfunction

    // 66 vertices, a START first and a STRIP second, so single codes can be spoiled
    function record_builder full_vertex_builder();
      record_builder builder;
      builder = random_builder(MAX_VERTICES, source.range(20, 60), 10);
      builder.codes[1] = {KIND_STRIP, 7'(source.range(0, 127)), 7'(source.range(0, 65))};
      return builder;
    endfunction

    function record_builder normal_builder();
      return random_builder(source.range(9, MAX_VERTICES), source.range(20, 60), 10);
    endfunction
  endclass

  stimulus_builder stimulus;

  // queue one record and its ray group, with the model's hits
  task automatic send_cluster(record_builder builder, ray_t rays[$], int beats = -1);
    if (beats >= 0)
      builder.total_beats = beats;
    send_words(builder.encode(source), rays);
  endtask

  task automatic send_words(word_queue_t words, ray_t rays[$]);
    cluster_model cluster;
    ray_t ray;
    cluster = decode_record(words, words.size());
    if (cluster.overflow)
      expected_error[1] = 1'b1;
    else if (cluster.malformed)
      expected_error[0] = 1'b1;
    foreach (words[index]) begin
      fill_queue.push_back(words[index]);
      fill_last_queue.push_back(index == words.size() - 1);
    end
    foreach (rays[index]) begin
      ray = rays[index];
      ray.tag = 20'(next_tag);
      next_tag++;
      ray_queue.push_back(encode_ray(ray));
      ray_last_queue.push_back(index == rays.size() - 1);
      expected_queue.push_back(cluster.trace(ray));
      expected_ray_queue.push_back(ray);
      expected_batch_end.push_back(index % 32 == 31 || index == rays.size() - 1);
      expected_cluster_queue.push_back(cluster);
    end
  endtask

  task automatic send_random_cluster(int ray_count, int stray_percent);
    record_builder builder;
    cluster_model cluster;
    ray_t rays[$];
    builder = stimulus.random_builder(source.range(0, MAX_VERTICES), source.range(0, 128), source.range(2, 25));
    cluster = stimulus.model_of(builder);
    for (int index = 0; index < ray_count; index++)
      rays.push_back(source.chance(3) ? stimulus.random_ray() : stimulus.cluster_ray(cluster, stray_percent));
    send_cluster(builder, rays);
  endtask

  // Waiting

  task automatic finish_run();
    $display("hit records checked %0d (%0d with the hit flag), mismatches %0d, errors %0d, cycles %0d",
             received_hits, received_hit_flags, mismatches, errors, cycle);
    if (errors == 0 && mismatches == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic drain();
    longint last_progress;
    int outstanding;
    outstanding = fill_queue.size() + ray_queue.size() + expected_queue.size();
    last_progress = cycle;
    while (fill_queue.size() > 0 || ray_queue.size() > 0 || expected_queue.size() > 0) begin
      @(negedge core_clk);
      if (fill_queue.size() + ray_queue.size() + expected_queue.size() != outstanding) begin
        outstanding = fill_queue.size() + ray_queue.size() + expected_queue.size();
        last_progress = cycle;
      end
      if (cycle - last_progress > 6000) begin
        fail($sformatf("no progress for 6000 cycles: %0d beats, %0d rays, %0d hits outstanding",
                       fill_queue.size(), ray_queue.size(), expected_queue.size()));
        finish_run();
      end
    end
    // hits that nobody asked for show up here
    wait_cycles(100);
  endtask

  task automatic check_counters();
    expect_register(ADDRESS_CLUSTERS, 32'(accepted_clusters), '1);
    expect_register(ADDRESS_RAYS, 32'(accepted_rays), '1);
    expect_register(ADDRESS_HITS, 32'(sent_hits), '1);
    expect_register(ADDRESS_STALLS, 32'(stall_cycles), '1);
    expect_register(ADDRESS_ERROR, 32'(expected_error), '1);
  endtask

  // returns in the first cycle of the reset, after the bench has dropped its queues
  task automatic core_reset(int low_cycles);
    core_reset_cycles = low_cycles;
    core_reset_request = 1;
    wait (core_rst_n == 1'b0);
  endtask

  task automatic set_knobs(int fill_gap, int ray_gap, int ready_percent, int ready_mode);
    fill_gap_percent = fill_gap;
    ray_gap_percent = ray_gap;
    hit_ready_percent = ready_percent;
    hit_ready_mode = ready_mode;
  endtask

  // Tests

  task automatic test_random();
    set_knobs(30, 30, 70, 0);
    for (int index = 0; index < 24; index++) begin
      send_random_cluster(source.chance(20) ? source.range(33, 70) : source.range(1, 32), 15);
      if (index % 8 == 7)
        set_knobs(source.range(0, 60), source.range(0, 60), source.range(20, 100), 0);
    end
    drain();
  endtask

  // plain 64-triangle strips over 66 vertices (START (0, 1), STRIP 2 to STRIP 65), 32 rays each,
  // ports never stalled
  task automatic test_workload();
    record_builder builder;
    cluster_model cluster;
    ray_t rays[$];
    logic [1:0] kinds[$];
    int intervals;
    real mean;
    set_knobs(0, 0, 100, 0);
    batch_end_cycles.delete();
    for (int index = 0; index < 20; index++) begin
      builder = new();
      kinds.delete();
      for (int triangle = 0; triangle < 64; triangle++)
        kinds.push_back(KIND_STRIP);
      stimulus.add_ribbon(builder, source.range(100, 1500), source.range(100, 3000), source.range(500, 3000),
                 source.range(10, 40), kinds, source.range(0, 60));
      builder.fit_blocks(source.range(0, 2));
      cluster = stimulus.model_of(builder);
      if (cluster.vertex_count != 66 || cluster.triangles.size() != 64 || cluster.rejected())
        fail($sformatf("workload record is not a plain strip over 66 vertices: %s", cluster.summary()));
      rays.delete();
      for (int ray = 0; ray < 32; ray++)
        rays.push_back(stimulus.cluster_ray(cluster, 10));
      send_cluster(builder, rays);
    end
    drain();
    intervals = batch_end_cycles.size() - 3;
    if (intervals < 1) begin
      fail("too few batches for the throughput figure");
    end else begin
      mean = real'(batch_end_cycles[batch_end_cycles.size() - 1] - batch_end_cycles[2]) / intervals;
      $display("FIGURE batch_cycles %0d", int'(mean + 0.5));
      $display("batch interval mean %0.2f cycles over %0d batches", mean, intervals);
      if (mean > 272.0)
        fail($sformatf("batch interval %0.2f above 272 cycles", mean));
    end
    $display("FIGURE cycles %0d", cycle);
  endtask

  task automatic test_backpressure();
    set_knobs(10, 10, 50, 1);
    for (int index = 0; index < 6; index++)
      send_random_cluster(source.range(20, 64), 10);
    drain();
    set_knobs(0, 0, 100, 2);
    for (int index = 0; index < 10; index++)
      send_random_cluster(source.range(20, 64), 10);
    wait_cycles(200);
    // one long stall with the whole unit full behind it
    stall_length = 1500;
    drain();
  endtask

  task automatic test_groups();
    int sizes[$];
    sizes = '{1, 32, 33, 64, 1, 1, 31, 65, 2, 63, 96};
    set_knobs(20, 10, 80, 0);
    foreach (sizes[index])
      send_random_cluster(sizes[index], 10);
    drain();
  endtask

  task automatic test_strips();
    record_builder builder;
    cluster_model cluster;
    ray_t rays[$];
    ray_t ray;
    logic [1:0] kinds[$];
    int lengths[$];
    int target;
    int segment;
    int chosen_segments;
    longint t;
    set_knobs(10, 10, 90, 0);

    // strips that restart and end mid-segment, a fan mix, an empty strip, a partial last segment
    for (int variant = 0; variant < 4; variant++) begin
      builder = new();
      lengths = (variant % 2 == 0) ? '{13, 20, 5, 3} : '{8, 11, 1, 17, 9};
      foreach (lengths[strip]) begin
        kinds.delete();
        for (int index = 0; index < lengths[strip]; index++)
          kinds.push_back((variant >= 2 && source.chance(40)) ? KIND_FAN : KIND_STRIP);
        stimulus.add_ribbon(builder, 200 + 60 * strip, 300 + 900 * strip, 1000 + 400 * strip + 50 * variant, 36, kinds, 0);
        if (strip == 1)
          builder.add_start(0, 1);
      end
      builder.fit_blocks(variant);
      cluster = stimulus.model_of(builder);
      chosen_segments = cluster.segment_count;
      rays.delete();
      for (int index = 0; index < 32; index++) begin
        // ray i aims at tile i mod TILE_COUNT of a segment that changes with i
        target = -1;
        segment = (index / TILE_COUNT + variant) % chosen_segments;
        for (int tries = 0; tries < chosen_segments && target < 0; tries++) begin
          foreach (cluster.triangles[triangle])
            if (cluster.triangles[triangle].segment == segment && cluster.triangles[triangle].tile == index % TILE_COUNT)
              target = triangle;
          segment = (segment + 1) % chosen_segments;
        end
        if (target < 0)
          target = index % cluster.triangles.size();
        ray = stimulus.centroid_ray(cluster, target, 40 + index);
        ray.origin_x = ray.origin_x + 16'(source.range(-1, 1));
        ray.origin_y = ray.origin_y + 16'(source.range(-1, 1));
        rays.push_back(ray);
        if (index >= 12 && cluster.trace(ray).hit && int'(cluster.trace(ray).triangle) == target)
          seen_late_tiles[cluster.triangles[target].tile]++;
      end
      send_cluster(builder, rays);
    end

    // equal t on duplicated triangles, t equal to tmax, and one below
    builder = new();
    kinds = '{KIND_STRIP, KIND_STRIP, KIND_FAN, KIND_STRIP, KIND_STRIP, KIND_FAN, KIND_STRIP, KIND_STRIP, KIND_STRIP};
    stimulus.add_ribbon(builder, 500, 500, 2000, 40, kinds, 0);
    builder.add_start(0, 1);
    foreach (kinds[index])
      builder.add_code(kinds[index], 0, builder.codes[index + 1][6:0]);
    stimulus.add_ribbon(builder, 500, 500, 2000, 40, kinds, 0);
    builder.fit_blocks(1);
    cluster = stimulus.model_of(builder);
    rays.delete();
    for (int index = 0; index < 40; index++) begin
      target = index % cluster.triangles.size();
      ray = stimulus.centroid_ray(cluster, target, 100 + 3 * index);
      if (index % 4 == 1 && cluster.triangle_distance(ray, target, t))
        ray.tmax = 20'(t);
      if (index % 4 == 2 && cluster.triangle_distance(ray, target, t))
        ray.tmax = 20'(t - 1);
      rays.push_back(ray);
    end
    send_cluster(builder, rays);

    // determinants near zero: tiny and edge-on triangles
    builder = new();
    for (int index = 0; index < 24; index++) begin
      vertex_t corner;
      corner = {12'(source.range(100, 3000)), 12'(2000 + source.range(-3, 3)), 12'(2000 + source.range(-3, 3))};
      builder.vertices.push_back(corner);
    end
    for (int index = 0; index < 24; index += 3) begin
      builder.add_start(index, index + 1);
      builder.add_code(KIND_STRIP, 0, index + 2);
    end
    builder.add_start(0, 3);
    for (int index = 4; index < 24; index++)
      builder.add_code(source.chance(50) ? KIND_STRIP : KIND_FAN, 0, index);
    builder.fit_blocks(0);
    cluster = stimulus.model_of(builder);
    rays.delete();
    for (int index = 0; index < 64; index++) begin
      ray = '0;
      ray.origin_x = 16'(8000 + source.range(-12, 12));
      ray.origin_y = 16'(8000 + source.range(-12, 12));
      ray.origin_z = 16'(source.range(0, 300));
      ray.shear_x = 16'(source.range(-40, 40));
      ray.shear_y = 16'(source.range(-40, 40));
      ray.shear_z = source.chance(50) ? 14'sd4096 : 14'(source.range(-8192, 8191));
      ray.axis = 2'd2;
      ray.tmax = source.chance(70) ? 20'(T_MAX_VALUE) : 20'(source.next());
      rays.push_back(ray);
    end
    send_cluster(builder, rays);

    // four records in a row, so each vertex buffer holds two of them
    for (int variant = 0; variant < 4; variant++) begin
      builder = stimulus.high_vertex_builder(800 + 250 * variant, 900 + 300 * variant, variant % 2 == 1);
      cluster = stimulus.model_of(builder);
      if (cluster.vertex_count != 66 || cluster.rejected())
        fail($sformatf("vertex 64 and 65 case %0d: %s", variant, cluster.summary()));
      rays.delete();
      foreach (cluster.triangles[triangle])
        if (cluster.triangles[triangle].p >= 64 || cluster.triangles[triangle].q >= 64 ||
            cluster.triangles[triangle].r >= 64)
          if (stimulus.add_triangle_rays(cluster, triangle, 2, rays) == 0)
            fail($sformatf("vertex 64 and 65 case %0d: no ray ends on %s", variant, cluster.triangle_text(triangle)));
      $display("vertex 64 and 65 case %0d: %0d triangles, %0d rays aimed at those with vertex 64 or 65",
               variant, cluster.triangles.size(), rays.size());
      while (rays.size() < 40)
        rays.push_back(stimulus.cluster_ray(cluster, 10));
      send_cluster(builder, rays);
    end
    drain();
    for (int tile = 0; tile < TILE_COUNT; tile++)
      if (seen_late_tiles[tile] == 0)
        fail($sformatf("no late ray hits a triangle of tile %0d", tile));
  endtask

  // Strips separated by long runs of empty STARTs, so the strip builder falls behind the passes
  // and a pass is repeated. The gaps are given before each strip and after the last.
  task automatic test_repeats();
    record_builder builder;
    cluster_model cluster;
    ray_t rays[$];
    logic [1:0] kinds[$];
    int lengths[$];
    int gaps[$];
    int strip_hits[$];
    int target;
    hit_t result;
    set_knobs(10, 10, 90, 0);

    for (int variant = 0; variant < 6; variant++) begin
      case (variant)
        0: begin lengths = '{3, 2, 20}; gaps = '{0, 0, 90, 0}; end
        1: begin lengths = '{5, 4, 17}; gaps = '{0, 0, 88, 0}; end
        2: begin lengths = '{2, 3, 12}; gaps = '{100, 0, 0, 0}; end
        3: begin lengths = '{10, 3, 9}; gaps = '{0, 0, 0, 100}; end
        4: begin lengths = '{2, 2, 2, 2}; gaps = '{0, 26, 28, 30, 0}; end
        default: begin lengths = '{1, 9, 1, 8}; gaps = '{0, 31, 0, 29, 20}; end
      endcase
      if (variant == 5)
        set_knobs(10, 10, 50, 1);
      builder = new();
      foreach (lengths[strip]) begin
        for (int index = 0; index < gaps[strip]; index++)
          builder.add_start(source.range(0, 1), source.range(0, 1));
        kinds.delete();
        for (int index = 0; index < lengths[strip]; index++)
          kinds.push_back((variant % 2 == 1 && source.chance(40)) ? KIND_FAN : KIND_STRIP);
        stimulus.add_ribbon(builder, 300 + 50 * strip, 300 + 900 * strip, 1000 + 300 * strip, 36, kinds, 0);
      end
      for (int index = 0; index < gaps[lengths.size()]; index++)
        builder.add_start(source.range(0, 1), source.range(0, 1));
      builder.fit_blocks(variant % 3);
      cluster = stimulus.model_of(builder);

      // 40 rays, two batches, over every triangle in turn
      rays.delete();
      strip_hits.delete();
      foreach (lengths[strip])
        strip_hits.push_back(0);
      for (int index = 0; index < 40; index++) begin
        target = (index * 7) % cluster.triangles.size();
        rays.push_back(stimulus.centroid_ray(cluster, target, 30 + index));
        result = cluster.trace(rays[index]);
        // empty STARTs count as strips in the model, so the strip is found by triangle order
        if (result.hit) begin
          target = int'(result.triangle);
          foreach (lengths[strip]) begin
            if (target >= 0 && target < lengths[strip])
              strip_hits[strip]++;
            target = target - lengths[strip];
          end
        end
      end
      foreach (strip_hits[strip])
        if (strip_hits[strip] == 0)
          fail($sformatf("repeat case %0d: no ray hits strip %0d", variant, strip));
      $display("repeat case %0d: %0d codes, %0d triangles, %0d segments", variant, builder.codes.size(),
               cluster.triangles.size(), cluster.segment_count);
      send_cluster(builder, rays);
    end
    drain();
  endtask

  // STATUS.core_reset against the bench's own view of the reset, where that view is steady around
  // the read, since the register sees the core a few cycles late
  task automatic check_reset_status(ref int checked_high, ref int checked_low);
    logic [31:0] value;
    bit expected;
    bit steady;
    csr_read(ADDRESS_STATUS, value);
    expected = reset_history[read_accept_cycle % 64];
    steady = 1;
    for (longint past = read_accept_cycle - 8; past <= read_accept_cycle + 2; past++)
      if (reset_history[past % 64] != expected)
        steady = 0;
    if (steady) begin
      if (expected)
        checked_high++;
      else
        checked_low++;
      if (value[1] != expected)
        fail($sformatf("STATUS reads %08h, core reset bit expected %0d", value, expected));
    end
  endtask

  // accepted transfers must not change while both ports are offered and blocked
  task automatic expect_ports_blocked(string why);
    int accepted_before;
    accepted_before = accepted_rays + accepted_clusters;
    if (fill_queue.size() == 0 || ray_queue.size() == 0)
      fail($sformatf("%s: no traffic offered", why));
    wait_cycles(200);
    if (accepted_rays + accepted_clusters != accepted_before)
      fail($sformatf("%s: transfer accepted", why));
  endtask

  task automatic test_status();
    record_builder builder;
    ray_t rays[$];
    int checked_high;
    int checked_low;
    set_knobs(0, 0, 100, 0);
    expect_register(ADDRESS_STATUS, 32'h0, 32'hF);

    // a record alone, rays alone and hits alone keep the block busy
    ray_hold = 1;
    send_random_cluster(5, 5);
    wait_cycles(300);
    expect_register(ADDRESS_STATUS, 32'h1, 32'hF);
    ray_hold = 0;
    drain();
    expect_register(ADDRESS_STATUS, 32'h0, 32'hF);
    fill_hold = 1;
    send_random_cluster(5, 5);
    wait_cycles(300);
    expect_register(ADDRESS_STATUS, 32'h1, 32'hF);
    fill_hold = 0;
    drain();
    expect_register(ADDRESS_STATUS, 32'h0, 32'hF);
    set_knobs(0, 0, 0, 0);
    builder = stimulus.random_builder(source.range(9, 64), source.range(4, 20), 10);
    rays.delete();
    for (int index = 0; index < 5; index++)
      rays.push_back(stimulus.cluster_ray(stimulus.model_of(builder), 5));
    send_cluster(builder, rays);
    for (int index = 0; index < 3000 && !hit_valid; index++)
      @(negedge core_clk);
    wait_cycles(300);
    if (!hit_valid)
      fail("no hit offered while hit_ready is held low");
    expect_register(ADDRESS_STATUS, 32'h1, 32'hF);
    set_knobs(0, 0, 100, 0);
    drain();
    expect_register(ADDRESS_STATUS, 32'h0, 32'hF);

    // records without rays fill both vertex buffers and then both record banks
    ray_hold = 1;
    for (int index = 0; index < 5; index++)
      send_random_cluster(32, 5);
    wait_cycles(600);
    expect_register(ADDRESS_STATUS, 32'h5, 32'hF);
    if (fill_ready)
      fail("fill_ready high while STATUS shows both record banks full");

    // hits held: both ray slots stay full as well, and both input ports stop
    set_knobs(0, 0, 0, 0);
    for (int index = 0; index < 2; index++)
      send_random_cluster(32, 5);
    ray_hold = 0;
    wait_cycles(1500);
    expect_register(ADDRESS_STATUS, 32'hD, 32'hF);
    expect_ports_blocked("both banks and both slots full");
    expect_register(ADDRESS_STATUS, 32'hD, 32'hF);
    set_knobs(0, 0, 100, 0);
    drain();
    expect_register(ADDRESS_STATUS, 32'h0, 32'hF);
    check_counters();

    // CONTROL.enable 0 holds the ports but sets no STATUS bit
    csr_write(ADDRESS_CONTROL, 32'h0);
    send_random_cluster(8, 5);
    wait_cycles(300);
    expect_register(ADDRESS_STATUS, 32'h0, 32'hF);
    csr_write(ADDRESS_CONTROL, 32'h1);
    drain();

    // core reset bit through a short and a long reset in mid-traffic
    for (int round = 0; round < 2; round++) begin
      set_knobs(10, 10, 80, 0);
      for (int index = 0; index < 4; index++)
        send_random_cluster(source.range(20, 40), 10);
      while (received_hits < 20 + 100 * round)
        @(negedge core_clk);
      checked_high = 0;
      checked_low = 0;
      core_reset(round == 0 ? 1 : 20);
      for (int index = 0; index < 20; index++)
        check_reset_status(checked_high, checked_low);
      if (checked_high == 0 || checked_low == 0)
        fail($sformatf("core reset bit checked %0d times high and %0d low", checked_high, checked_low));
      for (int index = 0; index < 3; index++)
        send_random_cluster(source.range(10, 40), 10);
      drain();
      expect_register(ADDRESS_STATUS, 32'h0, 32'hF);
      check_counters();
    end
  endtask

  // one malformed or empty record and its rays, then a normal cluster, then the error bits
  task automatic error_case(record_builder builder, int beats, logic [1:0] expected_bits, string name);
    ray_t rays[$];
    cluster_model cluster;
    logic [31:0] value;
    int first_hit;
    cluster = stimulus.model_of(builder);
    for (int index = 0; index < source.range(1, 40); index++)
      rays.push_back(stimulus.cluster_ray(cluster, 0));
    first_hit = received_hits + expected_queue.size() + 1;
    send_cluster(builder, rays, beats);
    send_random_cluster(source.range(1, 40), 5);

    // the error bit is set before the first hit of the record's rays leaves
    while (received_hits < first_hit)
      @(negedge core_clk);
    wait_cycles(2);
    csr_read(ADDRESS_ERROR, value);
    if ((value & 32'(expected_bits)) != 32'(expected_bits))
      fail($sformatf("case %s: ERROR reads %08h after the first hit, expected bits %b set", name, value, expected_bits));
    drain();
    if (expected_error != expected_bits)
      fail($sformatf("case %s: model gives error bits %b, case meant %b", name, expected_error, expected_bits));
    csr_read(ADDRESS_ERROR, value);
    if (value != 32'(expected_error))
      fail($sformatf("case %s: ERROR reads %08h, expected %08h", name, value, expected_error));
    $display("error case %-22s ERROR %0h", name, value);
    csr_write(ADDRESS_ERROR, 32'(expected_error));
    expected_error = '0;
    expect_register(ADDRESS_ERROR, 32'h0, '1);
  endtask

  task automatic test_errors();
    record_builder builder;
    cluster_model cluster;
    ray_t rays[$];
    set_knobs(10, 10, 80, 0);

    builder = stimulus.random_builder(source.range(1, 64), 0, 10);
    error_case(builder, -1, 2'b00, "empty topology");
    builder = stimulus.random_builder(0, 0, 10);
    error_case(builder, -1, 2'b00, "no vertices");
    builder = stimulus.random_builder(0, 0, 10);
    builder.add_start(0, 0);
    builder.add_code(KIND_STRIP, 0, 0);
    error_case(builder, -1, 2'b01, "no vertices, two codes");
    builder = stimulus.normal_builder();
    builder.codes.delete();
    for (int index = 0; index < 9; index++)
      builder.add_start(0, 1);
    error_case(builder, -1, 2'b00, "starts only");

    builder = stimulus.normal_builder();
    builder.header_vertex_count = 67;
    error_case(builder, -1, 2'b01, "vertex count 67");
    builder = stimulus.normal_builder();
    builder.header_vertex_count = 127;
    error_case(builder, -1, 2'b01, "vertex count 127");
    builder = stimulus.normal_builder();
    builder.header_code_count = 129;
    builder.tail_words = 8;
    error_case(builder, -1, 2'b01, "code count 129");
    builder = stimulus.normal_builder();
    builder.bad_width_block = source.range(0, builder.width_x.size() - 1);
    error_case(builder, -1, 2'b01, "width 13 to 16");
    // spare words after the record would make up for the dropped one
    builder = stimulus.normal_builder();
    builder.tail_words = 0;
    builder.drop_words = 1;
    error_case(builder, -1, 2'b01, "too short");
    builder = stimulus.normal_builder();
    builder.header_topology_word = builder.vertex_words();
    error_case(builder, -1, 2'b01, "blocks beyond topology");
    builder = stimulus.normal_builder();
    builder.codes[source.range(1, builder.codes.size() - 1)][15:14] = 2'b00;
    error_case(builder, -1, 2'b01, "kind 00");
    builder = stimulus.random_builder(source.range(9, 65), source.range(20, 60), 10);
    builder.codes[source.range(1, builder.codes.size() - 1)][6:0] = 7'(builder.vertices.size());
    error_case(builder, -1, 2'b01, "index equal to NV");
    builder = stimulus.random_builder(source.range(9, 65), source.range(20, 60), 10);
    builder.codes[0] = {KIND_START, 7'(source.range(builder.vertices.size(), 127)), 7'd0};
    error_case(builder, -1, 2'b01, "start index beyond NV");

    // index 66 with NV at its maximum, in a START's a and c and in a STRIP's c
    builder = stimulus.full_vertex_builder();
    builder.codes[0] = {KIND_START, 7'd66, 7'(source.range(0, 65))};
    error_case(builder, -1, 2'b01, "NV 66, START a 66");
    builder = stimulus.full_vertex_builder();
    builder.codes[0] = {KIND_START, 7'(source.range(0, 65)), 7'd66};
    error_case(builder, -1, 2'b01, "NV 66, START c 66");
    builder = stimulus.full_vertex_builder();
    builder.codes[1] = {KIND_STRIP, 7'(source.range(0, 127)), 7'd66};
    error_case(builder, -1, 2'b01, "NV 66, STRIP c 66");
    builder = stimulus.normal_builder();
    builder.codes[0][15:14] = KIND_FAN;
    error_case(builder, -1, 2'b01, "triangle before start");

    builder = stimulus.normal_builder();
    error_case(builder, 300, 2'b10, "overflow 300 beats");
    builder = stimulus.normal_builder();
    error_case(builder, 257, 2'b10, "overflow 257 beats");
    builder = stimulus.normal_builder();
    error_case(builder, 256, 2'b00, "full 256 beats");

    // a malformed record decoded while the good cluster before it still has batches to run
    builder = stimulus.normal_builder();
    cluster = stimulus.model_of(builder);
    rays.delete();
    for (int index = 0; index < 96; index++)
      rays.push_back(stimulus.cluster_ray(cluster, 5));
    send_cluster(builder, rays);
    builder = stimulus.normal_builder();
    builder.codes[source.range(1, builder.codes.size() - 1)][15:14] = 2'b00;
    rays.delete();
    for (int index = 0; index < 8; index++)
      rays.push_back(stimulus.random_ray());
    send_cluster(builder, rays);
    send_random_cluster(40, 5);
    drain();
    expect_register(ADDRESS_ERROR, 32'(expected_error), '1);
    csr_write(ADDRESS_ERROR, 32'(expected_error));
    expected_error = '0;

    // both bits, cleared one at a time
    builder = stimulus.normal_builder();
    builder.header_code_count = 200;
    send_cluster(builder, '{stimulus.random_ray()});
    builder = stimulus.normal_builder();
    send_cluster(builder, '{stimulus.random_ray(), stimulus.random_ray()}, 280);
    send_random_cluster(8, 5);
    drain();
    expect_register(ADDRESS_ERROR, 32'h3, '1);
    csr_write(ADDRESS_ERROR, 32'h1);
    expect_register(ADDRESS_ERROR, 32'h2, '1);
    csr_write(ADDRESS_ERROR, 32'hFFFF_FFFC);
    expect_register(ADDRESS_ERROR, 32'h2, '1);
    csr_write(ADDRESS_ERROR, 32'h2);
    expect_register(ADDRESS_ERROR, 32'h0, '1);
    expected_error = '0;
  endtask

  // A record and a group cut by a core reset. Earlier traffic is still running when the senders
  // stop at beat 10 of an 18-beat record or at ray 7 of a 20-ray group, and each offers its next
  // transfer in the cycle that ends at edge X. The senders then abandon what they had begun,
  // unless keep_tail is set, in which case the fill sender goes on with beats 10 onwards.
  task automatic cut_reset(bit cut_record, bit cut_group, bit keep_tail, int low_cycles);
    record_builder builder;
    cluster_model cluster;
    word_queue_t words;
    word_queue_t tail;
    ray_t rays[$];
    longint start;

    for (int index = 0; index < 3; index++)
      send_random_cluster(source.range(20, 40), 10);

    builder = stimulus.random_builder(MAX_VERTICES, source.range(20, 60), 10);
    words = builder.encode(source);
    while (words.size() < 18)
      words.push_back(source.word());
    cluster = decode_record(words, words.size());
    for (int index = 0; index < 20; index++)
      rays.push_back(stimulus.cluster_ray(cluster, 10));
    if (cut_record)
      fill_stop_at = accepted_beats + fill_queue.size() + 10;
    if (cut_group)
      ray_stop_at = accepted_rays + ray_queue.size() + 7;
    send_words(words, rays);

    start = cycle;
    while ((cut_record && (accepted_beats != fill_stop_at || !core_rst_n)) ||
           (cut_group && (accepted_rays != ray_stop_at || !core_rst_n))) begin
      @(negedge core_clk);
      if (cycle - start > 20000) begin
        fail("cut reset: the senders never reached their stop points");
        finish_run();
      end
    end
    wait_cycles(source.range(0, 20));
    $display("cut reset (record %0d, group %0d, tail %0d) at cycle %0d: %0d beats, %0d rays, %0d hits outstanding",
             cut_record, cut_group, keep_tail, cycle, fill_queue.size(), ray_queue.size(), expected_queue.size());
    offer_at_reset = !keep_tail;
    check_first_access = 1;
    core_reset(low_cycles);
    offer_at_reset = 0;
    fill_stop_at = -1;
    ray_stop_at = -1;

    // the tail becomes record 0 and goes with the first new group
    if (keep_tail) begin
      for (int index = 10; index < words.size(); index++)
        tail.push_back(words[index]);
      cluster = decode_record(tail, tail.size());
      $display("record tail taken as a record: %s", cluster.summary());
      rays.delete();
      for (int index = 0; index < 12; index++)
        rays.push_back(stimulus.cluster_ray(cluster, 10));
      send_words(tail, rays);
    end
    for (int index = 0; index < 3; index++)
      send_random_cluster(source.range(10, 40), 10);
    drain();
    check_counters();
    if (check_first_access)
      fail("first access after the cut reset never checked");
  endtask

  task automatic test_core_reset();
    set_knobs(10, 10, 80, 0);

    for (int round = 0; round < 2; round++) begin
      for (int index = 0; index < 6; index++)
        send_random_cluster(source.range(20, 60), 10);
      while (received_hits < 40 + 150 * round)
        @(negedge core_clk);
      $display("core reset %0d in mid-traffic at cycle %0d: %0d beats, %0d rays, %0d hits outstanding",
               round, cycle, fill_queue.size(), ray_queue.size(), expected_queue.size());
      check_first_access = 1;
      core_reset(round == 0 ? 1 : 50);
      // new traffic offered from the first cycle after core_rst_n rises
      for (int index = 0; index < 5; index++)
        send_random_cluster(source.range(10, 50), 10);
      // register access while the core is in reset
      expect_register(ADDRESS_ID, ID_VALUE, '1);
      expect_register(ADDRESS_STATUS, 32'h2, 32'h2);
      expect_register(ADDRESS_RAYS, 32'h0, '1);
      csr_write(ADDRESS_CONTROL, 32'h1);
      expect_register(ADDRESS_CONTROL, 32'h1, '1);
      drain();
      check_counters();
      if (check_first_access)
        fail("first access after core reset never checked");
    end

    // a record cut, a group cut and both, then a record tail sent on after the reset
    for (int variant = 0; variant < 4; variant++)
      cut_reset(variant != 1, variant != 0, variant == 3, 1 + variant);
  endtask

  // A full batch, a short batch and then a new batch in the first batch's slot, either at once,
  // so that it loads while the short batch runs, or after an idle gap. Every ray must get one hit
  // record and no other may appear, and the ray port must stay ready through the gap.
  task automatic send_aimed_cluster(int ray_count);
    record_builder builder;
    cluster_model cluster;
    ray_t rays[$];
    builder = stimulus.random_builder(source.range(24, MAX_VERTICES), source.range(20, 60), 5);
    cluster = stimulus.model_of(builder);
    for (int index = 0; index < ray_count; index++)
      rays.push_back(stimulus.cluster_ray(cluster, 5));
    send_cluster(builder, rays);
  endtask

  task automatic test_short_batches();
    int short_sizes[$];
    int last_hit;
    short_sizes = '{8, 1, 31};
    set_knobs(0, 0, 100, 0);
    foreach (short_sizes[round])
      for (int gap = 0; gap < 2; gap++) begin
        send_aimed_cluster(32);
        send_aimed_cluster(short_sizes[round]);
        if (gap) begin
          last_hit = received_hits + expected_queue.size();
          while (received_hits < last_hit)
            @(negedge core_clk);
          @(negedge core_clk);
          idle_ready_check = 1;
          // in every other gap the next record arrives while its rays wait
          if (round % 2 == 0) begin
            ray_hold = 1;
            send_aimed_cluster(32);
          end
          wait_cycles(1000 + source.range(0, 100));
          idle_ready_check = 0;
          if (round % 2 == 0)
            ray_hold = 0;
          else
            send_aimed_cluster(32);
        end else begin
          send_aimed_cluster(32);
        end
        $display("short batch of %0d rays, %s, queued at cycle %0d", short_sizes[round],
                 gap ? "gap before the next batch" : "next batch at once", cycle);
      end
    drain();
    // any hit record from here on is unexpected
    wait_cycles(1000);
  endtask

  task automatic test_cfg_reset();
    int accepted_before;
    set_knobs(10, 10, 80, 0);

    // a cfg reset alone leaves the core traffic running
    for (int index = 0; index < 8; index++)
      send_random_cluster(source.range(20, 60), 10);
    while (received_hits < 30)
      @(negedge core_clk);
    cfg_reset(20);
    drain();
    check_counters();

    // CONTROL returns to enable 1 while and after the reset
    for (int index = 0; index < 6; index++)
      send_random_cluster(source.range(20, 60), 10);
    while (received_hits < 150)
      @(negedge core_clk);
    write_accept_cycle = 64'h7fff_ffff_ffff;
    ports_blocked = 1;
    csr_write(ADDRESS_CONTROL, 32'h0);
    wait_cycles(100);
    ports_blocked = 0;
    accepted_before = accepted_rays + accepted_clusters;
    cfg_reset(60);
    if (accepted_rays + accepted_clusters == accepted_before)
      fail("no transfer accepted during the cfg reset although CONTROL reads its default");
    expect_register(ADDRESS_CONTROL, 32'h1, '1);
    drain();
    check_counters();
  endtask

  // cfg_rst_n low for the given cfg cycles, with requests offered early in the reset and again
  // from the cycle after edge 0, which the slave must accept at edge 2
  task automatic cfg_reset(int low_cycles);
    cfg_drive_point();
    cfg_rst_n = 1'b0;
    csr_bready = 1'b0;
    csr_rready = 1'b0;
    csr_awvalid = 1'b1;
    csr_wvalid = 1'b1;
    csr_awaddr = ADDRESS_CONTROL;
    csr_wdata = 32'h0;
    csr_arvalid = 1'b1;
    csr_araddr = ADDRESS_ID;
    for (int index = 0; index < low_cycles; index++) begin
      cfg_sample_point();
      if (index >= 1 && (csr_awready || csr_wready || csr_arready || csr_bvalid || csr_rvalid))
        fail("AXI handshake signal high during cfg reset");
      cfg_drive_point();
      if (index == low_cycles - 3) begin
        csr_awvalid = 1'b0;
        csr_wvalid = 1'b0;
        csr_arvalid = 1'b0;
      end
    end
    cfg_rst_n = 1'b1;

    // edge 0 ends this cycle
    cfg_sample_point();
    if (csr_awready || csr_wready || csr_arready || csr_bvalid || csr_rvalid)
      fail("AXI handshake signal high in the last cycle of cfg reset");
    cfg_drive_point();
    csr_awvalid = 1'b1;
    csr_wvalid = 1'b1;
    csr_awaddr = ADDRESS_ERROR;
    csr_wdata = 32'h0;
    csr_arvalid = 1'b1;
    csr_araddr = ADDRESS_CONTROL;
    cfg_sample_point();
    if (csr_awready || csr_wready || csr_arready)
      fail("AXI ready high between edges 0 and 1 after cfg reset");
    cfg_drive_point();
    cfg_sample_point();
    if (!(csr_awready && csr_wready && csr_arready))
      fail($sformatf("request offered after cfg reset not accepted at edge 2 (aw %0d w %0d ar %0d)",
                     csr_awready, csr_wready, csr_arready));
    cfg_drive_point();
    csr_awvalid = 1'b0;
    csr_wvalid = 1'b0;
    csr_arvalid = 1'b0;
    csr_bready = 1'b1;
    csr_rready = 1'b1;
    cfg_sample_point();
    if (!csr_bvalid || !csr_rvalid || csr_rdata != 32'h1)
      fail($sformatf("responses after cfg reset: bvalid %0d rvalid %0d CONTROL %08h (expected 1)",
                     csr_bvalid, csr_rvalid, csr_rdata));
    cfg_drive_point();
    csr_bready = 1'b0;
    csr_rready = 1'b0;
  endtask

  task automatic test_registers();
    logic [31:0] old_value;
    logic [11:0] unmapped[$];
    ray_t rays[$];
    record_builder builders[$];
    int accepted_before;
    set_knobs(0, 0, 100, 0);

    // reset values
    expect_register(ADDRESS_ID, ID_VALUE, '1);
    expect_register(ADDRESS_CONTROL, 32'h1, '1);
    expect_register(ADDRESS_STATUS, 32'h0, 32'hF);
    expect_register(ADDRESS_ERROR, 32'h0, '1);
    expect_register(ADDRESS_TILES, 32'(TILE_COUNT), '1);
    check_counters();

    // unmapped addresses and read-only registers
    unmapped = '{12'h024, 12'h028, 12'h100, 12'h800, 12'hFFC, 12'h3F0, 12'h005, 12'h006, 12'h007};
    foreach (unmapped[index]) begin
      csr_write(unmapped[index], (index % 2 == 0) ? 32'hFFFF_FFFF : 32'h0);
      expect_register(unmapped[index], 32'h0, '1);
    end
    expect_register(ADDRESS_CONTROL, 32'h1, '1);
    csr_write(ADDRESS_CONTROL, 32'hFFFF_FFFF);
    expect_register(ADDRESS_CONTROL, 32'h1, '1);
    csr_write(ADDRESS_ID, 32'h0);
    csr_write(ADDRESS_TILES, 32'h0);
    csr_write(ADDRESS_RAYS, 32'h1234);
    expect_register(ADDRESS_ID, ID_VALUE, '1);
    expect_register(ADDRESS_TILES, 32'(TILE_COUNT), '1);
    expect_register(ADDRESS_CONTROL, 32'h1, '1);
    check_counters();

    // the misaligned addresses beside CONTROL and ERROR, with data that would change them
    set_error_bits();
    for (int offset = 1; offset < 4; offset++) begin
      csr_write(ADDRESS_CONTROL + 12'(offset), 32'h0);
      csr_write(ADDRESS_ERROR + 12'(offset), 32'hFFFF_FFFF);
      expect_register(ADDRESS_ERROR + 12'(offset), 32'h0, '1);
    end
    expect_register(ADDRESS_CONTROL, 32'h1, '1);
    expect_register(ADDRESS_ERROR, 32'h3, '1);
    csr_write(ADDRESS_ERROR, 32'h3);
    expected_error = '0;
    expect_register(ADDRESS_ERROR, 32'h0, '1);

    // some traffic, then every counter
    set_knobs(20, 20, 60, 0);
    for (int index = 0; index < 4; index++)
      send_random_cluster(source.range(10, 40), 10);
    wait_cycles(60);
    expect_register(ADDRESS_STATUS, 32'h1, 32'h1);
    drain();
    expect_register(ADDRESS_STATUS, 32'h0, 32'hF);
    check_counters();

    // enable 0 holds both input ports
    write_accept_cycle = 64'h7fff_ffff_ffff;
    ports_blocked = 1;
    csr_write(ADDRESS_CONTROL, 32'h0);
    expect_register(ADDRESS_CONTROL, 32'h0, '1);
    for (int index = 0; index < 3; index++)
      send_random_cluster(source.range(10, 40), 10);
    accepted_before = accepted_rays + accepted_clusters;
    wait_cycles(300);
    if (accepted_rays + accepted_clusters != accepted_before)
      fail("transfer accepted while CONTROL.enable is 0");
    ports_blocked = 0;
    csr_write(ADDRESS_CONTROL, 32'h1);
    drain();
    check_counters();

    // a read and a write of CONTROL at the same edge: the read returns the old value
    fork
      csr_write(ADDRESS_CONTROL, 32'h0);
      csr_read(ADDRESS_CONTROL, old_value);
    join
    if (write_accept_cycle != read_accept_cycle)
      fail("same-edge read and write were accepted at different edges");
    if (old_value != 32'h1)
      fail($sformatf("same-edge read of CONTROL gives %08h, expected the old value 1", old_value));
    expect_register(ADDRESS_CONTROL, 32'h0, '1);
    fork
      csr_write(ADDRESS_CONTROL, 32'h1);
      csr_read(ADDRESS_CONTROL, old_value);
    join
    if (old_value != 32'h0)
      fail($sformatf("same-edge read of CONTROL gives %08h, expected the old value 0", old_value));
    expect_register(ADDRESS_CONTROL, 32'h1, '1);

    // both ray slots full: 64 rays whose record is held back
    set_knobs(0, 0, 100, 0);
    fill_hold = 1;
    builders.delete();
    for (int index = 0; index < 5; index++)
      builders.push_back(stimulus.normal_builder());
    rays.delete();
    for (int index = 0; index < 64; index++)
      rays.push_back(stimulus.cluster_ray(stimulus.model_of(builders[0]), 10));
    send_cluster(builders[0], rays);
    wait_cycles(200);
    expect_register(ADDRESS_STATUS, 32'h9, 32'hF);

    // both record banks full: four more records whose rays are held back
    ray_hold = 1;
    for (int index = 1; index < 5; index++) begin
      rays.delete();
      for (int ray = 0; ray < 8; ray++)
        rays.push_back(stimulus.cluster_ray(stimulus.model_of(builders[index]), 10));
      send_cluster(builders[index], rays);
    end
    fill_hold = 0;
    while (expected_queue.size() > 32)
      @(negedge core_clk);
    wait_cycles(600);
    expect_register(ADDRESS_STATUS, 32'h5, 32'hF);
    ray_hold = 0;
    drain();
    expect_register(ADDRESS_STATUS, 32'h0, 32'hF);
    check_counters();
  endtask

  // Arithmetic corners: saturated shears, tiny determinants, random shapes, and determinants
  // whose reciprocal is close to a truncation step, each seen by rays at large t
  task automatic test_arithmetic();
    corner_builder corners;
    record_builder builder;
    ray_t rays[$];
    int sizes[$];
    int mantissas[$];
    int lead;
    int hits;
    int saturated_hits;
    set_knobs(0, 0, 100, 0);
    corners = new(source);
    corners.truncation_mantissas(mantissas);
    $display("%0d mantissas near a truncation step of the reciprocal", mantissas.size());

    // 4 saturated shear clusters, 24 of tiny determinants, 8 up to 400, 16 of random shapes,
    // then the mantissas four at a time
    saturated_hits = 0;
    for (int index = 0; index < 52 + (mantissas.size() + 3) / 4; index++) begin
      sizes.delete();
      if (index < 4) begin
        corners.saturated_cluster(builder, rays, hits);
        saturated_hits += hits;
      end else begin
        for (int triangle = 0; triangle < 4; triangle++) begin
          lead = source.range(15, 20);
          if (index < 28)
            sizes.push_back((4 * (index - 4) + triangle) % 64 + 1);
          else if (index < 36)
            sizes.push_back(source.range(65, 400));
          else if (index < 52)
            sizes.push_back(source.chance(50) ? 0 : source.range(1, 1 << source.range(1, 21)));
          else if (4 * (index - 52) + triangle < mantissas.size())
            sizes.push_back((mantissas[4 * (index - 52) + triangle] << (lead - 15)) |
                            source.range(0, (1 << (lead - 15)) - 1));
        end
        corners.sized_cluster(sizes, index >= 52 || source.chance(50), builder, rays);
      end
      send_cluster(builder, rays);
    end
    $display("saturated shear clusters: %0d hits of 128 rays", saturated_hits);
    if (saturated_hits < 64)
      fail("too few hits in the saturated shear clusters");
    drain();
  endtask

  // Strips that end at every position of a segment, and rays that end on every tile, the last
  // two included, early and late in a pass
  task automatic test_segments();
    record_builder builder;
    cluster_model cluster;
    ray_t rays[$];
    logic [1:0] kinds[$];
    int length_sets[$][$];
    int targets[$];
    int ends_seen[TILE_COUNT];
    int tiles_seen[TILE_COUNT];
    int late_tiles_seen[TILE_COUNT];
    int vertex_total;
    int ray_count;
    int target;
    bit strip_end;
    hit_t result;
    set_knobs(10, 10, 90, 0);
    foreach (ends_seen[position]) begin
      ends_seen[position] = 0;
      tiles_seen[position] = 0;
      late_tiles_seen[position] = 0;
    end

    // strip lengths 1 to 2 TILE_COUNT, in clusters that stay within 66 vertices
    length_sets.delete();
    length_sets.push_back('{});
    for (int length = 1; length <= 2 * TILE_COUNT; length++) begin
      vertex_total = 0;
      foreach (length_sets[length_sets.size() - 1][strip])
        vertex_total += length_sets[length_sets.size() - 1][strip] + 2;
      if (vertex_total + length + 2 > MAX_VERTICES)
        length_sets.push_back('{});
      length_sets[length_sets.size() - 1].push_back(length);
    end

    foreach (length_sets[set]) begin
      builder = new();
      foreach (length_sets[set][strip]) begin
        kinds.delete();
        for (int index = 0; index < length_sets[set][strip]; index++)
          kinds.push_back(KIND_STRIP);
        stimulus.add_ribbon(builder, 100 + 40 * strip, 150 + 520 * strip, 800 + 300 * strip, 36, kinds, 0);
      end
      builder.fit_blocks(set % 2);
      cluster = stimulus.model_of(builder);
      if (cluster.rejected())
        fail($sformatf("segment case %0d: %s", set, cluster.summary()));

      // every strip end and every triangle on the last two tiles, then the rest in turn
      targets.delete();
      foreach (cluster.triangles[triangle]) begin
        strip_end = triangle == cluster.triangles.size() - 1 ||
                    cluster.triangles[triangle + 1].strip != cluster.triangles[triangle].strip;
        if (strip_end || cluster.triangles[triangle].tile >= TILE_COUNT - 2)
          targets.push_back(triangle);
      end
      ray_count = (targets.size() + 31) / 32 * 32 + 32;
      for (int index = 0; targets.size() < ray_count; index++)
        targets.push_back((index * 7) % cluster.triangles.size());

      rays.delete();
      foreach (targets[index]) begin
        target = targets[(index * 13) % targets.size()];
        if (stimulus.add_triangle_rays(cluster, target, 1, rays) == 0)
          fail($sformatf("segment case %0d: no ray ends on %s", set, cluster.triangle_text(target)));
      end

      foreach (rays[index]) begin
        result = cluster.trace(rays[index]);
        if (!result.hit)
          continue;
        target = int'(result.triangle);
        strip_end = target == cluster.triangles.size() - 1 ||
                    cluster.triangles[target + 1].strip != cluster.triangles[target].strip;
        tiles_seen[cluster.triangles[target].tile]++;
        if (index % 32 >= 16)
          late_tiles_seen[cluster.triangles[target].tile]++;
        if (strip_end)
          ends_seen[cluster.triangles[target].tile]++;
      end
      $display("segment case %0d: strips of %0d to %0d triangles, %0d triangles, %0d rays", set,
               length_sets[set][0], length_sets[set][length_sets[set].size() - 1], cluster.triangles.size(),
               rays.size());
      send_cluster(builder, rays);
    end
    drain();

    for (int position = 0; position < TILE_COUNT; position++) begin
      if (ends_seen[position] == 0)
        fail($sformatf("no ray hits a strip that ends at segment position %0d", position + 1));
      if (tiles_seen[position] == 0 || late_tiles_seen[position] == 0)
        fail($sformatf("tile %0d: %0d hits, %0d from late rays of a pass", position, tiles_seen[position],
                       late_tiles_seen[position]));
    end
    $display("hits on tiles %0d and %0d: %0d and %0d", TILE_COUNT - 2, TILE_COUNT - 1,
             tiles_seen[TILE_COUNT - 2], tiles_seen[TILE_COUNT - 1]);
  endtask

  // Each group is offered a swept number of cycles after the previous group's last ray, so the
  // ray port sees every cycle around the final writes of a last pass while the other slot loads.
  // Every third group also holds hit_ready low for a while, so final hits queue behind it.
  task automatic test_final_writes();
    record_builder builder;
    cluster_model cluster;
    ray_t rays[$];
    logic [1:0] kinds[$];
    int length;
    int delay;
    int resumed_before;
    set_knobs(0, 0, 100, 3);
    stall_length = 0;
    resumed_before = resumed_accepts;
    for (int trial = 0; trial < 104; trial++) begin
      builder = new();
      kinds.delete();
      length = (trial % 4 == 3) ? source.range(TILE_COUNT + 1, 3 * TILE_COUNT) : source.range(1, TILE_COUNT);
      for (int index = 0; index < length; index++)
        kinds.push_back(source.chance(30) ? KIND_FAN : KIND_STRIP);
      stimulus.add_ribbon(builder, source.range(100, 2500), source.range(100, 3500), source.range(200, 3500),
                          source.range(12, 40), kinds, source.range(0, 30));
      builder.fit_blocks(source.range(0, 1));
      cluster = stimulus.model_of(builder);
      rays.delete();
      for (int index = 0; index < ((trial % 8 == 5) ? source.range(20, 31) : 32); index++)
        rays.push_back(stimulus.cluster_ray(cluster, 10));

      // the record goes at once, the rays after the delay
      ray_hold = 1;
      send_cluster(builder, rays);
      delay = (trial % 4 == 3) ? source.range(0, 32 * ((length + TILE_COUNT - 1) / TILE_COUNT) + 100) : trial % 100;
      wait_cycles(delay);
      if (trial % 3 == 1)
        stall_length = source.range(1, 90);
      ray_hold = 0;
      while (ray_queue.size() > 0)
        @(negedge core_clk);
    end
    drain();
    $display("rays accepted in the cycle after a short ray_ready stall: %0d", resumed_accepts - resumed_before);
    if (resumed_accepts - resumed_before < 25)
      fail("too few rays accepted right after a short ray_ready stall");
  endtask

  // One-cycle core resets at a sweep of points in multi-pass traffic, each followed by traffic
  // offered from the first cycle after core_rst_n rises
  task automatic test_reset_pulses();
    record_builder builder;
    cluster_model cluster;
    ray_t rays[$];
    logic [1:0] kinds[$];
    set_knobs(0, 0, 100, 0);
    for (int round = 0; round < 6; round++) begin
      for (int index = 0; index < 4; index++) begin
        builder = new();
        kinds.delete();
        for (int triangle = 0; triangle < source.range(3 * TILE_COUNT, 64); triangle++)
          kinds.push_back(source.chance(20) ? KIND_FAN : KIND_STRIP);
        stimulus.add_ribbon(builder, source.range(100, 1500), source.range(100, 3000), source.range(500, 3000),
                            source.range(10, 40), kinds, source.range(0, 60));
        builder.fit_blocks(source.range(0, 2));
        cluster = stimulus.model_of(builder);
        rays.delete();
        for (int ray = 0; ray < 32; ray++)
          rays.push_back(stimulus.cluster_ray(cluster, 10));
        send_cluster(builder, rays);
      end
      while (received_hits < 40 + 150 * round)
        @(negedge core_clk);
      wait_cycles(5 * round + source.range(0, 4));
      $display("one-cycle core reset %0d at cycle %0d: %0d rays, %0d hits outstanding", round, cycle,
               ray_queue.size(), expected_queue.size());
      check_first_access = 1;
      core_reset(1);
      for (int index = 0; index < 3; index++)
        send_random_cluster(source.range(10, 40), 10);
      drain();
      check_counters();
      if (check_first_access)
        fail("first access after a one-cycle core reset never checked");
    end
  endtask

  // One-cycle core resets in the only pass of a one-segment batch, swept from its last ray to
  // past its final hits. Single-ray batches follow from the first cycle after the reset, so a
  // final hit of the dropped batch that reached the hit memory late would take a tag write or
  // hold back a drain.
  task automatic test_pass_reset();
    record_builder builder;
    cluster_model cluster;
    ray_t rays[$];
    logic [1:0] kinds[$];
    set_knobs(0, 0, 100, 0);
    for (int round = 0; round < 30; round++) begin
      builder = new();
      kinds.delete();
      for (int triangle = 0; triangle < source.range(2, TILE_COUNT); triangle++)
        kinds.push_back(source.chance(30) ? KIND_FAN : KIND_STRIP);
      stimulus.add_ribbon(builder, source.range(100, 2500), source.range(100, 3500), source.range(200, 3500),
                          source.range(12, 40), kinds, source.range(0, 30));
      builder.fit_blocks(source.range(0, 1));
      cluster = stimulus.model_of(builder);
      rays.delete();
      for (int ray = 0; ray < 32; ray++)
        rays.push_back(stimulus.cluster_ray(cluster, 10));
      send_cluster(builder, rays);
      while (ray_queue.size() > 0)
        @(negedge core_clk);
      wait_cycles(3 * round);
      check_first_access = 1;
      core_reset(1);
      for (int index = 0; index < 4; index++)
        send_random_cluster(1, 10);
      drain();
      check_counters();
      if (check_first_access)
        fail("first access after a core reset in the last pass never checked");
    end
  endtask

  // Shift mode. The RTL has no chains and holds scan_out at 0, while a netlist passes scan_in[c]
  // to scan_out[c] through its chain, inverted or not, so every chain must show one or the other.
  // Chain 8 shifts on cfg_clk. The bench then takes both resets, as at power-up, and runs traffic
  // with scan_in still toggling.
  localparam int CORE_CHAINS = 8;
  localparam int SHIFT_CYCLES = 6000;
  localparam int SHIFT_WINDOW = 256;

  function automatic bit chain_seen(bit shifted_in[$], bit shifted_out[$], int chain);
    int count;
    bit zero;
    bit copy;
    count = shifted_out.size();
    zero = 1;
    for (int sample = count - SHIFT_WINDOW; sample < count; sample++)
      if (shifted_out[sample])
        zero = 0;
    if (zero) begin
      $display("scan chain %0d: scan_out held at 0", chain);
      return 1;
    end
    for (int length = 1; length <= count - SHIFT_WINDOW; length++)
      for (int inverted = 0; inverted < 2; inverted++) begin
        copy = 1;
        for (int sample = count - SHIFT_WINDOW; sample < count && copy; sample++)
          if (shifted_out[sample] != (shifted_in[sample - length] ^ 1'(inverted)))
            copy = 0;
        if (copy) begin
          if (inverted)
            $display("scan chain %0d: %0d flip-flops, inverted", chain, length);
          else
            $display("scan chain %0d: %0d flip-flops", chain, length);
          return 1;
        end
      end
    return 0;
  endfunction

  task automatic test_scan();
    bit core_in[CORE_CHAINS][$];
    bit core_out[CORE_CHAINS][$];
    bit cfg_in[$];
    bit cfg_out[$];
    bit drained;
    drain();
    set_knobs(0, 0, 0, 0);
    judging = 0;
    wait_cycles(2);
    scan_en = 1'b1;

    // samples at each falling edge of core_clk, and at those in the high phase of cfg_clk for chain 8
    for (int shift = 0; shift < SHIFT_CYCLES; shift++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CORE_CHAINS; chain++) begin
        core_out[chain].push_back(scan_out[chain]);
        scan_in[chain] = source.chance(50);
        core_in[chain].push_back(scan_in[chain]);
      end
      if (cfg_clk) begin
        cfg_out.push_back(scan_out[CORE_CHAINS]);
        scan_in[CORE_CHAINS] = source.chance(50);
        cfg_in.push_back(scan_in[CORE_CHAINS]);
      end
    end
    for (int chain = 0; chain < CORE_CHAINS; chain++)
      if (!chain_seen(core_in[chain], core_out[chain], chain))
        fail($sformatf("scan_out[%0d] is neither 0 nor scan_in[%0d] through a chain", chain, chain));
    if (!chain_seen(cfg_in, cfg_out, CORE_CHAINS))
      fail($sformatf("scan_out[%0d] is neither 0 nor scan_in[%0d] through a chain", CORE_CHAINS, CORE_CHAINS));

    scan_en = 1'b0;
    @(negedge core_clk);
    core_reset(10);
    judging = 1;
    cfg_reset(20);
    while (core_reset_request || core_release_edge < FIRST_EDGE_AFTER_RESET)
      @(negedge core_clk);

    set_knobs(10, 10, 80, 0);
    for (int index = 0; index < 6; index++)
      send_random_cluster(source.range(10, 40), 10);
    drained = 0;
    fork
      begin
        drain();
        drained = 1;
      end
      while (!drained) begin
        @(negedge core_clk);
        scan_in = 9'(source.next());
      end
    join
    scan_in = '0;
    check_counters();
  endtask

  int counter_moves;

  // Counter and ERROR reads back to back while the counts change. A read must hold every event
  // at least four cycles before its acceptance edge and none after it, and a sticky bit that a
  // read has shown stays set.
  task automatic check_counter_read(logic [11:0] address, int history[64], int value);
    longint edge_cycle;
    edge_cycle = read_accept_cycle + 1;
    if (value < history[(edge_cycle - 4) % 64] || value > history[edge_cycle % 64])
      fail($sformatf("register %03h reads %0d, expected %0d to %0d", address, value,
                     history[(edge_cycle - 4) % 64], history[edge_cycle % 64]));
    if (history[(edge_cycle - 4) % 64] != history[edge_cycle % 64])
      counter_moves++;
  endtask

  task automatic test_counters();
    record_builder builder;
    cluster_model cluster;
    ray_t rays[$];
    logic [31:0] value;
    logic [11:0] address;
    int reads;
    bit error_shown;
    int bad_record_beat;
    set_knobs(10, 10, 60, 0);
    for (int index = 0; index < 16; index++) begin
      if (index == 6) begin
        // a malformed record, whose bit a read may show only after its first beat is accepted
        bad_record_beat = accepted_beats + fill_queue.size() + 1;
        builder = stimulus.normal_builder();
        builder.codes[source.range(1, builder.codes.size() - 1)][15:14] = 2'b00;
        cluster = stimulus.model_of(builder);
        rays.delete();
        for (int ray = 0; ray < 12; ray++)
          rays.push_back(stimulus.cluster_ray(cluster, 10));
        send_cluster(builder, rays);
      end else begin
        // one or two passes, so that hits leave often
        builder = stimulus.random_builder(source.range(9, MAX_VERTICES), source.range(4, 20), 10);
        cluster = stimulus.model_of(builder);
        rays.delete();
        for (int ray = 0; ray < source.range(20, 40); ray++)
          rays.push_back(stimulus.cluster_ray(cluster, 10));
        send_cluster(builder, rays);
      end
    end

    reads = 0;
    counter_moves = 0;
    error_shown = 0;
    while (expected_queue.size() > 0 && reads < 600) begin
      case (reads % 5)
        0: address = ADDRESS_CLUSTERS;
        1: address = ADDRESS_RAYS;
        2: address = ADDRESS_HITS;
        3: address = ADDRESS_STALLS;
        default: address = ADDRESS_ERROR;
      endcase
      csr_read(address, value);
      case (reads % 5)
        0: check_counter_read(address, clusters_history, int'(value));
        1: check_counter_read(address, rays_history, int'(value));
        2: check_counter_read(address, hits_history, int'(value));
        3: check_counter_read(address, stalls_history, int'(value));
        default: begin
          if (value[0] && accepted_beats < bad_record_beat)
            fail("ERROR.MALFORMED set before the malformed record arrived");
          if (error_shown && !value[0])
            fail("ERROR.MALFORMED cleared without a write");
          error_shown = value[0];
        end
      endcase
      reads++;
    end
    drain();
    $display("%0d register reads, %0d while the count moved", reads, counter_moves);
    if (counter_moves < 20)
      fail("too few counter reads while the count moved");
    if (!error_shown)
      fail("ERROR.MALFORMED never read as set");
    check_counters();
    csr_write(ADDRESS_ERROR, 32'(expected_error));
    expected_error = '0;
  endtask

  // rays of the closed batches whose records are complete, which must drain with the ports closed
  function automatic int runnable_rays();
    int count;
    count = 0;
    foreach (closed_rays[index])
      if (closed_groups[index] < accepted_clusters)
        count = closed_rays[index];
    return count;
  endfunction

  // CONTROL.enable written to 0 while batches run: no transfer from E + 2 on, every closed batch
  // of a complete record still drains, and the ports take traffic again after a write of 1
  task automatic test_enable();
    int sent_before;
    int accepted_before;
    int wanted;
    int runnable;
    longint start;
    set_knobs(0, 0, 100, 0);
    for (int round = 0; round < 3; round++) begin
      for (int index = 0; index < 6; index++)
        send_random_cluster(source.range(20, 64), 10);
      wanted = received_hits + 10 + 40 * round;
      while (received_hits < wanted)
        @(negedge core_clk);
      wait_cycles(source.range(0, 40));
      write_accept_cycle = 64'h7fff_ffff_ffff;
      ports_blocked = 1;
      csr_write(ADDRESS_CONTROL, 32'h0);
      wait_cycles(2);
      sent_before = sent_hits;
      accepted_before = accepted_rays + accepted_beats;
      runnable = runnable_rays();
      if (sent_hits >= runnable)
        fail("no batch was running when the port was disabled");
      start = cycle;
      while (sent_hits < runnable && cycle - start < 4000)
        @(negedge core_clk);
      if (sent_hits != runnable)
        fail($sformatf("with enable 0, %0d hits of closed batches left, %0d expected",
                       sent_hits - sent_before, runnable - sent_before));
      wait_cycles(100);
      if (accepted_rays + accepted_beats != accepted_before)
        fail("transfer accepted while CONTROL.enable is 0");
      if (hit_valid)
        fail("hit offered with every closed batch drained and the ports disabled");
      $display("enable 0 at cycle %0d: %0d hits drained, %0d rays and %0d beats held", write_accept_cycle,
               sent_hits - sent_before, ray_queue.size(), fill_queue.size());
      ports_blocked = 0;
      csr_write(ADDRESS_CONTROL, 32'h1);
      // a short off and on while the traffic resumes
      if (round == 2) begin
        wait_cycles(source.range(20, 200));
        csr_write(ADDRESS_CONTROL, 32'h0);
        csr_write(ADDRESS_CONTROL, 32'h1);
      end
      drain();
      check_counters();
    end
  endtask

  // Records sent back to back, whose fill and decode times are swept against each other, so that
  // a record fills one bank while the decoder frees the other
  task automatic test_banks();
    record_builder builder;
    cluster_model cluster;
    ray_t rays[$];
    set_knobs(0, 0, 100, 0);
    for (int index = 0; index < 40; index++) begin
      builder = stimulus.random_builder(source.range(9, MAX_VERTICES), source.range(8, 128), source.range(5, 60));
      builder.tail_words = (index * 11) % 90;
      cluster = stimulus.model_of(builder);
      rays.delete();
      for (int ray = 0; ray < source.range(1, 6); ray++)
        rays.push_back(stimulus.cluster_ray(cluster, 10));
      send_cluster(builder, rays);
    end
    drain();
  endtask

  // a malformed record and an overflowed one, a ray each, drained, so that ERROR reads 3
  task automatic set_error_bits();
    record_builder builder;
    builder = stimulus.normal_builder();
    builder.codes[source.range(1, builder.codes.size() - 1)][15:14] = 2'b00;
    send_cluster(builder, '{stimulus.random_ray()});
    builder = stimulus.normal_builder();
    send_cluster(builder, '{stimulus.random_ray()}, 260);
    drain();
    expect_register(ADDRESS_ERROR, 32'h3, '1);
  endtask

  // what a read of each register returns while the block is quiet
  function automatic logic [31:0] quiet_value(logic [11:0] address, bit enable, logic [3:0] status);
    case (address)
      ADDRESS_ID: return ID_VALUE;
      ADDRESS_CONTROL: return 32'(enable);
      ADDRESS_STATUS: return 32'(status);
      ADDRESS_ERROR: return 32'(expected_error);
      ADDRESS_CLUSTERS: return 32'(accepted_clusters);
      ADDRESS_RAYS: return 32'(accepted_rays);
      ADDRESS_HITS: return 32'(sent_hits);
      ADDRESS_STALLS: return 32'(stall_cycles);
      default: return 32'(TILE_COUNT);
    endcase
  endfunction

  task automatic meet_other_register(logic [11:0] write_address, logic [31:0] data, logic [11:0] read_address,
                                     logic [31:0] expected);
    logic [31:0] value;
    fork
      csr_write(write_address, data);
      csr_read(read_address, value);
    join
    if (write_accept_cycle != read_accept_cycle)
      fail($sformatf("write of %03h and read of %03h accepted at different edges", write_address, read_address));
    if (value !== expected)
      fail($sformatf("read of %03h at the edge of a write of %08h to %03h gives %08h, expected %08h",
                     read_address, data, write_address, value, expected));
  endtask

  // A record whose rays are held keeps STATUS.busy at 1 while the pairs run
  task automatic hold_one_record();
    ray_hold = 1;
    send_random_cluster(4, 10);
    wait_cycles(300);
  endtask

  // CONTROL and ERROR each written at the edge at which every other register is read. Traffic,
  // both error bits and a held record give every register a value of its own first.
  task automatic test_register_pairs();
    logic [11:0] others[$];
    bit enable;
    int cleared;
    set_knobs(10, 10, 60, 0);
    for (int index = 0; index < 4; index++)
      send_random_cluster(source.range(10, 40), 10);
    drain();
    set_knobs(0, 0, 100, 0);

    // CONTROL, enable toggled at every pair
    set_error_bits();
    hold_one_record();
    enable = 1;
    others = '{ADDRESS_ID, ADDRESS_STATUS, ADDRESS_ERROR, ADDRESS_CLUSTERS, ADDRESS_RAYS, ADDRESS_HITS,
               ADDRESS_STALLS, ADDRESS_TILES};
    foreach (others[index]) begin
      meet_other_register(ADDRESS_CONTROL, {31'(source.next()), !enable}, others[index],
                          quiet_value(others[index], enable, 4'h1));
      enable = !enable;
      expect_register(ADDRESS_CONTROL, 32'(enable), '1);
    end
    if (!enable)
      csr_write(ADDRESS_CONTROL, 32'h1);
    expect_register(ADDRESS_ERROR, 32'h3, '1);
    ray_hold = 0;
    drain();

    // ERROR, one bit cleared at every pair, with CONTROL at 0 for its own pair
    others = '{ADDRESS_ID, ADDRESS_CONTROL, ADDRESS_STATUS, ADDRESS_CLUSTERS, ADDRESS_RAYS, ADDRESS_HITS,
               ADDRESS_STALLS, ADDRESS_TILES};
    foreach (others[index]) begin
      cleared = index % 2;
      if (cleared == 0) begin
        set_error_bits();
        hold_one_record();
      end
      enable = others[index] != ADDRESS_CONTROL;
      if (!enable)
        csr_write(ADDRESS_CONTROL, 32'h0);
      meet_other_register(ADDRESS_ERROR, {30'(source.next()), 2'(1 << cleared)}, others[index],
                          quiet_value(others[index], enable, 4'h1));
      expected_error[cleared] = 1'b0;
      expect_register(ADDRESS_ERROR, 32'(expected_error), '1);
      if (!enable)
        csr_write(ADDRESS_CONTROL, 32'h1);
      if (cleared == 1) begin
        ray_hold = 0;
        drain();
      end
    end
  endtask

  // One trial of the ERROR clear sweep. The record is sent up to its last beat, and once the block
  // is quiet the beat and the clearing write are released so that the clear acts offset cycles
  // after the beat's edge. Returns the bit as read after the record's ray has drained.
  task automatic error_clear_trial(word_queue_t words, int error_bit, int offset, output bit still_set,
                                   output longint clear_offset);
    int release_steps;
    int write_waits;
    logic [31:0] value;
    fill_stop_at = accepted_beats + fill_queue.size() + words.size() - 1;
    send_words(words, '{stimulus.random_ray()});
    while (accepted_beats != fill_stop_at)
      @(negedge core_clk);
    wait_cycles(20);

    // from a cfg_clk falling edge, the beat is accepted release_steps + 1 cycles later and the
    // clear acts 2 write_waits + 6 cycles later
    if (offset >= 5) begin
      release_steps = (offset - 5) % 2;
      write_waits = (offset - 5 + release_steps) / 2;
    end else begin
      release_steps = 5 - offset;
      write_waits = 0;
    end
    cfg_drive_point();
    fork
      begin
        repeat (release_steps) begin
          @(posedge core_clk);
          #(period_ns / 8.0);
        end
        fill_stop_at = -1;
      end
      begin
        repeat (write_waits)
          @(negedge cfg_clk);
        csr_write(ADDRESS_ERROR, 32'(1 << error_bit));
      end
    join
    while (fill_queue.size() > 0)
      @(negedge core_clk);
    clear_offset = write_accept_cycle + 2 - fill_accept_cycle;

    drain();
    csr_read(ADDRESS_ERROR, value);
    still_set = value[error_bit];
    if (value[1 - error_bit])
      fail($sformatf("ERROR reads %08h in a sweep of bit %0d", value, error_bit));
    if (still_set)
      csr_write(ADDRESS_ERROR, 32'(1 << error_bit));
    expected_error = '0;
    expect_register(ADDRESS_ERROR, 32'h0, '1);
  endtask

  // Where the error event falls, in cycles after the last beat's edge, from ERROR reads back to
  // back. A read holds every event four cycles before its acceptance edge and none after it.
  task automatic error_event_window(word_queue_t words, int error_bit, output int first, output int last);
    logic [31:0] value;
    int read_edge;
    fill_stop_at = accepted_beats + fill_queue.size() + words.size() - 1;
    send_words(words, '{stimulus.random_ray()});
    while (accepted_beats != fill_stop_at)
      @(negedge core_clk);
    wait_cycles(20);
    cfg_drive_point();
    fill_stop_at = -1;
    first = -2;
    last = -1;
    value = '0;
    for (int reads = 0; reads < 200 && !value[error_bit]; reads++) begin
      csr_read(ADDRESS_ERROR, value);
      read_edge = int'(read_accept_cycle + 1 - fill_accept_cycle);
      if (value[error_bit])
        last = read_edge;
      else
        first = read_edge - 3;
    end
    if (last < 0)
      fail($sformatf("ERROR[%0d] never set by its record", error_bit));
    drain();
    csr_write(ADDRESS_ERROR, 32'(1 << error_bit));
    expected_error = '0;
    expect_register(ADDRESS_ERROR, 32'h0, '1);
  endtask

  // ERROR clears swept one core_clk cycle at a time across the edge at which a malformed and an
  // overflowed record set their bits. At the ports a clear at or before the event leaves the bit
  // set and a later one clears it. The edge where both meet cannot be seen at the ports, so an RTL
  // run of this test with the error clear checker bound to the register slave judges it.
  task automatic test_error_clears();
    record_builder builder;
    word_queue_t words[2];
    int first;
    int last;
    int last_set;
    bit still_set;
    bit cleared_seen;
    longint clear_offset;
    set_knobs(0, 0, 100, 0);

    builder = stimulus.normal_builder();
    builder.codes[source.range(1, builder.codes.size() - 1)][15:14] = 2'b00;
    words[0] = builder.encode(source);
    builder = stimulus.normal_builder();
    builder.total_beats = 260;
    words[1] = builder.encode(source);

    for (int error_bit = 0; error_bit < 2; error_bit++) begin
      error_event_window(words[error_bit], error_bit, first, last);
      first = first - 1;
      last = last + 1;
      last_set = first - 1;
      cleared_seen = 0;
      for (int offset = first; offset <= last; offset++) begin
        error_clear_trial(words[error_bit], error_bit, offset, still_set, clear_offset);
        if (clear_offset != offset)
          fail($sformatf("ERROR[%0d] clear acted %0d cycles after the last beat, meant %0d", error_bit,
                         clear_offset, offset));
        if (still_set && cleared_seen)
          fail($sformatf("ERROR[%0d] set after a clear %0d cycles after the last beat, cleared after an earlier one",
                         error_bit, offset));
        if (still_set)
          last_set = offset;
        else
          cleared_seen = 1;
      end
      if (last_set < first || !cleared_seen)
        fail($sformatf("ERROR[%0d]: the sweep from %0d to %0d never crosses the error event", error_bit, first, last));
      $display("ERROR[%0d]: clears %0d to %0d cycles after the last beat leave the bit set, %0d to %0d clear it",
               error_bit, first, last_set, last_set + 1, last);
    end
  endtask

  // a well-formed record and its rays
  task automatic send_good_cluster(int ray_count);
    record_builder builder;
    cluster_model cluster;
    ray_t rays[$];
    builder = stimulus.normal_builder();
    cluster = stimulus.model_of(builder);
    for (int index = 0; index < ray_count; index++)
      rays.push_back(stimulus.cluster_ray(cluster, 10));
    send_cluster(builder, rays);
  endtask

  // Every strobe pattern on CONTROL and on ERROR, each with a read of the same register at the
  // write's edge, then strobed writes while batches run
  task automatic test_strobes();
    record_builder builder;
    logic [31:0] value;
    logic [3:0] strobes[$];
    bit lands;
    bit enable;
    int strobe;
    int accepted_before;
    set_knobs(0, 0, 100, 0);

    // CONTROL from 1 and from 0
    for (int pattern = 0; pattern < 32; pattern++) begin
      strobe = pattern % 16;
      enable = pattern < 16;
      lands = write_lands(4'(strobe));
      csr_write(ADDRESS_CONTROL, 32'(enable), 4'hF);
      fork
        csr_write(ADDRESS_CONTROL, {31'(source.next()), !enable}, strobe);
        csr_read(ADDRESS_CONTROL, value);
      join
      if (write_accept_cycle != read_accept_cycle)
        fail("CONTROL write and read accepted at different edges");
      if (value != 32'(enable))
        fail($sformatf("strobes %b: CONTROL read at the edge of its write gives %08h, expected %0d", 4'(strobe),
                       value, enable));
      expect_register(ADDRESS_CONTROL, 32'(lands ? !enable : enable), '1);
    end
    csr_write(ADDRESS_CONTROL, 32'h1, 4'hF);

    // ERROR with both bits set, clearing data in every lane
    for (strobe = 0; strobe < 16; strobe++) begin
      lands = write_lands(4'(strobe));
      if (expected_error != 2'b11)
        set_error_bits();
      fork
        csr_write(ADDRESS_ERROR, {30'(source.next()), 2'b11}, strobe);
        csr_read(ADDRESS_ERROR, value);
      join
      if (write_accept_cycle != read_accept_cycle)
        fail("ERROR write and read accepted at different edges");
      if (value != 32'h3)
        fail($sformatf("strobes %b: ERROR read at the edge of its clear gives %08h, expected 3", 4'(strobe), value));
      if (lands)
        expected_error = 2'b00;
      expect_register(ADDRESS_ERROR, 32'(expected_error), '1);
    end

    // ones above bit 1 clear nothing
    if (expected_error != 2'b11)
      set_error_bits();
    csr_write(ADDRESS_ERROR, 32'hFFFF_FFFC, 4'hF);
    expect_register(ADDRESS_ERROR, 32'h3, '1);
    csr_write(ADDRESS_ERROR, 32'h3, 4'hF);
    expected_error = 2'b00;
    expect_register(ADDRESS_ERROR, 32'h0, '1);

    // strobed writes of ERROR and of CONTROL.enable 0 while batches run
    strobes = '{4'b1110, 4'b0001, 4'b0000, 4'b1111, 4'b0010};
    foreach (strobes[round]) begin
      lands = write_lands(strobes[round]);
      builder = stimulus.normal_builder();
      builder.codes[source.range(1, builder.codes.size() - 1)][15:14] = 2'b00;
      send_cluster(builder, '{stimulus.random_ray(), stimulus.random_ray()});
      for (int index = 0; index < 4; index++)
        send_good_cluster(source.range(20, 64));
      value = '0;
      for (int reads = 0; reads < 200 && !value[0]; reads++)
        csr_read(ADDRESS_ERROR, value);
      if (!value[0])
        fail("ERROR.MALFORMED never set by its record");
      if (ray_queue.size() == 0)
        fail("strobed writes: no rays left to send");
      csr_write(ADDRESS_ERROR, {30'(source.next()), 2'b01}, strobes[round]);
      if (lands)
        expected_error[0] = 1'b0;
      expect_register(ADDRESS_ERROR, 32'(expected_error), '1);

      if (lands) begin
        write_accept_cycle = 64'h7fff_ffff_ffff;
        ports_blocked = 1;
      end
      csr_write(ADDRESS_CONTROL, {31'(source.next()), 1'b0}, strobes[round]);
      wait_cycles(2);
      accepted_before = accepted_rays + accepted_beats;
      wait_cycles(600);
      if (lands && accepted_rays + accepted_beats != accepted_before)
        fail($sformatf("strobes %b: transfer accepted after CONTROL.enable was written to 0", strobes[round]));
      if (!lands && accepted_rays + accepted_beats == accepted_before)
        fail($sformatf("strobes %b: no transfer after a write of CONTROL that does not land", strobes[round]));
      expect_register(ADDRESS_CONTROL, 32'(!lands), '1);
      $display("strobes %b during a batch: %0s, %0d rays and %0d beats left", strobes[round],
               lands ? "ports held" : "traffic goes on", ray_queue.size(), fill_queue.size());
      ports_blocked = 0;
      csr_write(ADDRESS_CONTROL, 32'h1, 4'hF);
      drain();
      check_counters();

      // A bit left set would hide the next round's event, whose clear would then come too early
      if (expected_error[0]) begin
        csr_write(ADDRESS_ERROR, 32'h1, 4'hF);
        expected_error[0] = 1'b0;
        expect_register(ADDRESS_ERROR, 32'h0, '1);
      end
    end
  endtask

  // Main sequence

  initial begin
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    ray_valid = 1'b0;
    ray_last = 1'b0;
    ray_data = '0;
    fill_valid = 1'b0;
    fill_last = 1'b0;
    fill_data = '0;
    hit_ready = 1'b0;
    csr_awvalid = 1'b0;
    csr_awaddr = '0;
    csr_awprot = '0;
    csr_wvalid = 1'b0;
    csr_wdata = '0;
    csr_wstrb = '0;
    csr_bready = 1'b0;
    csr_arvalid = 1'b0;
    csr_araddr = '0;
    csr_arprot = '0;
    csr_rready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    errors = 0;
    mismatches = 0;
    cycle = 0;
    judging = 0;
    next_tag = 1;
    fill_hold = 0;
    ray_hold = 0;
    fill_pending = 0;
    ray_pending = 0;
    fill_stop_at = -1;
    ray_stop_at = -1;
    fill_accept_cycle = 0;
    offer_at_reset = 0;
    idle_ready_check = 0;
    accepted_clusters = 0;
    accepted_beats = 0;
    accepted_rays = 0;
    sent_hits = 0;
    stall_cycles = 0;
    received_hits = 0;
    received_hit_flags = 0;
    reported_clusters = 0;
    expected_error = '0;
    core_reset_request = 0;
    core_reset_cycles = 0;
    core_release_edge = -1;
    in_reset = 0;
    check_first_access = 0;
    ports_blocked = 0;
    stall_length = 0;
    write_accept_cycle = 0;
    read_accept_cycle = 0;
    foreach (seen_late_tiles[tile])
      seen_late_tiles[tile] = 0;
    foreach (hits_history[index]) begin
      clusters_history[index] = 0;
      rays_history[index] = 0;
      hits_history[index] = 0;
      stalls_history[index] = 0;
    end
    hit_waiting = 0;
    hit_waiting_data = '0;
    ray_stall_length = 0;
    resumed_accepts = 0;
    batch_fill = 0;
    accepted_groups = 0;
    set_knobs(0, 0, 100, 0);

    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    source = new(longint'(seed) * 1000 + longint'(test_name.len()) + 64'(test_name[0]));
    stimulus = new(source);
    $display("test %s seed %0d", test_name, seed);

    // both resets together at start; nothing is judged before they have acted
    core_reset_cycles = 10;
    core_reset_request = 1;
    repeat (4) @(negedge core_clk);
    judging = 1;
    repeat (8) @(negedge cfg_clk);
    cfg_drive_point();
    cfg_rst_n = 1'b1;
    while (core_reset_request)
      @(negedge core_clk);
    wait_cycles(FIRST_EDGE_AFTER_RESET + 2);

    // a comma-separated list runs its tests one after the other
    begin
      string name;
      name = "";
      for (int index = 0; index <= test_name.len(); index++)
        if (index == test_name.len() || test_name[index] == ",") begin
          run_test(name);
          name = "";
        end else begin
          name = {name, string'(test_name[index])};
        end
    end
    check_counters();
    finish_run();
  end

  // Each test draws from its own seed, so that it sees the same stimulus alone or in a list.
  task automatic run_test(string name);
    source.reseed(longint'(seed) * 1000 + longint'(name.len()) + 64'(name[0]));
    case (name)
      "random": test_random();
      "workload": test_workload();
      "backpressure": test_backpressure();
      "groups": test_groups();
      "strips": test_strips();
      "short_batches": test_short_batches();
      "errors": test_errors();
      "core_reset": test_core_reset();
      "cfg_reset": test_cfg_reset();
      "registers": test_registers();
      "repeats": test_repeats();
      "status": test_status();
      "arithmetic": test_arithmetic();
      "segments": test_segments();
      "final_writes": test_final_writes();
      "reset_pulses": test_reset_pulses();
      "pass_reset": test_pass_reset();
      "scan": test_scan();
      "counters": test_counters();
      "enable": test_enable();
      "banks": test_banks();
      "register_pairs": test_register_pairs();
      "error_clears": test_error_clears();
      "strobes": test_strobes();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // Watchdog
  initial begin
    #(120000.0 * period_ns);
    $display("watchdog: run did not finish, test %s, cycle %0d", test_name, cycle);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
