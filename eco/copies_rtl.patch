--- a/rtl/dce.sv
+++ b/rtl/dce.sv
@@ -67,6 +67,8 @@
     logic         core_reset_state_n;
     logic         apb_reset_ready_n;
     logic         apb_reset_state_n;
+    logic         apb_reset_early_n;
+    logic         start_allowed;
 
     logic [2:0]   enable;
     logic [159:0] expert_map;
@@ -82,6 +84,8 @@
     logic [7:0]   dispatch_active_devices;
     logic [23:0]  receive_slot_base;
     logic [7:0]   receive_active_devices;
+    logic [2:0]   receive_device_id;
+    logic         receive_loaded;
 
     logic         release_request;
     logic         release_buffer;
@@ -105,14 +109,16 @@
         .clk           (clk),
         .reset_in_n    (rst_n),
         .reset_ready_n (core_reset_ready_n),
-        .reset_state_n (core_reset_state_n)
+        .reset_state_n (core_reset_state_n),
+        .reset_early_n ()
     );
 
     dce_reset_sync u_apb_reset (
         .clk           (pclk),
         .reset_in_n    (presetn),
         .reset_ready_n (apb_reset_ready_n),
-        .reset_state_n (apb_reset_state_n)
+        .reset_state_n (apb_reset_state_n),
+        .reset_early_n (apb_reset_early_n)
     );
 
     // CONFIGURATION
@@ -120,6 +126,7 @@
         .pclk                  (pclk),
         .reset_ready_n         (apb_reset_ready_n),
         .reset_state_n         (apb_reset_state_n),
+        .reset_early_n         (apb_reset_early_n),
         .apb_psel              (apb_psel),
         .apb_penable           (apb_penable),
         .apb_pwrite            (apb_pwrite),
@@ -130,6 +137,7 @@
         .apb_pslverr           (apb_pslverr),
         .irq                   (irq),
         .enable                (enable),
+        .start_allowed         (start_allowed),
         .expert_map            (expert_map),
         .device_id             (device_id),
         .active_devices        (active_devices),
@@ -145,6 +153,7 @@
         .clk                     (clk),
         .reset_state_n           (core_reset_state_n),
         .enable_async            (enable),
+        .start_allowed_async     (start_allowed),
         .expert_map_async        (expert_map),
         .device_id_async         (device_id),
         .active_devices_async    (active_devices),
@@ -156,7 +165,9 @@
         .dispatch_device_id      (dispatch_device_id),
         .dispatch_active_devices (dispatch_active_devices),
         .receive_slot_base       (receive_slot_base),
-        .receive_active_devices  (receive_active_devices)
+        .receive_active_devices  (receive_active_devices),
+        .receive_device_id       (receive_device_id),
+        .receive_loaded          (receive_loaded)
     );
 
     dce_event_crossing u_event_crossing (
@@ -182,6 +193,7 @@
         .idle                (engine_idle[0]),
         .expert_map          (dispatch_expert_map),
         .device_id           (dispatch_device_id),
+        .release_device_id   (receive_device_id),
         .active_devices      (dispatch_active_devices),
         .tok_data            (tok_data),
         .tok_route           (tok_route),
@@ -210,6 +222,7 @@
         .idle                (engine_idle[1]),
         .slot_base           (receive_slot_base),
         .active_devices      (receive_active_devices),
+        .copies_loaded       (receive_loaded),
         .rcv_data            (rcv_data),
         .rcv_scale           (rcv_scale),
         .rcv_header          (rcv_header),
--- a/rtl/dce_apb_regs.sv
+++ b/rtl/dce_apb_regs.sv
@@ -3,6 +3,7 @@
     input  logic         pclk,
     input  logic         reset_ready_n,           // low from one edge before the state reset
     input  logic         reset_state_n,
+    input  logic         reset_early_n,
 
     // APB SLAVE
     input  logic         apb_psel,
@@ -17,6 +18,7 @@
 
     // CONFIGURATION TO THE CORE
     output logic [2:0]   enable,                  // dispatch, receive, combine
+    output logic         start_allowed,           // low from P2 to one edge after the state reset
     output logic [159:0] expert_map,
     output logic [2:0]   device_id,
     output logic [7:0]   active_devices,
@@ -161,6 +163,13 @@
     end
 
     // CONTROL REGISTERS
+    // START HOLD
+    // An engine that waits to start could otherwise load the copies while the reset
+    // returns the registers to their defaults.
+    always_ff @(posedge pclk) begin
+        start_allowed <= reset_early_n;
+    end
+
     always_ff @(posedge pclk) begin
         if (!reset_state_n) begin
             enable <= 3'b000;
--- a/rtl/dce_core_control.sv
+++ b/rtl/dce_core_control.sv
@@ -5,6 +5,7 @@
 
     // FROM THE APB REGISTERS
     input  logic [2:0]   enable_async,            // dispatch, receive, combine
+    input  logic         start_allowed_async,
     input  logic [159:0] expert_map_async,
     input  logic [2:0]   device_id_async,
     input  logic [7:0]   active_devices_async,
@@ -18,10 +19,13 @@
     output logic [2:0]   dispatch_device_id,
     output logic [7:0]   dispatch_active_devices,
     output logic [23:0]  receive_slot_base,
-    output logic [7:0]   receive_active_devices
+    output logic [7:0]   receive_active_devices,
+    output logic [2:0]   receive_device_id,
+    output logic         receive_loaded            // receive's copies changed at the last edge
 );
 
     logic [2:0] enable;
+    logic       start_allowed;
     logic [2:0] armed;
     logic [1:0] start;                        // dispatch, receive
 
@@ -34,24 +38,32 @@
         .sync_out (enable)
     );
 
+    dce_sync u_start_allowed_sync (
+        .clk      (clk),
+        .async_in (start_allowed_async),
+        .sync_out (start_allowed)
+    );
+
     // ARMING AND RUN
     // After a core reset an engine starts only on a fresh rising enable, so an enable
-    // left set across the reset does not restart traffic by itself.
+    // left set across the reset does not restart traffic by itself. Dispatch and receive
+    // also wait until they hold no beat, because their start reloads the copies that the
+    // beats still in flight were taken with, and they do not start during an APB reset.
     always_ff @(posedge clk) begin
         if (!reset_state_n) begin
             armed <= 3'b000;
             run <= 3'b000;
         end else begin
             armed <= armed | ~enable;
-            run <= enable & armed;
+            run <= {enable[2] & armed[2], start | (enable[1:0] & armed[1:0] & run[1:0])};
         end
     end
 
-    assign start = enable[1:0] & armed[1:0] & ~run[1:0];
+    assign start = enable[1:0] & armed[1:0] & ~run[1:0] & engine_idle[1:0] & {2{start_allowed}};
 
     // CONFIGURATION COPIES
-    // The APB side refuses map writes while the enable is set, so the source
-    // registers are static when a start loads them.
+    // The APB side refuses map writes while the enable is set, and the start hold covers
+    // the APB reset, so the source registers are static when a start loads them.
     always_ff @(posedge clk) begin
         if (!reset_state_n) begin
             for (int e = 0; e < 32; e++) begin
@@ -70,9 +82,19 @@
         if (!reset_state_n) begin
             receive_slot_base <= 24'hFAC688;
             receive_active_devices <= 8'hFF;
+            receive_device_id <= 3'd0;
         end else if (start[1]) begin
             receive_slot_base <= slot_base_async;
             receive_active_devices <= active_devices_async;
+            receive_device_id <= device_id_async;
+        end
+    end
+
+    always_ff @(posedge clk) begin
+        if (!reset_state_n) begin
+            receive_loaded <= 1'b0;
+        end else begin
+            receive_loaded <= start[1];
         end
     end
 
--- a/rtl/dce_dispatch.sv
+++ b/rtl/dce_dispatch.sv
@@ -8,6 +8,7 @@
     output logic         idle,
     input  logic [159:0] expert_map,
     input  logic [2:0]   device_id,
+    input  logic [2:0]   release_device_id,
     input  logic [7:0]   active_devices,
     input  logic [511:0] tok_data,
     input  logic [63:0]  tok_route,
@@ -55,6 +56,7 @@
     logic [4:0]                out_slot;
     logic [19:0]               out_experts;
     logic                      first_beat_load;
+    logic                      round_end_load;
     logic                      message;
     logic [7:0]                block_largest;
     logic                      block_special;
@@ -162,6 +164,7 @@
     assign skid_pop = skid_valid && skid_ready;
     assign release_taken = advance[0] && release_ready;
     assign first_beat_load = skid_pop && !out_discard && !out_round_end && (out_beat == 2'd0);
+    assign round_end_load = skid_pop && out_round_end;
     assign message = release_ready || out_round_end;
     assign stage_load = advance[1] && (skid_valid || release_ready);
 
@@ -172,19 +175,22 @@
     );
 
     dce_dispatch_header u_header (
-        .clk             (clk),
-        .expert_map      (expert_map),
-        .device_id       (device_id),
-        .experts         (out_experts),
-        .token_slot      (out_slot),
-        .beat            (out_beat),
-        .round_slot      (out_round_slot),
-        .buffer          (out_buffer),
-        .round_end       (out_round_end),
-        .release_slot    (release_ready),
-        .release_buffer  (release_buffer),
-        .first_beat_load (first_beat_load),
-        .header          (header)
+        .clk               (clk),
+        .reset_state_n     (reset_state_n),
+        .expert_map        (expert_map),
+        .device_id         (device_id),
+        .release_device_id (release_device_id),
+        .experts           (out_experts),
+        .token_slot        (out_slot),
+        .beat              (out_beat),
+        .round_slot        (out_round_slot),
+        .buffer            (out_buffer),
+        .round_end         (out_round_end),
+        .release_slot      (release_ready),
+        .release_buffer    (release_buffer),
+        .first_beat_load   (first_beat_load),
+        .round_end_load    (round_end_load),
+        .header            (header)
     );
 
     // CONVERT STAGE REGISTER
--- a/rtl/dce_dispatch_header.sv
+++ b/rtl/dce_dispatch_header.sv
@@ -1,8 +1,10 @@
 // Dispatch-out header of a chunk beat, a round end or a buffer release.
 module dce_dispatch_header (
     input  logic         clk,
+    input  logic         reset_state_n,
     input  logic [159:0] expert_map,
     input  logic [2:0]   device_id,
+    input  logic [2:0]   release_device_id, // receive's own id
     input  logic [19:0]  experts,         // logical experts of beat 0
     input  logic [4:0]   token_slot,
     input  logic [1:0]   beat,
@@ -12,6 +14,7 @@
     input  logic         release_slot,    // the stage takes a buffer release
     input  logic         release_buffer,
     input  logic         first_beat_load, // beat 0 of a kept chunk leaves the skid buffer
+    input  logic         round_end_load,  // a round end leaves the skid buffer
     output logic [47:0]  header
 );
 
@@ -30,6 +33,9 @@
     logic [4:0]  chunk_slot;
     logic [1:0]  chunk_extra;
     logic        chunk_round_slot;
+    logic        round_open;
+    logic [2:0]  round_device_id;
+    logic [2:0]  sender;
 
     // EXPERT MAP LOOKUP
     always_comb begin
@@ -70,14 +76,31 @@
     assign chunk_extra = (beat == 2'd0) ? extra : held_extra;
     assign chunk_round_slot = (beat == 2'd0) ? round_slot : held_round_slot;
 
+    // ROUND SENDER
+    // A round keeps the own id of its first chunk, because a start between two of its
+    // chunks may reload the copy.
+    always_ff @(posedge clk) begin
+        if (!reset_state_n) begin
+            round_open <= 1'b0;
+            round_device_id <= 3'd0;
+        end else if (round_end_load) begin
+            round_open <= 1'b0;
+        end else if (first_beat_load && !round_open) begin
+            round_open <= 1'b1;
+            round_device_id <= device_id;
+        end
+    end
+
+    assign sender = round_open ? round_device_id : device_id;
+
     // HEADER LAYOUT
     always_comb begin
         if (release_slot) begin
-            header = {device_id, 2'd0, 1'b0, release_buffer, 2'd0, 5'd0, 32'd0, 2'd2};
+            header = {release_device_id, 2'd0, 1'b0, release_buffer, 2'd0, 5'd0, 32'd0, 2'd2};
         end else if (round_end) begin
-            header = {device_id, 2'd0, 1'b0, buffer, 2'd0, 5'd0, 32'd0, 2'd1};
+            header = {sender, 2'd0, 1'b0, buffer, 2'd0, 5'd0, 32'd0, 2'd1};
         end else begin
-            header = {device_id, chunk_extra, chunk_round_slot, buffer, beat, chunk_slot, chunk_mask, 2'd0};
+            header = {sender, chunk_extra, chunk_round_slot, buffer, beat, chunk_slot, chunk_mask, 2'd0};
         end
     end
 
--- a/rtl/dce_receive.sv
+++ b/rtl/dce_receive.sv
@@ -8,6 +8,7 @@
     output logic         idle,
     input  logic [23:0]  slot_base,
     input  logic [7:0]   active_devices,
+    input  logic         copies_loaded,
     input  logic [255:0] rcv_data,
     input  logic [7:0]   rcv_scale,
     input  logic [31:0]  rcv_header,
@@ -41,7 +42,9 @@
     logic [31:0]  beat_header;
     logic [2:0]   beat_row_sender;
     logic [1:0]   sram_write;
-    logic [5:0]   write_row;
+    logic [5:0]   write_row [2];
+    logic [23:0]  buffer_base [2];
+    logic [23:0]  drain_base;
     logic         row_update;
     logic         slot_update;
     logic         update_buffer;
@@ -56,6 +59,7 @@
     logic         drain_start_buffer;
     logic         drain_end;
     logic         drain_buffer;
+    logic [1:0]   base_buffer;
     logic [15:0]  read_match;
     logic [4:0]   read_match_buffer;
     logic [6:0]   table_entry;
@@ -121,6 +125,7 @@
         .reset_state_n       (reset_state_n),
         .slot_base           (slot_base),
         .active_devices      (active_devices),
+        .copies_loaded       (copies_loaded),
         .beat_valid          (beat_valid),
         .header              (beat_header),
         .row_sender          (beat_row_sender),
@@ -133,6 +138,7 @@
         .drain_buffer        (drain_buffer),
         .sram_write          (sram_write),
         .write_row           (write_row),
+        .buffer_base         (buffer_base),
         .row_update          (row_update),
         .slot_update         (slot_update),
         .update_buffer       (update_buffer),
@@ -176,12 +182,15 @@
     );
 
     // DRAIN
+    assign drain_base[11:0] = base_buffer[0] ? buffer_base[1][11:0] : buffer_base[0][11:0];
+    assign drain_base[23:12] = base_buffer[1] ? buffer_base[1][23:12] : buffer_base[0][23:12];
+
     dce_receive_drain u_drain (
         .clk                (clk),
         .reset_ready_n      (reset_ready_n),
         .reset_state_n      (reset_state_n),
         .scan_en            (scan_en),
-        .slot_base          (slot_base),
+        .slot_base          (drain_base),
         .used               (used),
         .complete           (complete),
         .oldest_complete    (oldest_complete),
@@ -192,6 +201,7 @@
         .drain_start_buffer (drain_start_buffer),
         .drain_end          (drain_end),
         .drain_buffer       (drain_buffer),
+        .base_buffer        (base_buffer),
         .read_match         (read_match),
         .read_match_buffer  (read_match_buffer),
         .read_select        (read_select),
@@ -210,8 +220,8 @@
     // SLOT BUFFERS
     // Only the draining buffer is read, and writes to it are discarded, so each
     // macro sees either the write stage or the drain in any cycle.
-    assign sram_address[0] = read_select[0] ? read_row : write_row;
-    assign sram_address[1] = read_select[1] ? read_row : write_row;
+    assign sram_address[0] = read_select[0] ? read_row : write_row[0];
+    assign sram_address[1] = read_select[1] ? read_row : write_row[1];
 
     dce_sram_64x256 u_slot_buffer_0 (
         .clk        (clk),
--- a/rtl/dce_receive_drain.sv
+++ b/rtl/dce_receive_drain.sv
@@ -15,6 +15,7 @@
     output logic         drain_start_buffer,
     output logic         drain_end,
     output logic         drain_buffer,
+    output logic [1:0]   base_buffer,         // copies of drain_buffer for the slot base select, one for each 12 bits
     output logic [15:0]  read_match,          // one-hot {sender, slot}
     output logic [4:0]   read_match_buffer,   // copies of the draining buffer for the table selects
     output logic [1:0]   read_select,
@@ -190,6 +191,7 @@
         if (!reset_state_n) begin
             drain_active <= 1'b0;
             drain_buffer <= 1'b0;
+            base_buffer <= 2'b00;
             match_buffer <= 5'b00000;
             batch_done <= 1'b0;
             batch_row <= '0;
@@ -200,6 +202,7 @@
         end else if (drain_start) begin
             drain_active <= 1'b1;
             drain_buffer <= drain_start_buffer;
+            base_buffer <= {2{drain_start_buffer}};
             match_buffer <= {5{drain_start_buffer}};
             batch_done <= !(|start_nonempty);
             batch_row <= '0;
--- a/rtl/dce_receive_write.sv
+++ b/rtl/dce_receive_write.sv
@@ -5,6 +5,7 @@
     input  logic         reset_state_n,
     input  logic [23:0]  slot_base,
     input  logic [7:0]   active_devices,
+    input  logic         copies_loaded,       // receive started with new copies at the last edge
     input  logic         beat_valid,
     input  logic [31:0]  header,
     input  logic [2:0]   row_sender,          // copy of the header's sender for the row address
@@ -16,7 +17,8 @@
     input  logic         drain_end,
     input  logic         drain_buffer,
     output logic [1:0]   sram_write,          // one per slot buffer
-    output logic [5:0]   write_row,
+    output logic [5:0]   write_row [2],
+    output logic [23:0]  buffer_base [2],     // the slot base of each buffer's rows
     output logic         row_update,          // accepted data row
     output logic         slot_update,         // accepted beat 3
     output logic         update_buffer,
@@ -54,6 +56,9 @@
     logic        discard;
     logic [7:0]  flags_next;
     logic        completes;
+    logic [1:0]  rejudged;                // complete under a mask that a start loaded
+    logic        written [2];             // rows written since the last drain
+    logic        older;                   // the buffer whose first flag came first
     logic [1:0][3:0] update_mask;         // local expert mask for each buffer
 
     // HEADER FIELDS
@@ -62,7 +67,8 @@
     assign slot = header[5];
     assign buffer = header[6];
     assign beat = header[8:7];
-    assign write_row = {slot_base[3 * row_sender +: 3], slot, beat};
+    assign write_row[0] = {buffer_base[0][3 * row_sender +: 3], slot, beat};
+    assign write_row[1] = {buffer_base[1][3 * row_sender +: 3], slot, beat};
 
     // PROTOCOL CHECK
     assign buffer_busy = complete_bit[buffer] || draining[buffer];
@@ -80,6 +86,12 @@
     assign flags_next = flags[buffer] | (8'd1 << sender);
     assign completes = flag_accept && ((flags_next & active_devices) == active_devices);
 
+    // A start can load a mask that the flags already held cover.
+    for (genvar b = 0; b < 2; b++) begin : g_rejudge
+        assign rejudged[b] = copies_loaded && (flags[b] != 8'd0) && ((flags[b] & active_devices) == active_devices) &&
+            !draining[b];
+    end
+
     // TABLE UPDATE
     // Scales, slot fields and bitmaps are written at the same edge as the row.
     assign row_update = data_accept;
@@ -118,7 +130,7 @@
                 complete_bit[b] <= 1'b0;
                 draining[b] <= 1'b0;
             end else begin
-                if (completes && (buffer == b)) begin
+                if ((completes && (buffer == b)) || rejudged[b]) begin
                     complete_bit[b] <= 1'b1;
                 end else if (drain_start && (drain_start_buffer == b)) begin
                     complete_bit[b] <= 1'b0;
@@ -131,6 +143,25 @@
             end
         end
 
+        // SLOT BASE
+        // A buffer keeps the base that its first row was written with until it has
+        // drained, since a start may load another base while it is partly received.
+        always_ff @(posedge clk) begin
+            if (!reset_state_n) begin
+                written[b] <= 1'b0;
+                buffer_base[b] <= 24'hFAC688;
+            end else begin
+                if (drain_end && (drain_buffer == b)) begin
+                    written[b] <= 1'b0;
+                end else if (sram_write[b]) begin
+                    written[b] <= 1'b1;
+                end
+                if (!written[b] || (drain_end && (drain_buffer == b))) begin
+                    buffer_base[b] <= slot_base;
+                end
+            end
+        end
+
     end
 
     assign used = {used_bits[1], used_bits[0]};
@@ -142,6 +173,19 @@
             oldest_complete <= 1'b0;
         end else if (completes && !complete_bit[!buffer]) begin
             oldest_complete <= buffer;
+        end else if ((rejudged != 2'b00) && (complete == 2'b00)) begin
+            oldest_complete <= (rejudged == 2'b11) ? older : rejudged[1];
+        end
+    end
+
+    // Each sender flags its rounds in order, so the buffer flagged first holds the older round.
+    always_ff @(posedge clk) begin
+        if (!reset_state_n) begin
+            older <= 1'b0;
+        end else if (drain_end) begin
+            older <= !drain_buffer;
+        end else if (flag_accept && (flags[buffer] == 8'd0) && (flags[!buffer] == 8'd0)) begin
+            older <= buffer;
         end
     end
 
--- a/rtl/dce_reset_sync.sv
+++ b/rtl/dce_reset_sync.sv
@@ -3,7 +3,8 @@
     input  logic clk,
     input  logic reset_in_n,
     output logic reset_ready_n,  // stage 3 and stage 4: readies and valids
-    output logic reset_state_n   // stage 4: all other state
+    output logic reset_state_n,  // stage 4: all other state
+    output logic reset_early_n   // low from stage 2 until the state reset ends
 );
 
     logic first_stage;
@@ -29,5 +30,6 @@
     // The readies and valids stay in reset for as long as the state reset lasts, so a pulse of any
     // length clears them at every edge at which the state behind them is cleared.
     assign reset_ready_n = third_stage && reset_state_n;
+    assign reset_early_n = second_stage && third_stage && reset_state_n;
 
 endmodule
