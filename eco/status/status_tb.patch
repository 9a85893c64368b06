Release 1.3: the tests status_busy_edges and status_slot_edges read STATUS at every edge from a
record's first beat to past its last, and while one or both ray slots hold rays. Applied with
patch -p1 to the release 1.1 copy of tb/, after the 1.1 testbench patch.

--- a/tb/tiu_tb.sv
+++ b/tb/tiu_tb.sv
@@ -181,6 +181,9 @@
   int hits_history[64];
   int stalls_history[64];
 
+  // fill_ready as each edge samples it, for STATUS bit 2
+  bit fill_ready_history[64];
+
   // Hit port hold check, ray stalls that end in an acceptance, and the ray count and group of
   // every closed batch
   bit hit_waiting;
@@ -426,6 +429,7 @@
 
     // internal core reset as the bench predicts it, from the cycle after X to the end of the stretch
     reset_history[cycle % 64] = in_reset || (core_release_edge >= 0 && core_release_edge < RESET_STRETCH);
+    fill_ready_history[cycle % 64] = fill_ready;
 
     // CONTROL.enable 0 accepted at edge E: no transfer from edge E + 2 on
     if (judging && ports_blocked && cycle >= write_accept_cycle + 3 && (fill_ready || ray_ready))
@@ -1288,6 +1292,208 @@
     end
   endtask
 
+  // one-cycle core reset, back once the readies are up
+  task automatic idle_by_reset();
+    core_reset(1);
+    while (core_reset_request || core_release_edge < FIRST_EDGE_AFTER_RESET)
+      @(negedge core_clk);
+  endtask
+
+  // One record offered to an idle block and one STATUS read accepted offset edges after its first
+  // beat. From a cfg_clk falling edge E the first beat is accepted at E + release_steps + 1 and
+  // the read at E + 2 read_waits + 5, so release_steps gives the odd offsets.
+  task automatic busy_edge_trial(word_queue_t words, int offset);
+    ray_t no_rays[$];
+    longint beat_edges[$];
+    logic [31:0] value;
+    int release_steps;
+    int read_waits;
+    int beats_before;
+    longint first_beat;
+    longint read_edge;
+    idle_by_reset();
+
+    if (offset >= 4) begin
+      release_steps = (offset - 4) % 2;
+      read_waits = (offset - 4 + release_steps) / 2;
+    end else begin
+      release_steps = 4 - offset;
+      read_waits = 0;
+    end
+    cfg_drive_point();
+    fork
+      begin
+        repeat (release_steps) begin
+          @(posedge core_clk);
+          #(period_ns / 8.0);
+        end
+        beats_before = accepted_beats;
+        send_words(words, no_rays);
+
+        // beat edges, sampled in the high phase clear of the drivers
+        for (int edges = 0; edges < words.size() + 20 && beat_edges.size() < words.size(); edges++) begin
+          @(posedge core_clk);
+          #(period_ns / 4.0);
+          if (accepted_beats - beats_before > beat_edges.size())
+            beat_edges.push_back(cycle);
+        end
+      end
+      begin
+        repeat (read_waits)
+          @(negedge cfg_clk);
+        csr_read(ADDRESS_STATUS, value);
+      end
+    join
+
+    if (beat_edges.size() != words.size()) begin
+      fail($sformatf("record of %0d words: %0d beats accepted", words.size(), beat_edges.size()));
+      return;
+    end
+    foreach (beat_edges[index])
+      if (beat_edges[index] != beat_edges[0] + index)
+        fail($sformatf("record of %0d words: beat %0d accepted at edge %0d, first at %0d", words.size(), index,
+                       beat_edges[index], beat_edges[0]));
+    first_beat = beat_edges[0];
+    read_edge = read_accept_cycle + 1;
+    if (read_edge - first_beat != offset)
+      fail($sformatf("record of %0d words: STATUS read accepted %0d edges after the first beat, meant %0d",
+                     words.size(), read_edge - first_beat, offset));
+    else if (value[3:1] != 3'b000 || (offset >= 4 && !value[0]))
+      fail($sformatf("record of %0d words: STATUS reads %08h at %0d edges after the first beat", words.size(),
+                     value, offset));
+
+    // the record stays in the block
+    while (cycle < first_beat + 100)
+      @(negedge core_clk);
+    expect_register(ADDRESS_STATUS, 32'h1, 32'hF);
+  endtask
+
+  // A record alone, with no group to pair it, read once at each edge from its first beat to well
+  // past its last
+  task automatic test_status_busy_edges();
+    record_builder builder;
+    word_queue_t words;
+    logic [1:0] kinds[$];
+    int lengths[$];
+    set_knobs(0, 0, 100, 0);
+    lengths = '{3, 8, 15};
+    kinds = '{KIND_STRIP};
+
+    // one triangle in three words, padded to the length
+    foreach (lengths[index]) begin
+      builder = new();
+      stimulus.add_ribbon(builder, source.range(100, 3000), source.range(100, 3000), source.range(100, 3000), 36,
+                          kinds, 0);
+      builder.fit_blocks(0);
+      builder.total_beats = lengths[index];
+      words = builder.encode(source);
+      if (words.size() != lengths[index])
+        fail($sformatf("record meant to be %0d words has %0d", lengths[index], words.size()));
+      for (int offset = 0; offset <= lengths[index] + 11; offset++)
+        busy_edge_trial(words, offset);
+      $display("busy edges: record of %0d words read 0 to %0d edges after its first beat", words.size(),
+               lengths[index] + 11);
+    end
+    idle_by_reset();
+  endtask
+
+  // a plain strip of the given triangles and its group
+  task automatic send_strip_cluster(int triangles, int ray_count);
+    record_builder builder;
+    cluster_model cluster;
+    ray_t rays[$];
+    logic [1:0] kinds[$];
+    builder = new();
+    for (int index = 0; index < triangles; index++)
+      kinds.push_back(KIND_STRIP);
+    stimulus.add_ribbon(builder, source.range(100, 1500), source.range(100, 3000), source.range(500, 3000),
+                        source.range(10, 40), kinds, source.range(0, 60));
+    builder.fit_blocks(0);
+    cluster = stimulus.model_of(builder);
+    for (int index = 0; index < ray_count; index++)
+      rays.push_back(stimulus.cluster_ray(cluster, 10));
+    send_cluster(builder, rays);
+  endtask
+
+  // Bit 2 depends on how far the decoder has got, so it is judged against fill_ready, and only
+  // where fill_ready is steady over the read's window.
+  function automatic void check_banks_bit(logic [31:0] value);
+    longint edge_cycle;
+    bit ready;
+    edge_cycle = read_accept_cycle + 1;
+    ready = fill_ready_history[edge_cycle % 64];
+    for (longint past = edge_cycle - 8; past < edge_cycle; past++)
+      if (fill_ready_history[past % 64] != ready)
+        return;
+    if (value[2] == ready)
+      fail($sformatf("STATUS reads %08h with fill_ready %0d and enable 1", value, ready));
+  endfunction
+
+  // A 64-triangle batch in slot 0 and a second group behind it, of which the ray source sends
+  // sent_rays and then pauses. STATUS is read six times once the given cycles have passed, and
+  // ray_ready must agree with bit 3 at each read. The block then drains.
+  task automatic slot_status_case(bit hit_taken, int group_rays, int sent_rays, int settle,
+                                  logic [3:0] expected);
+    logic [31:0] value;
+    string values;
+    int rays_before;
+    rays_before = accepted_rays;
+    set_knobs(0, 0, hit_taken ? 100 : 0, 0);
+    ray_stop_at = rays_before + 32 + sent_rays;
+    send_strip_cluster(64, 32);
+    send_strip_cluster(10, group_rays);
+    while (accepted_rays != ray_stop_at)
+      @(negedge core_clk);
+
+    // with both slots closed the rest of the group stays offered
+    if (expected[3])
+      ray_stop_at = -1;
+    wait_cycles(settle);
+
+    values = "";
+    for (int reads = 0; reads < 6; reads++) begin
+      csr_read(ADDRESS_STATUS, value);
+      values = {values, $sformatf(" %0h", value)};
+      if ((value & 32'hB) != (32'(expected) & 32'hB))
+        fail($sformatf("slots case (hit_ready %0d, %0d rays sent): STATUS reads %08h, bits 3, 1 and 0 expected %0h",
+                       hit_taken, 32 + sent_rays, value, expected));
+      check_banks_bit(value);
+      if (ray_ready != !expected[3])
+        fail($sformatf("slots case (hit_ready %0d, %0d rays sent): ray_ready %0d with STATUS %08h", hit_taken,
+                       32 + sent_rays, ray_ready, value));
+    end
+    $display("slots case (hit_ready %0d, %0d rays sent): STATUS%s", hit_taken, 32 + sent_rays, values);
+
+    // next ray: held by full slots, or taken at once
+    if (expected[3]) begin
+      if (accepted_rays != rays_before + 32 + sent_rays)
+        fail("ray accepted while both ray slots hold closed batches");
+    end else begin
+      @(posedge core_clk);
+      #(period_ns / 8.0);
+      ray_stop_at = ray_stop_at + 1;
+      @(posedge core_clk);
+      #(period_ns / 4.0);
+      if (accepted_rays != ray_stop_at)
+        fail($sformatf("slots case (hit_ready %0d): ray not accepted with ray_ready high", hit_taken));
+    end
+
+    ray_stop_at = -1;
+    set_knobs(0, 0, 100, 0);
+    drain();
+    expect_register(ADDRESS_STATUS, 32'h0, 32'hF);
+    check_counters();
+  endtask
+
+  // Slot 1 loading an open batch while slot 0 runs or waits on the hit port, and both slots
+  // holding closed batches
+  task automatic test_status_slot_edges();
+    slot_status_case(1, 20, 10, 60, 4'h1);
+    slot_status_case(0, 20, 10, 600, 4'h1);
+    slot_status_case(1, 40, 32, 60, 4'h9);
+    slot_status_case(0, 40, 32, 600, 4'h9);
+  endtask
+
   // one malformed or empty record and its rays, then a normal cluster, then the error bits
   task automatic error_case(record_builder builder, int beats, logic [1:0] expected_bits, string name);
     ray_t rays[$];
@@ -2800,6 +3006,8 @@
       "registers": test_registers();
       "repeats": test_repeats();
       "status": test_status();
+      "status_busy_edges": test_status_busy_edges();
+      "status_slot_edges": test_status_slot_edges();
       "arithmetic": test_arithmetic();
       "segments": test_segments();
       "final_writes": test_final_writes();
