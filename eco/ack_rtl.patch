diff -ru a/rtl/attn_csr_core.sv b/rtl/attn_csr_core.sv
--- a/rtl/attn_csr_core.sv
+++ b/rtl/attn_csr_core.sv
@@ -65,13 +65,14 @@
   );
 
   // HANDSHAKE
-  // An access runs once per rise of the request, and not while the core is in reset.
+  // An access runs once per rise of the request, and not while the core is in reset. The core reset leaves the
+  // acknowledge alone: an access carried out before a core reset is not carried out again after it, so read_data
+  // holds while the register side samples it. The acknowledge falls once the request is seen low, in reset too,
+  // and so starts low at power-up, where the register port's reset holds the request low (interface, Resets).
   assign access = request_seen & !acknowledge_level & !reset;
 
   always_ff @(posedge clk) begin
-    if (reset) begin
-      acknowledge_level <= 1'b0;
-    end else if (access) begin
+    if (access) begin
       acknowledge_level <= 1'b1;
     end else if (!request_seen) begin
       acknowledge_level <= 1'b0;
diff -ru a/rtl/attn_revision.sv b/rtl/attn_revision.sv
--- a/rtl/attn_revision.sv
+++ b/rtl/attn_revision.sv
@@ -1,6 +1,6 @@
 // Revision number held on tie cells, so that a change of metal alone can set a new one.
 module attn_revision #(
-  parameter logic [15:0] REVISION = 16'h0003
+  parameter logic [15:0] REVISION = 16'h0004
 ) (
   output logic [15:0] revision
 );
