deliberate test bug: the core reset no longer clears HELD.
It plants a fault in the ECO's patched register core (build/eco/source/rtl/attn_csr_core.sv, after make eco-source);
the bench must fail on it.

--- a/build/eco/source/rtl/attn_csr_core.sv
+++ b/build/eco/source/rtl/attn_csr_core.sv
@@ -128,9 +128,7 @@
   assign held_clear = write_access & (index == INDEX_STATUS) & request_data[2];
 
   always_ff @(posedge clk) begin
-    if (reset) begin
-      held <= 1'b0;
-    end else if (stopped) begin
+    if (stopped) begin
       held <= 1'b1;
     end else if (held_clear) begin
       held <= 1'b0;
