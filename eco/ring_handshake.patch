--- a/flow/constraints/crossings.sdc
+++ b/flow/constraints/crossings.sdc
@@ -11,19 +11,20 @@
 # The far synchronizer absorbs any arrival, so there is no hold relation between the clocks.
 set_false_path -hold -from [get_cells {u_ring_rst_sync.stages*}] -to [get_cells {u_registers.u_ring_up_sync.meta*}]
 
-# Request and acknowledge toggles
-# Each toggle passes three flops in the other domain (the request in the core, the acknowledge in
-# the ring node), so the path into the first stage is bounded to one core period.
-set_max_delay $::env(CLOCK_PERIOD) -ignore_clock_latency -from [get_cells {u_ring_node.xreq_toggle*}] -to [get_cells {u_registers.u_request_sync.meta*}]
+# Request and acknowledge levels
+# Each level passes three flops in the other domain (the request in the core, the acknowledge in the
+# ring node), so the path into the first stage is bounded to one core period. The request level is
+# the ring node's wait flag.
+set_max_delay $::env(CLOCK_PERIOD) -ignore_clock_latency -from [get_cells {u_ring_node.xfer_wait*}] -to [get_cells {u_registers.u_request_sync.meta*}]
 # The synchronizer absorbs any arrival, so there is no hold relation between the clocks.
-set_false_path -hold -from [get_cells {u_ring_node.xreq_toggle*}] -to [get_cells {u_registers.u_request_sync.meta*}]
-# The acknowledge toggle returns to the ring node the same way.
-set_max_delay $::env(CLOCK_PERIOD) -ignore_clock_latency -from [get_cells {u_registers.xack_toggle*}] -to [get_cells {u_ring_node.u_ack_sync.meta*}]
+set_false_path -hold -from [get_cells {u_ring_node.xfer_wait*}] -to [get_cells {u_registers.u_request_sync.meta*}]
+# The acknowledge level returns to the ring node the same way.
+set_max_delay $::env(CLOCK_PERIOD) -ignore_clock_latency -from [get_cells {u_registers.xack?_*}] -to [get_cells {u_ring_node.u_ack_sync.meta*}]
 # The synchronizer absorbs any arrival, so there is no hold relation between the clocks.
-set_false_path -hold -from [get_cells {u_registers.xack_toggle*}] -to [get_cells {u_ring_node.u_ack_sync.meta*}]
+set_false_path -hold -from [get_cells {u_registers.xack?_*}] -to [get_cells {u_ring_node.u_ack_sync.meta*}]
 
 # Bundled request into the core
-# The write flag, address and data are held from the request toggle until the acknowledge returns,
+# The write flag, address and data are held from the rising request until the acknowledge rises,
 # and the core reads them only after the request has passed three flops, so they must settle within
 # one core period of their launch.
 set_max_delay $::env(CLOCK_PERIOD) -ignore_clock_latency -from [get_cells {u_ring_node.xreq_write* u_ring_node.xreq_addr* u_ring_node.xreq_wdata*}] -to [get_clocks clk]
@@ -31,7 +32,7 @@
 set_false_path -hold -from [get_cells {u_ring_node.xreq_write* u_ring_node.xreq_addr* u_ring_node.xreq_wdata*}] -to [get_clocks clk]
 
 # Bundled answer into the ring node
-# The read data and refused flag are held from the acknowledge toggle until the next request, and
+# The read data and refused flag are held from the rising acknowledge until the next request, and
 # the ring node reads them after the acknowledge has passed three flops, so they are bounded alike.
 set_max_delay $::env(CLOCK_PERIOD) -ignore_clock_latency -from [get_cells {u_registers.xack_rdata* u_registers.xack_refused*}] -to [get_clocks ring_clk]
 # The ring node samples the answer only while it is held, so there is no hold relation to clk.
--- a/flow/constraints/func.sdc
+++ b/flow/constraints/func.sdc
@@ -84,4 +84,4 @@
 set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
 
 # Resets and crossings between clk and ring_clk
-source flow/constraints/crossings.sdc
+source eco/constraints/crossings.sdc
--- a/flow/constraints/shift.sdc
+++ b/flow/constraints/shift.sdc
@@ -64,4 +64,4 @@
 set_case_analysis 1 [get_ports ring_rst_n]
 
 # Resets and crossings between clk and ring_clk
-source flow/constraints/crossings.sdc
+source eco/constraints/crossings.sdc
--- a/rtl/pembina_tde.sv
+++ b/rtl/pembina_tde.sv
@@ -117,11 +117,11 @@
   logic        cat_init_busy;
 
   // Ring crossing
-  logic        xreq_toggle;
+  logic        xreq;
   logic        xreq_write;
   logic [15:0] xreq_addr;
   logic [63:0] xreq_wdata;
-  logic        xack_toggle;
+  logic        xack;
   logic [63:0] xack_rdata;
   logic        xack_refused;
 
@@ -315,11 +315,11 @@
     .ring_in_data   (ring_in_data),
     .ring_out_valid (ring_out_valid),
     .ring_out_data  (ring_out_data),
-    .xreq_toggle    (xreq_toggle),
+    .xreq           (xreq),
     .xreq_write     (xreq_write),
     .xreq_addr      (xreq_addr),
     .xreq_wdata     (xreq_wdata),
-    .xack_toggle    (xack_toggle),
+    .xack           (xack),
     .xack_rdata     (xack_rdata),
     .xack_refused   (xack_refused)
   );
@@ -331,11 +331,11 @@
     .rst_n         (core_rst_n),
     .ring_rst_n    (ring_core_rst_n),
     .scan_en       (scan_en),
-    .xreq_toggle   (xreq_toggle),
+    .xreq          (xreq),
     .xreq_write    (xreq_write),
     .xreq_addr     (xreq_addr),
     .xreq_wdata    (xreq_wdata),
-    .xack_toggle   (xack_toggle),
+    .xack          (xack),
     .xack_rdata    (xack_rdata),
     .xack_refused  (xack_refused),
     .cat_req       (cat_req),
--- a/rtl/tde_registers.sv
+++ b/rtl/tde_registers.sv
@@ -8,11 +8,11 @@
   input  logic        ring_rst_n,
   input  logic        scan_en,
 
-  input  logic        xreq_toggle,
+  input  logic        xreq,
   input  logic        xreq_write,
   input  logic [15:0] xreq_addr,
   input  logic [63:0] xreq_wdata,
-  output logic        xack_toggle,
+  output logic        xack,
   output logic [63:0] xack_rdata,
   output logic        xack_refused,
 
@@ -53,8 +53,6 @@
   localparam logic [15:0] K2_RESET  = 16'h1900;
 
   // synchronize ring reset and request
-  // The ring reset takes two stages and the request three, so the core is
-  // blocked no later than it can see a request cleared by that reset.
   logic ring_up;
   logic request_stage2;
   logic request_sync;
@@ -69,7 +67,7 @@
   tde_sync u_request_sync (
     .clk   (clk),
     .rst_n (rst_n),
-    .d     (xreq_toggle),
+    .d     (xreq),
     .q     (request_stage2)
   );
 
@@ -96,7 +94,7 @@
   logic [7:0] shadow_write;
 
   assign init           = init_busy || cat_init_busy;
-  assign request_new    = ring_up && !access_busy && (request_sync != xack_toggle);
+  assign request_new    = ring_up && !access_busy && request_sync && !xack;
   assign catalog_access = xreq_addr[15:8] == 8'h01;
   assign shadow_access  = xreq_addr[15:3] == 13'h0002;
   assign commit_access  = xreq_addr == 16'h0001;
@@ -133,15 +131,17 @@
     end
   end
 
-  // toggle the acknowledge
-  // It is held at 0 while the ring is in reset, to match the cleared request.
+  // raise and lower the acknowledge
+  // The acknowledge rises with the answer and falls once the request has
+  // fallen. While it stands no request is accepted, so a request that stays
+  // high across a reset of the ring is never performed a second time.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      xack_toggle <= 1'b0;
-    end else if (!ring_up) begin
-      xack_toggle <= 1'b0;
+      xack <= 1'b0;
+    end else if (!request_sync) begin
+      xack <= 1'b0;
     end else if (register_answer || catalog_answer) begin
-      xack_toggle <= !xack_toggle;
+      xack <= 1'b1;
     end
   end
 
--- a/rtl/tde_ring_node.sv
+++ b/rtl/tde_ring_node.sv
@@ -9,11 +9,11 @@
   input  logic [7:0]  ring_in_data,
   output logic        ring_out_valid,
   output logic [7:0]  ring_out_data,
-  output logic        xreq_toggle,
+  output logic        xreq,
   output logic        xreq_write,
   output logic [15:0] xreq_addr,
   output logic [63:0] xreq_wdata,
-  input  logic        xack_toggle,
+  input  logic        xack,
   input  logic [63:0] xack_rdata,
   input  logic        xack_refused
 );
@@ -21,11 +21,10 @@
   localparam int STAGES = 8;
 
   // synchronize core reset and acknowledge
-  // The acknowledge takes three stages and the core reset two, so an
-  // acknowledge cleared by a core reset is never seen before the reset.
   logic core_up;
   logic ack_stage2;
   logic ack_sync;
+  logic ack_last;
 
   tde_sync u_core_up_sync (
     .clk   (ring_clk),
@@ -37,15 +36,17 @@
   tde_sync u_ack_sync (
     .clk   (ring_clk),
     .rst_n (ring_rst_n),
-    .d     (xack_toggle),
+    .d     (xack),
     .q     (ack_stage2)
   );
 
   always_ff @(posedge ring_clk or negedge ring_rst_n) begin
     if (!ring_rst_n) begin
       ack_sync <= 1'b0;
+      ack_last <= 1'b0;
     end else begin
       ack_sync <= ack_stage2;
+      ack_last <= ack_sync;
     end
   end
 
@@ -212,27 +213,31 @@
   end
 
   // issue, complete or drop the request
+  // The request is a level that stands while the transfer waits, and only
+  // a rising acknowledge completes it. A reset on either side can only
+  // lower the request or the acknowledge, and a falling edge starts nothing,
+  // so the order in which the two domains see a reset does not matter.
+  // The address and data loads need the wait flag low, so the request stays
+  // low for at least two cycles between transfers. The core then sees it
+  // fall and lowers the acknowledge before the next request can rise.
   // The request is held clear while the core is in reset, and a transfer
   // still waiting then is refused.
   logic ack_seen;
 
-  assign ack_seen = core_up && xfer_wait && ack_sync == xreq_toggle;
+  assign ack_seen = core_up && xfer_wait && ack_sync && !ack_last;
 
   always_ff @(posedge ring_clk or negedge ring_rst_n) begin
     if (!ring_rst_n) begin
-      xreq_toggle  <= 1'b0;
       xfer_wait    <= 1'b0;
       xfer_done    <= 1'b0;
       xfer_refused <= 1'b0;
     end else if (!core_up) begin
-      xreq_toggle <= 1'b0;
-      xfer_wait   <= 1'b0;
+      xfer_wait <= 1'b0;
       if (xfer_wait || decide) begin
         xfer_done    <= 1'b0;
         xfer_refused <= 1'b1;
       end
     end else if (decide) begin
-      xreq_toggle  <= xreq_toggle ^ issue;
       xfer_wait    <= issue;
       xfer_done    <= 1'b0;
       xfer_refused <= !issue;
@@ -242,6 +247,8 @@
     end
   end
 
+  assign xreq = xfer_wait;
+
   // load the request bundle
   logic addr_clk;
   logic wdata_clk;
