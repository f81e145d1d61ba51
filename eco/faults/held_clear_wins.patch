deliberate test bug: a clear of HELD wins over a hold at the same edge, where the hold must win.
It plants a fault in the ECO's patched register core (build/eco/source/rtl/attn_csr_core.sv, after make eco-source);
the bench must fail on it.

--- a/build/eco/source/rtl/attn_csr_core.sv
+++ b/build/eco/source/rtl/attn_csr_core.sv
@@ -130,10 +130,10 @@
   always_ff @(posedge clk) begin
     if (reset) begin
       held <= 1'b0;
-    end else if (stopped) begin
-      held <= 1'b1;
     end else if (held_clear) begin
       held <= 1'b0;
+    end else if (stopped) begin
+      held <= 1'b1;
     end
   end
 
