--- a/flow/constraints/crossings.sdc
+++ b/flow/constraints/crossings.sdc
@@ -12,9 +12,9 @@
 set_false_path -hold -from [get_cells {u_ring_rst_sync.stages*}] -to [get_cells {u_registers.u_ring_up_sync.meta*}]
 
 # Request and acknowledge levels
-# Each level passes three flops in the other domain (the request in the core, the acknowledge in the
-# ring node), so the path into the first stage is bounded to one core period. The request level is
-# the ring node's wait flag.
+# The request passes three flops in the core and the acknowledge two in the ring node, and the ring
+# node's handshake relies on each path into a first stage taking at most one core period. The request
+# level is the ring node's wait flag.
 set_max_delay $::env(CLOCK_PERIOD) -ignore_clock_latency -from [get_cells {u_ring_node.xfer_wait*}] -to [get_cells {u_registers.u_request_sync.meta*}]
 # The synchronizer absorbs any arrival, so there is no hold relation between the clocks.
 set_false_path -hold -from [get_cells {u_ring_node.xfer_wait*}] -to [get_cells {u_registers.u_request_sync.meta*}]
@@ -33,7 +33,7 @@
 
 # Bundled answer into the ring node
 # The read data and refused flag are held from the rising acknowledge until the next request, and
-# the ring node reads them after the acknowledge has passed three flops, so they are bounded alike.
+# the ring node reads them after the acknowledge has passed two flops, so they are bounded alike.
 set_max_delay $::env(CLOCK_PERIOD) -ignore_clock_latency -from [get_cells {u_registers.xack_rdata* u_registers.xack_refused*}] -to [get_clocks ring_clk]
 # The ring node samples the answer only while it is held, so there is no hold relation to clk.
 set_false_path -hold -from [get_cells {u_registers.xack_rdata* u_registers.xack_refused*}] -to [get_clocks ring_clk]
--- a/flow/constraints/func.sdc
+++ b/flow/constraints/func.sdc
@@ -84,4 +84,4 @@
 set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
 
 # Resets and crossings between clk and ring_clk
-source eco/constraints/crossings.sdc
+source eco/metal_fix/constraints/crossings.sdc
--- a/flow/constraints/shift.sdc
+++ b/flow/constraints/shift.sdc
@@ -64,4 +64,4 @@
 set_case_analysis 1 [get_ports ring_rst_n]
 
 # Resets and crossings between clk and ring_clk
-source eco/constraints/crossings.sdc
+source eco/metal_fix/constraints/crossings.sdc
--- a/rtl/tde_ring_node.sv
+++ b/rtl/tde_ring_node.sv
@@ -22,9 +22,7 @@
 
   // synchronize core reset and acknowledge
   logic core_up;
-  logic ack_stage2;
-  logic ack_sync;
-  logic ack_last;
+  logic ack_view;
 
   tde_sync u_core_up_sync (
     .clk   (ring_clk),
@@ -37,19 +35,9 @@
     .clk   (ring_clk),
     .rst_n (ring_rst_n),
     .d     (xack),
-    .q     (ack_stage2)
+    .q     (ack_view)
   );
 
-  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
-    if (!ring_rst_n) begin
-      ack_sync <= 1'b0;
-      ack_last <= 1'b0;
-    end else begin
-      ack_sync <= ack_stage2;
-      ack_last <= ack_sync;
-    end
-  end
-
   // register the port input
   logic       port_clk;
   logic       in_valid;
@@ -183,10 +171,11 @@
   logic xfer_done;
   logic xfer_refused;
 
-  // Read requests leave with the address so that the data is back before
-  // byte 3 is forwarded. Writes leave as byte 11 arrives, so a cut write is
-  // never sent.
-  assign decide_read  = in_valid && in_count == 4'd2 && in_take && !in_write;
+  // Read requests leave with the address as byte 3 arrives, so that the data
+  // is back before byte 3 is forwarded. Writes leave as byte 11 arrives. A
+  // read cut before its data or a cut write is never sent, so the next packet
+  // finds no request that it must wait for.
+  assign decide_read  = in_valid && in_count == 4'd2 && in_take && !in_write && ring_in_valid;
   assign decide_write = in_valid && in_count == 4'd10 && in_take && in_write && ring_in_valid;
   assign decide       = decide_read || decide_write;
   assign issue        = core_up && !xfer_wait
@@ -213,18 +202,39 @@
   end
 
   // issue, complete or drop the request
-  // The request is a level that stands while the transfer waits, and only
-  // a rising acknowledge completes it. A reset on either side can only
-  // lower the request or the acknowledge, and a falling edge starts nothing,
-  // so the order in which the two domains see a reset does not matter.
-  // The address and data loads need the wait flag low, so the request stays
-  // low for at least two cycles between transfers. The core then sees it
-  // fall and lowers the acknowledge before the next request can rise.
-  // The request is held clear while the core is in reset, and a transfer
-  // still waiting then is refused.
+  // The request is a level that stands while the transfer waits. A reset on
+  // either side can only lower the request or the acknowledge, so the order
+  // in which the two domains see a reset does not matter. The address and
+  // data loads need the wait flag low, so the request stays low for at least
+  // two cycles between transfers, and the core lowers the acknowledge once
+  // it sees it fall. That low phase can be too short for this side to see,
+  // so a transfer completes on the acknowledge level once its request has
+  // stood for two edges. By then the last transfer's acknowledge has left
+  // the view, within the crossing bound of one core period and a first
+  // stage one edge late. The request is held clear while the core is in
+  // reset, and a transfer still waiting then is refused.
   logic ack_seen;
+  logic request_active;
+  logic request_off_last;
+  logic request_held;
+
+  assign request_active = core_up && xfer_wait;
+
+  // age the request
+  // The first flop holds the inverse of the request, so its reset value of 0
+  // reads as a request that stood. A request can only rise after a packet
+  // has arrived, by when both flops have taken the low request.
+  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
+    if (!ring_rst_n) begin
+      request_off_last <= 1'b0;
+      request_held     <= 1'b0;
+    end else begin
+      request_off_last <= !request_active;
+      request_held     <= request_active && !request_off_last;
+    end
+  end
 
-  assign ack_seen = core_up && xfer_wait && ack_sync && !ack_last;
+  assign ack_seen = request_active && ack_view && request_held;
 
   always_ff @(posedge ring_clk or negedge ring_rst_n) begin
     if (!ring_rst_n) begin
