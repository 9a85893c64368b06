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
@@ -62,8 +63,10 @@
   logic        unused;
 
   // request capture
+  // Every writable bit sits in byte lane 0, so a write without the lane 0 strobe is given an odd
+  // address, which is unmapped and changes nothing. Lanes 1 to 3 have nothing to write.
   always_ff @(posedge cfg_clk) begin
-    write_address <= csr_awaddr;
+    write_address <= {csr_awaddr[11:1], csr_awaddr[0] | !csr_wstrb[0]};
     write_data <= csr_wdata[1:0];
     read_address <= csr_araddr;
   end
@@ -93,7 +96,7 @@
   end
 
   // only CONTROL[0] and ERROR[1:0] are writable
-  assign unused = ^csr_wdata[31:2];
+  assign unused = ^{csr_wdata[31:2], csr_wstrb[3:1]};
   assign csr_wready = csr_awready;
   assign csr_bresp = 2'b00;
 
