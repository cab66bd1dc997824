--- a/rtl/tde_ring_node.sv
+++ b/rtl/tde_ring_node.sv
@@ -63,6 +63,28 @@
     end
   end
 
+  // frame the input after the release
+  // The line flop samples the input at every edge and has no reset, so at the
+  // first edge out of reset it tells whether the input was already busy at the
+  // edge before, which the reset held. A run that is busy across that edge is
+  // the tail of a packet that started before the release. Until the input has
+  // been idle once, its bytes are marked like those of a cut packet: the node
+  // takes none of them and forwards them unchanged.
+  logic line_busy;
+  logic in_framed;
+
+  always_ff @(posedge ring_clk) begin
+    line_busy <= ring_in_valid;
+  end
+
+  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
+    if (!ring_rst_n) begin
+      in_framed <= 1'b0;
+    end else begin
+      in_framed <= in_framed || !ring_in_valid || !line_busy;
+    end
+  end
+
   always_ff @(posedge port_clk) begin
     in_data <= ring_in_data;
   end
@@ -79,8 +101,12 @@
       end else if (in_count != 4'd12) begin
         in_count <= in_count + 4'd1;
       end
+      if (!in_framed) begin
+        in_take <= 1'b0;
+      end else if (in_valid && in_count == 4'd0) begin
+        in_take <= !in_data[6] && in_data[4:0] == 5'd0;
+      end
       if (in_valid && in_count == 4'd0) begin
-        in_take  <= !in_data[6] && in_data[4:0] == 5'd0;
         in_write <= in_data[7];
       end
     end
@@ -117,7 +143,8 @@
   );
 
   // A run that ends before its twelfth byte is a cut packet. Every byte of it
-  // still inside the node is marked and leaves unchanged.
+  // still inside the node is marked and leaves unchanged, as is every byte of
+  // a run that was under way at the release.
   assign cut_event = in_valid && !ring_in_valid && in_count < 4'd11;
 
   for (genvar k = 1; k < STAGES; k++) begin : g_run_prefix
@@ -134,7 +161,7 @@
       out_write       <= 1'b0;
     end else begin
       valid[STAGES:2] <= valid[STAGES-1:1];
-      cut[2]          <= cut_event;
+      cut[2]          <= cut_event || (in_valid && !in_framed);
       for (int k = 3; k < STAGES; k++) begin
         cut[k] <= cut[k-1] || (cut_event && run_prefix[k-1]);
       end
