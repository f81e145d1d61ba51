diff -ru a/rtl/attn_csr_core.sv b/rtl/attn_csr_core.sv
--- a/rtl/attn_csr_core.sv
+++ b/rtl/attn_csr_core.sv
@@ -50,6 +50,8 @@
   logic [2:0]  last_passes;
   logic [31:0] blocks;
   logic [31:0] passes_sent;
+  logic        held;                 // the array has held since the last clear
+  logic        held_clear;
   logic [15:0] revision;
 
   attn_revision u_revision (
@@ -123,6 +125,18 @@
     end
   end
 
+  assign held_clear = write_access & (index == INDEX_STATUS) & request_data[2];
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      held <= 1'b0;
+    end else if (stopped) begin
+      held <= 1'b1;
+    end else if (held_clear) begin
+      held <= 1'b0;
+    end
+  end
+
   assign count_load = final_event | reset;
 
   attn_clock_gate u_count_gate (
@@ -160,7 +174,7 @@
         read_value = {27'd0, shift};
       end
       INDEX_STATUS: begin
-        read_value = {30'd0, stopped, started != finished};
+        read_value = {29'd0, held, stopped, started != finished};
       end
       INDEX_LAST_PASSES: begin
         read_value = {29'd0, last_passes};
diff -ru a/rtl/attn_revision.sv b/rtl/attn_revision.sv
--- a/rtl/attn_revision.sv
+++ b/rtl/attn_revision.sv
@@ -1,6 +1,6 @@
 // Revision number held on tie cells, so that a change of metal alone can set a new one.
 module attn_revision #(
-  parameter logic [15:0] REVISION = 16'h0002
+  parameter logic [15:0] REVISION = 16'h0003
 ) (
   output logic [15:0] revision
 );
