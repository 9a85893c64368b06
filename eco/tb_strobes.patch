Release 1.1: the testbench expects a write to change only its strobed byte lanes.
Applied by make with patch -p1 to a copy of tb/ after the RTL patch; tb/ itself stays the 1.0 testbench.

--- a/tb/tiu_tb.sv
+++ b/tb/tiu_tb.sv
@@ -448,16 +448,16 @@
     #(period_ns / 4.0);
   endtask
 
-  // Release 1.0 ignores the byte strobes and writes every register in full, so an ordinary write
-  // draws its strobes at random
+  // Release 1.1 writes only the strobed byte lanes, and every writable bit sits in lane 0, so an
+  // ordinary write strobes lane 0 and draws the other three strobes at random
   localparam int ANY_STROBE = -1;
 
   function automatic logic [3:0] any_strobe();
-    return 4'(source.next());
+    return {3'(source.next()), 1'b1};
   endfunction
 
   function automatic bit write_lands(logic [3:0] strobe);
-    return 1'b1;
+    return strobe[0];
   endfunction
 
   task automatic csr_write(input logic [11:0] address, input logic [31:0] data, input int strobe = ANY_STROBE);
