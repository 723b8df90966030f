--- a/rtl/dce_reset_sync.sv
+++ b/rtl/dce_reset_sync.sv
@@ -2,12 +2,13 @@
 module dce_reset_sync (
     input  logic clk,
     input  logic reset_in_n,
-    output logic reset_ready_n,  // stage 3: readies and valids
+    output logic reset_ready_n,  // stage 3 and stage 4: readies and valids
     output logic reset_state_n   // stage 4: all other state
 );
 
     logic first_stage;
     logic second_stage;
+    logic third_stage;
 
     // Only the first flop clears asynchronously, so every later stage and every
     // flop that it resets sees the assertion at a known clock edge.
@@ -21,8 +22,12 @@
 
     always_ff @(posedge clk) begin
         second_stage <= first_stage;
-        reset_ready_n <= second_stage;
-        reset_state_n <= reset_ready_n;
+        third_stage <= second_stage;
+        reset_state_n <= third_stage;
     end
 
+    // The readies and valids stay in reset for as long as the state reset lasts, so a pulse of any
+    // length clears them at every edge at which the state behind them is cleared.
+    assign reset_ready_n = third_stage && reset_state_n;
+
 endmodule
