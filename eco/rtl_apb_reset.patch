diff -ru a/rtl/prc_apb_regs.sv b/rtl/prc_apb_regs.sv
--- a/rtl/prc_apb_regs.sv	2026-12-25 12:26:39.548809834 +0000
+++ b/rtl/prc_apb_regs.sv	2026-12-25 12:26:39.818109298 +0000
@@ -130,9 +130,12 @@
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
