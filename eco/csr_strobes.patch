Release 1.1: the register interface honours the byte-lane write strobes.
Applied by make with patch -p1 to a copy of rtl/; rtl/ itself stays as released in 1.0.

--- a/rtl/tiu.sv
+++ b/rtl/tiu.sv
@@ -177,6 +177,7 @@
     .csr_wvalid      (csr_wvalid),
     .csr_wready      (csr_wready),
     .csr_wdata       (csr_wdata),
+    .csr_wstrb       (csr_wstrb),
     .csr_bvalid      (csr_bvalid),
     .csr_bready      (csr_bready),
     .csr_bresp       (csr_bresp),
@@ -508,7 +509,7 @@
   assign scan_out = {1'b0, scan_return_link[0]};
 
   // inputs and memory bits without a use
-  assign unused = ^{csr_awprot, csr_wstrb, csr_arprot, scan_in[SCAN_CHAINS], ray_read_word[127:116],
+  assign unused = ^{csr_awprot, csr_arprot, scan_in[SCAN_CHAINS], ray_read_word[127:116],
                     hit_read_word[63:48]};
 
   // tile row
--- a/rtl/top/csr.sv
+++ b/rtl/top/csr.sv
@@ -12,6 +12,7 @@
   input  logic        csr_wvalid,
   output logic        csr_wready,
   input  logic [31:0] csr_wdata,
+  input  logic [3:0]  csr_wstrb,
   output logic        csr_bvalid,
   input  logic        csr_bready,
   output logic [1:0]  csr_bresp,
@@ -45,6 +46,7 @@
 
   logic [11:0] write_address;
   logic [1:0]  write_data;
+  logic        write_lane0;
   logic [11:0] read_address;
   logic        write_accept;
   logic        read_accept;
@@ -65,6 +67,7 @@
   always_ff @(posedge cfg_clk) begin
     write_address <= csr_awaddr;
     write_data <= csr_wdata[1:0];
+    write_lane0 <= csr_wstrb[0];
     read_address <= csr_araddr;
   end
 
@@ -85,15 +88,16 @@
       end else if (csr_bready) begin
         csr_bvalid <= 1'b0;
       end
-      if (write_accept && write_address == 12'h004) begin
+      if (write_accept && write_lane0 && write_address == 12'h004) begin
         enable <= write_data[0];
       end
-      clear_request <= (write_accept && write_address == 12'h00C) ? write_data : 2'b00;
+      clear_request <= (write_accept && write_lane0 && write_address == 12'h00C) ? write_data : 2'b00;
     end
   end
 
-  // only CONTROL[0] and ERROR[1:0] are writable
-  assign unused = ^csr_wdata[31:2];
+  // only CONTROL[0] and ERROR[1:0] are writable, all in byte lane 0, so a write changes a
+  // register only when its lane 0 strobe is set and the other lanes' strobes change nothing
+  assign unused = ^{csr_wdata[31:2], csr_wstrb[3:1]};
   assign csr_wready = csr_awready;
   assign csr_bresp = 2'b00;
 
