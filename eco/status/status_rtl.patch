Release 1.3: STATUS.busy holds across the hand-over from the record port to its bank, and STATUS
bit 3 shows full ray slots only when no batch is loading. Applied by make with patch -p1 to the
release 1.1 copy of the sources; rtl/ and the 1.1 patches stay as they are.

--- a/rtl/tiu.sv
+++ b/rtl/tiu.sv
@@ -114,6 +114,7 @@
   logic [5:0]   batch_count_1;
   logic [1:0]   batch_group_last;
   logic [1:0]   slot_busy;
+  logic         slots_full;
   logic [1:0]   slot_free;
   logic         ray_accepted;
   logic         ray_read_enable;
@@ -195,9 +196,10 @@
     .hit_stalled     (hit_stalled),
     .malformed_event (malformed_event),
     .overflow_event  (overflow_event),
-    .busy            (record_open || (|record_ready) || (|cluster_ready) || (|slot_busy) || hit_holding),
+    .busy            (record_open || record_accepted || (|record_ready) || (|cluster_ready) || (|slot_busy) ||
+                      hit_holding),
     .banks_full      (&record_ready),
-    .slots_full      (&slot_busy)
+    .slots_full      (slots_full)
   );
 
   // a record is open from its first beat to its last
@@ -370,6 +372,7 @@
     .batch_count_1     (batch_count_1),
     .batch_group_last  (batch_group_last),
     .slot_busy         (slot_busy),
+    .slots_full        (slots_full),
     .slot_free         (slot_free),
     .ray_accepted      (ray_accepted)
   );
--- a/rtl/top/ray_buffer.sv
+++ b/rtl/top/ray_buffer.sv
@@ -22,6 +22,7 @@
   output logic [5:0]   batch_count_1,
   output logic [1:0]   batch_group_last,
   output logic [1:0]   slot_busy,
+  output logic         slots_full,
   input  logic [1:0]   slot_free,
   output logic         ray_accepted
 );
@@ -70,6 +71,9 @@
 
   assign free_next = !slot_busy_next[load_slot_next] || load_index_next != 5'd0;
 
+  // Both slots hold closed batches, the cause of a low ray_ready that STATUS shows.
+  assign slots_full = (&slot_busy) && load_index == 5'd0;
+
   always_ff @(posedge core_clk) begin
     if (reset) begin
       load_slot <= 1'b0;
