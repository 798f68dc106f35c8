--- a/rtl/adm_spi.sv
+++ b/rtl/adm_spi.sv
@@ -91,6 +91,17 @@
         end
     end
 
+    // release revision: register REVISION (0x70 to 0x7F) is answered here from the held address; the core answers
+    // 0x0000 there, and its bits 15 to 4 pass. The layout takes the four bits from tie cells, so that a release that
+    // changes only metal can change them.
+    localparam logic [3:0] METAL_REVISION = 4'd2;
+
+    logic        revision_hit;
+    logic [15:0] answer;
+
+    assign revision_hit = request_address[6:4] == 3'b111;
+    assign answer = {response_data[15:4], revision_hit ? METAL_REVISION : response_data[3:0]};
+
     // shift out
     logic [15:0] transmit_shift;
 
@@ -98,7 +109,7 @@
         if (!shift_rst_n) begin
             transmit_shift <= '0;
         end else if (response_ready) begin
-            transmit_shift <= response_data;
+            transmit_shift <= answer;
         end else begin
             transmit_shift <= {transmit_shift[14:0], 1'b0};
         end
