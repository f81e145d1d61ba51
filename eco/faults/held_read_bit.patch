deliberate test bug: HELD is read on STATUS bit 3 instead of bit 2.
It plants a fault in the ECO's patched register core (build/eco/source/rtl/attn_csr_core.sv, after make eco-source);
the bench must fail on it.

--- a/build/eco/source/rtl/attn_csr_core.sv
+++ b/build/eco/source/rtl/attn_csr_core.sv
@@ -174,7 +174,7 @@
         read_value = {27'd0, shift};
       end
       INDEX_STATUS: begin
-        read_value = {29'd0, held, stopped, started != finished};
+        read_value = {28'd0, held, 1'b0, stopped, started != finished};
       end
       INDEX_LAST_PASSES: begin
         read_value = {29'd0, last_passes};
