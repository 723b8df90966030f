--- a/rtl/dce.sv
+++ b/rtl/dce.sv
@@ -65,6 +65,7 @@
 
     logic         core_reset_ready_n;
     logic         core_reset_state_n;
+    logic         apb_reset_ready_n;
     logic         apb_reset_state_n;
 
     logic [2:0]   enable;
@@ -110,13 +111,14 @@
     dce_reset_sync u_apb_reset (
         .clk           (pclk),
         .reset_in_n    (presetn),
-        .reset_ready_n (),
+        .reset_ready_n (apb_reset_ready_n),
         .reset_state_n (apb_reset_state_n)
     );
 
     // CONFIGURATION
     dce_apb_regs u_apb_regs (
         .pclk                  (pclk),
+        .reset_ready_n         (apb_reset_ready_n),
         .reset_state_n         (apb_reset_state_n),
         .apb_psel              (apb_psel),
         .apb_penable           (apb_penable),
--- a/rtl/dce_apb_regs.sv
+++ b/rtl/dce_apb_regs.sv
@@ -1,6 +1,7 @@
 // APB register file for the enables, maps, interrupts and error counts.
 module dce_apb_regs (
     input  logic         pclk,
+    input  logic         reset_ready_n,           // low from one edge before the state reset
     input  logic         reset_state_n,
 
     // APB SLAVE
@@ -140,9 +141,10 @@
         endcase
     end
 
-    // A read during the reset returns the defaults that the registers hold, and a
-    // write then is refused, since the reset would drop it.
-    assign error = !mapped || (apb_pwrite && (refused || !reset_state_n));
+    // A write is refused from the setup phase that ends one edge before the state reset, since the
+    // reset at the end of its access phase would drop it. A read returns the registers as they stand
+    // just before the edge that ends its setup phase.
+    assign error = !mapped || (apb_pwrite && (refused || !reset_ready_n));
 
     // RESPONSE FLOPS
     always_ff @(posedge pclk) begin
