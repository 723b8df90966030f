--- a/rtl/dce_apb_regs.sv
+++ b/rtl/dce_apb_regs.sv
@@ -80,10 +80,13 @@
     );
 
     // An enable that was just set may not have reached the core yet, so the engine
-    // counts as busy until the core has reported it not idle at least once.
+    // counts as busy until the core has reported it not idle at least once. The first
+    // edge of the state reset keeps that for an enable that is still set, whatever the
+    // idle view, since the engine may have started one edge earlier and the view can
+    // still show the end of an earlier run.
     always_ff @(posedge pclk) begin
         if (!reset_state_n) begin
-            start_pending <= 3'b000;
+            start_pending <= start_pending & enable;
         end else if (write && word == WORD_CTRL) begin
             start_pending <= apb_pwdata[2:0] | (start_pending & idle_view);
         end else begin
