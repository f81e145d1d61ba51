deliberate test bug: a write of STATUS with bit 2 set no longer clears HELD.
It plants a fault in the ECO's patched register core (build/eco/source/rtl/attn_csr_core.sv, after make eco-source);
the bench must fail on it.

--- a/build/eco/source/rtl/attn_csr_core.sv
+++ b/build/eco/source/rtl/attn_csr_core.sv
@@ -125,7 +125,7 @@
     end
   end
 
-  assign held_clear = write_access & (index == INDEX_STATUS) & request_data[2];
+  assign held_clear = 1'b0;
 
   always_ff @(posedge clk) begin
     if (reset) begin
