deliberate test bug: the core reset clears the register port's acknowledge again, as in release 1.3, so that a read
carried out before a core reset runs a second time after it and reloads read_data while the register side samples it.
It plants a fault in the patched register core (build/eco/source/rtl/attn_csr_core.sv, after make eco-source); the
bench must fail on it.

--- a/build/eco/source/rtl/attn_csr_core.sv
+++ b/build/eco/source/rtl/attn_csr_core.sv
@@ -72,7 +72,9 @@
   assign access = request_seen & !acknowledge_level & !reset;
 
   always_ff @(posedge clk) begin
-    if (access) begin
+    if (reset) begin
+      acknowledge_level <= 1'b0;
+    end else if (access) begin
       acknowledge_level <= 1'b1;
     end else if (!request_seen) begin
       acknowledge_level <= 1'b0;
