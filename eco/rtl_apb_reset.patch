diff -ruN a/rtl/prc_apb_regs.sv b/rtl/prc_apb_regs.sv
--- a/rtl/prc_apb_regs.sv	2026-12-26 04:13:48.987301261 +0000
+++ b/rtl/prc_apb_regs.sv	2026-12-26 04:13:52.473644696 +0000
@@ -113,6 +113,7 @@
   logic                   status_request_apb;
   logic                   status_ack;
   logic                   status_copy;
+  logic                   status_armed;
   logic                   status_clk;
   logic [STATUS_BITS-1:0] status_apb;
 
@@ -130,9 +131,12 @@
   logic [STATUS_BITS-1:0] status_hold;
 
   // crossings
+  // The core reset's synchronizer has no APB reset, so that STATUS bit 1 and
+  // the COMMIT refusal are valid when apb_pready rises after an APB reset.
+  // apb_clk runs during its reset, which flushes both stages.
   prc_sync u_core_reset_apb (
     .clk(apb_clk),
-    .rst_n(apb_rst_n),
+    .rst_n(1'b1),
     .d(~core_rst_n),
     .q(core_in_reset)
   );
@@ -313,10 +317,22 @@
   end
 
   // status copies
+  // The core's side of the handshake has no APB reset: through an APB reset
+  // it keeps a snapshot it has taken, however long the reset lasts. The first
+  // handshake after an APB reset is therefore acknowledged without a copy,
+  // and the copies start with the snapshot that the core takes after it.
   assign status_copy = status_request_apb & ~status_ack;
 
   always_ff @(posedge apb_clk) begin
     if (!apb_rst_n) begin
+      status_armed <= 1'b0;
+    end else if (status_copy) begin
+      status_armed <= 1'b1;
+    end
+  end
+
+  always_ff @(posedge apb_clk) begin
+    if (!apb_rst_n) begin
       status_ack <= 1'b0;
     end else begin
       status_ack <= status_request_apb;
@@ -331,7 +347,7 @@
   );
 
   always_ff @(posedge status_clk) begin
-    if (!apb_rst_n || core_in_reset) begin
+    if (!apb_rst_n || core_in_reset || !status_armed) begin
       status_apb <= '0;
     end else begin
       status_apb <= status_hold;
