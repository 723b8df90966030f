--- a/tb/dce_tb.sv
+++ b/tb/dce_tb.sv
@@ -859,6 +859,7 @@
         dispatch_model.load(device, maps);
         receive_model.active = device[15:8];
         receive_model.slot_base = slot_base;
+        receive_model.start();
     endtask
 
     function automatic void identity_map(output logic [31:0] maps [8]);
@@ -886,6 +887,15 @@
         end
     endfunction
 
+    // Sender s in region (s + shift) mod 8.
+    function automatic logic [23:0] shifted_slot_base(int shift);
+        logic [23:0] base;
+        for (int sender = 0; sender < 8; sender++) begin
+            base[3*sender +: 3] = 3'(sender + shift);
+        end
+        return base;
+    endfunction
+
     task automatic enable_engines(logic [2:0] enables);
         write_register(CTRL, {29'd0, enables});
         wait_clk(12);
@@ -1151,6 +1161,30 @@
         end
     endtask
 
+    // The settings are written with the engines stopped, and a core reset clears the slot buffers, rounds and
+    // credits before the engines start again with quiet peers.
+    task automatic fresh_start(logic [31:0] device, logic [23:0] slot_base, logic [2:0] enables = 3'b111,
+                               bit every_expert_31 = 1'b0);
+        logic [31:0] maps [8];
+        dsp_ready_percent = 100;
+        exp_ready_percent = 100;
+        cmb_ready_percent = 100;
+        peer_flags = 1'b0;
+        peer_releases = 1'b0;
+        peer_data = 1'b0;
+        write_register(CTRL, 32'h0);
+        wait_register(STATUS, 32'h7, 32'h7, 200);
+        identity_map(maps);
+        if (every_expert_31) begin
+            for (int k = 0; k < 8; k++) begin
+                maps[k] = 32'h1F1F_1F1F;
+            end
+        end
+        configure(device, slot_base, maps);
+        write_register(CTRL, {29'd0, enables});
+        core_reset(0.5, 6, enables);
+    endtask
+
     // SHORT RESETS
     // Combine-out is held for a few cycles, so that the readout has a beat waiting behind its full output
     // register, and the reset falls when every interface carries a beat. A longer hold would stall return-in
@@ -1888,6 +1922,144 @@
         check_error_counts();
     endtask
 
+    // DISPATCH COPIES
+    // Half a chunk is taken when an APB reset clears the enable, and CTRL = 1 in the first cycle after the reset
+    // sets it again. Dispatch finishes the chunk before it starts, so the chunk and its round end keep own id 2.
+    // Experts 0 to 3 are on device 0, a peer, so no chunk comes back to receive-in.
+    task automatic run_dispatch_copies();
+        logic [31:0]  maps [8];
+        logic [575:0] chunk_beats [4];
+        int           messages_before;
+        int           failures_before;
+        failures_before = failures;
+        phase_name = "chunk across an APB reset and a dispatch start";
+        fresh_start(32'h0000_0702, 24'hFAC688);
+        for (int beat = 0; beat < 4; beat++) begin
+            chunk_beats[beat] = {token_route({5'd3, 5'd2, 5'd1, 5'd0}, 5'd13, 2'(beat), 1'b0),
+                                 random_block(random_main)};
+        end
+        messages_before = checked_dispatch;
+        token_queue.push_back(chunk_beats[0]);
+        token_queue.push_back(chunk_beats[1]);
+        wait_for("beats 0 and 1 before the APB reset", checked_dispatch, messages_before + 2, 100);
+        apb_reset_alone(1'b1, 32'h1);
+        wait_clk(12);
+        token_queue.push_back(chunk_beats[2]);
+        token_queue.push_back(chunk_beats[3]);
+        queue_marker();
+        wait_for("beats 2 and 3 and the round end after the APB reset", checked_dispatch, messages_before + 5, 200);
+        $display("%s: %s", phase_name, (failures == failures_before) ? "passed" : "FAILED");
+
+        // A round keeps the own id of its first chunk across a stop, a DEVICE write and a start, and the next
+        // round carries the new id.
+        failures_before = failures;
+        phase_name = "round open across a DEVICE write";
+        fresh_start(32'h0000_0A01, 24'hFAC688);
+        messages_before = checked_dispatch;
+        queue_chunk({5'd3, 5'd2, 5'd1, 5'd0}, 5'd20);
+        wait_for("the first chunk of round 0", checked_dispatch, messages_before + 4, 100);
+        write_register(CTRL, 32'h0);
+        wait_register(STATUS, 32'h7, 32'h7, 40);
+        identity_map(maps);
+        configure(32'h0000_0A03, 24'hFAC688, maps);
+        enable_engines(3'b111);
+        queue_chunk({5'd7, 5'd6, 5'd5, 5'd4}, 5'd21);
+        queue_marker();
+        queue_chunk({5'd3, 5'd2, 5'd1, 5'd0}, 5'd22);
+        queue_marker();
+        wait_quiet_within(1000, phase_name);
+        check_error_counts();
+        $display("%s: %s", phase_name, (failures == failures_before) ? "passed" : "FAILED");
+        phase_name = "";
+    endtask
+
+    // START HOLD ACROSS AN APB RESET
+    // Own id 5 and every expert on expert 31 of device 7, a peer. A chunk waits at dispatch-out while CTRL is
+    // cleared and set again, so the start waits for the chunk to leave, and beat 0 of the next chunk stays offered.
+    // presetn then falls across one pclk edge or none, and dsp_ready rises at the clk edge that follows the given
+    // number of clk cycles past P2. The chunk thus leaves while the start hold is on its way to clk, around P4,
+    // where the registers take their defaults, or while the fall of the enable is on its way. Dispatch must stay
+    // stopped until CTRL is set again after the reset, so the waiting chunk and the next one leave with own id 5 and
+    // the mask of expert 31. A pulse across no edge passes the synchronizer's stages as a single low cycle each, so
+    // the hold must stay on while one stage is high again and a later one not yet low.
+    task automatic start_hold_case(int offset, int edges);
+        logic [31:0] maps [8];
+        int          messages_before;
+        bit          watching;
+        int          early_readies;
+        fresh_start(32'h0000_FF05, 24'hFAC688, 3'b001, 1'b1);
+        dsp_ready_percent = 0;
+        messages_before = checked_dispatch;
+        queue_chunk({5'd3, 5'd2, 5'd1, 5'd0}, 5'd7);
+        wait_token_queue_empty();
+        wait_clk(10);
+        if (dsp_valid !== 1'b1 || checked_dispatch != messages_before) begin
+            fail("the chunk does not wait at dispatch-out before the APB reset");
+        end
+        write_register(CTRL, 32'h0);
+        write_register(CTRL, 32'h1);
+        wait_clk(20);
+        queue_chunk({5'd3, 5'd2, 5'd1, 5'd0}, 5'd9);
+        watching = 1'b1;
+        early_readies = 0;
+        fork
+            begin
+                while (watching) begin
+                    @(negedge clk);
+                    if (watching && tok_ready) begin
+                        early_readies++;
+                    end
+                end
+            end
+            begin
+                fork
+                    apb_reset_alone(1'b0, 32'd0, (edges == 0) ? 3.9 : 8.9);
+                    begin
+                        @(negedge presetn);
+                        repeat (2) begin
+                            @(posedge pclk);
+                        end
+                        repeat (offset) begin
+                            @(posedge clk);
+                        end
+                        #(0.2 * period_ns);
+                        dsp_ready_percent = 100;
+                    end
+                join
+                wait_for("the chunk that waited at dispatch-out", checked_dispatch, messages_before + 4, 200);
+                wait_clk(40);
+                wait_register(STATUS, 32'h7, 32'h7, 40);
+                watching = 1'b0;
+            end
+        join
+        if (early_readies != 0) begin
+            fail($sformatf("%0d-edge pulse, dsp_ready up %0d cycles after P2: tok_ready high for %0d cycles before CTRL was set again",
+                           edges, offset, early_readies));
+        end
+        for (int k = 0; k < 8; k++) begin
+            maps[k] = 32'h1F1F_1F1F;
+        end
+        configure(32'h0000_FF05, 24'hFAC688, maps);
+        enable_engines(3'b001);
+        wait_for("the chunk offered across the APB reset", checked_dispatch, messages_before + 8, 200);
+        wait_quiet_within(400, phase_name);
+        check_error_counts();
+    endtask
+
+    // From P2 to at least nine cycles past P4 at either period, for pulses across one edge and across none.
+    task automatic run_dispatch_start_hold();
+        int failures_before;
+        failures_before = failures;
+        phase_name = "dispatch start held across an APB reset";
+        for (int edges = 1; edges >= 0; edges--) begin
+            for (int offset = 0; offset < 22; offset++) begin
+                start_hold_case(offset, edges);
+            end
+        end
+        $display("%s: %s", phase_name, (failures == failures_before) ? "passed" : "FAILED");
+        phase_name = "";
+    endtask
+
     // RECEIVE RUN
     task automatic run_receive();
         logic [31:0]  maps [8];
@@ -2042,6 +2214,128 @@
         check_error_counts();
     endtask
 
+    // RECEIVE COPIES
+    // Own id 1 with peer 4. Every row of both buffers holds known data first, so a drain from other regions reads
+    // another sender's rows. A buffer partly received before a stop keeps the SLOT_BASE copy of its first row.
+    task automatic run_receive_copies();
+        logic [31:0] maps [8];
+        int          releases_before;
+        int          failures_before;
+        failures_before = failures;
+        phase_name = "buffer partly received across a SLOT_BASE write";
+        fresh_start(32'h0000_1201, 24'hFAC688);
+        for (int buffer = 0; buffer < 2; buffer++) begin
+            for (int sender = 0; sender < 8; sender++) begin
+                for (int slot = 0; slot < 2; slot++) begin
+                    queue_peer_chunk(3'(sender), 1'(slot), 1'(buffer), 4'b0000);
+                end
+            end
+            queue_flag(3'd1, 1'(buffer));
+            queue_flag(3'd4, 1'(buffer));
+        end
+        wait_quiet_within(2000, "rounds that fill both buffers");
+        queue_peer_chunk(3'd4, 1'b0, 1'b0, 4'b0001, -1, 9);
+        queue_flag(3'd1, 1'b0);
+        wait_receive_queue_empty();
+        write_register(CTRL, 32'h0);
+        wait_register(STATUS, 32'h7, 32'h7, 40);
+        write_register(SLOT_BASE, {8'd0, shifted_slot_base(1)});
+        slot_base_register = shifted_slot_base(1);
+        receive_model.slot_base = slot_base_register;
+        enable_engines(3'b111);
+        queue_flag(3'd4, 1'b0);
+        wait_quiet_within(1000, phase_name);
+        check_error_counts();
+        $display("%s: %s", phase_name, (failures == failures_before) ? "passed" : "FAILED");
+
+        // Own id 2 with peers 5 and 7. A start with the mask of 2 and 5 completes the buffer that holds their flags.
+        failures_before = failures;
+        phase_name = "buffer whose flags cover a new active mask";
+        fresh_start(32'h0000_A402, 24'hFAC688);
+        queue_peer_chunk(3'd5, 1'b0, 1'b0, 4'b0110);
+        queue_flag(3'd2, 1'b0);
+        queue_flag(3'd5, 1'b0);
+        wait_receive_queue_empty();
+        wait_clk(20);
+        write_register(CTRL, 32'h0);
+        wait_register(STATUS, 32'h7, 32'h7, 40);
+        releases_before = checked_releases;
+        identity_map(maps);
+        configure(32'h0000_2402, 24'hFAC688, maps);
+        enable_engines(3'b111);
+        wait_for("release of the buffer that the new mask completes", checked_releases, releases_before + 1, 600);
+        wait_quiet_within(600, phase_name);
+        check_error_counts();
+        $display("%s: %s", phase_name, (failures == failures_before) ? "passed" : "FAILED");
+
+        // Own id 3 with peer 6, sender q in region (q + 3) mod 8. A drain of 64 rows waits at expert-out when an APB
+        // reset clears the enable, and CTRL = 2 in the first cycle after the reset sets it again. Receive starts
+        // only after the drain and its release, so every row comes from where it was written and the release
+        // names own id 3.
+        failures_before = failures;
+        phase_name = "drain across an APB reset and a receive start";
+        fresh_start(32'h0000_4803, shifted_slot_base(3));
+        exp_ready_percent = 0;
+        for (int sender = 3; sender <= 6; sender += 3) begin
+            for (int slot = 0; slot < 2; slot++) begin
+                queue_peer_chunk(3'(sender), 1'(slot), 1'b0, 4'b1111);
+            end
+        end
+        queue_flag(3'd3, 1'b0);
+        queue_flag(3'd6, 1'b0);
+        wait_receive_queue_empty();
+        wait_clk(20);
+        if (!exp_valid) begin
+            fail("no row waits at expert-out before the APB reset");
+        end
+        releases_before = checked_releases;
+        apb_reset_alone(1'b1, 32'h2);
+        wait_clk(12);
+        if (rcv_ready) begin
+            fail("receive started with a drain of the old copies still waiting at expert-out");
+        end
+        exp_ready_percent = 100;
+        wait_for("release of the buffer drained across the APB reset", checked_releases, releases_before + 1, 400);
+        wait_quiet_within(400, phase_name);
+        if (!rcv_ready) begin
+            fail("receive did not start once its drain had ended");
+        end
+        check_error_counts();
+        $display("%s: %s", phase_name, (failures == failures_before) ? "passed" : "FAILED");
+
+        // Own id 0 with peers 1 and 2, receive alone. Round 1 in buffer 1 and round 2 in buffer 0 each hold a chunk
+        // of peer 1 and the flags of 0 and 1, and peer 2 sends nothing. A start with the mask of 0 and 1 completes
+        // both buffers, and buffer 1, whose first flag came first, drains and is released first.
+        failures_before = failures;
+        phase_name = "two buffers that one start completes";
+        fresh_start(32'h0000_0700, 24'hFAC688, 3'b010);
+        releases_before = checked_releases;
+        queue_peer_chunk(3'd1, 1'b0, 1'b0, 4'b0001);
+        queue_flag(3'd0, 1'b0);
+        queue_flag(3'd1, 1'b0);
+        queue_flag(3'd2, 1'b0);
+        wait_for("release of round 0", checked_releases, releases_before + 1, 400);
+        queue_peer_chunk(3'd1, 1'b0, 1'b1, 4'b0001);
+        queue_flag(3'd0, 1'b1);
+        queue_flag(3'd1, 1'b1);
+        queue_peer_chunk(3'd1, 1'b0, 1'b0, 4'b0001);
+        queue_flag(3'd0, 1'b0);
+        queue_flag(3'd1, 1'b0);
+        wait_receive_queue_empty();
+        wait_clk(20);
+        write_register(CTRL, 32'h0);
+        wait_register(STATUS, 32'h7, 32'h7, 40);
+        releases_before = checked_releases;
+        identity_map(maps);
+        configure(32'h0000_0300, 24'hFAC688, maps);
+        enable_engines(3'b010);
+        wait_for("releases of rounds 1 and 2", checked_releases, releases_before + 2, 600);
+        wait_quiet_within(600, phase_name);
+        check_error_counts();
+        $display("%s: %s", phase_name, (failures == failures_before) ? "passed" : "FAILED");
+        phase_name = "";
+    endtask
+
     function automatic void queue_peer_chunk(logic [2:0] sender, logic slot, logic buffer, logic [3:0] mask,
                                              int scale_base = -1, int token_slot = -1, int count = -1);
         logic [4:0] token;
@@ -2380,6 +2674,33 @@
         wait_register(STATUS, 32'h7, 32'h7, 400);
     endtask
 
+    // A presetn pulse across one pclk edge, and a CTRL write whose setup phase ends at P6, the first cycle after the
+    // reset, where it is decided as usual. The bench's copies of the registers and its event counts start again from
+    // the defaults.
+    task automatic apb_reset_alone(bit control_write, logic [31:0] control = 32'd0, real rise_ns = 8.9);
+        int first;
+        int last_edge;
+        presetn_changes.delete();
+        add_pulse(presetn_changes, 1.1, rise_ns);
+        first = apb_reset_model(last_edge);
+        apb_steps.delete();
+        if (control_write) begin
+            apb_steps.push_back(apb_step(last_edge, 1'b1, CTRL, control));
+        end
+        run_apb_schedule(last_edge + 1);
+        if (control_write && apb_steps[0].error !== 1'b0) begin
+            fail($sformatf("CTRL write at P%0d after an APB reset: pslverr %b", last_edge - first + 1,
+                           apb_steps[0].error));
+        end
+        device_register = 32'h0000_FF00;
+        slot_base_register = 24'hFAC688;
+        identity_map(map_registers);
+        dispatch_error_base = dispatch_model.errors;
+        receive_error_base = receive_model.errors;
+        dispatch_irq_base = dispatch_model.errors;
+        receive_irq_base = receive_model.errors;
+    endtask
+
     // APB RESET EDGES
     // One access per presetn pulse, at every setup edge from P-1 to P(m+6). A write is followed by a read of the
     // same register, so that the read shows whether the write took effect before the reset returned the default.
@@ -2721,6 +3042,38 @@
         end
     endtask
 
+    // STATUS POLL WITH WORK HALF DONE
+    // A round half sent, a buffer half received and a row half summed keep no engine busy, so the bring-up's poll
+    // of STATUS after an APB reset ends. The work then finishes under the settings written again.
+    task automatic run_reset_poll();
+        logic [31:0] maps [8];
+        int          failures_before;
+        failures_before = failures;
+        phase_name = "STATUS poll after an APB reset with a round half received and half sent";
+        fresh_start(32'h0000_0A01, 24'hFAC688);
+        queue_chunk({5'd3, 5'd2, 5'd1, 5'd0}, 5'd5);
+        queue_peer_chunk(3'd3, 1'b0, 1'b0, 4'b0001);
+        queue_flag(3'd3, 1'b0);
+        queue_return_row(5'd7, 2, 16'h3F80);
+        wait_token_queue_empty();
+        wait_receive_queue_empty();
+        while (return_queue.size() > 0 || ret_valid) begin
+            @(posedge clk);
+        end
+        wait_clk(40);
+        apb_reset_alone(1'b0);
+        wait_register(STATUS, 32'h7, 32'h7, 40);
+        identity_map(maps);
+        configure(32'h0000_0A01, 24'hFAC688, maps);
+        enable_engines(3'b111);
+        queue_marker();
+        queue_return_row(5'd7, 2, 16'h3F80);
+        wait_quiet_within(1000, phase_name);
+        check_error_counts();
+        $display("%s: %s", phase_name, (failures == failures_before) ? "passed" : "FAILED");
+        phase_name = "";
+    endtask
+
     // RESET CASES
     // A fall or rise just before an edge is taken at that edge, and one just after at the next. A rise inside the
     // first flop's recovery and removal window is taken either way, which this bench, without delays, gives by
@@ -2989,6 +3342,52 @@
         check_error_counts();
     endtask
 
+    // RELEASE OWN ID
+    // Receive runs alone after a core reset, so dispatch's copy of DEVICE holds its reset value, and later after
+    // dispatch ran with another own id. Each release names the own id that receive started with.
+    task automatic run_release_device();
+        logic [31:0] maps [8];
+        int          releases_before;
+        int          failures_before;
+        failures_before = failures;
+        phase_name = "release with dispatch stopped since a core reset";
+        identity_map(maps);
+        write_register(CTRL, 32'h0);
+        wait_register(STATUS, 32'h7, 32'h7, 200);
+        configure(32'h0000_4006, 24'hFAC688, maps);
+        peer_flags = 1'b0;
+        peer_releases = 1'b0;
+        peer_data = 1'b0;
+        write_register(CTRL, 32'h2);
+        core_reset(0.5, 6, 3'b010);
+        releases_before = checked_releases;
+        queue_peer_chunk(3'd6, 1'b0, 1'b0, 4'b0001);
+        queue_flag(3'd6, 1'b0);
+        wait_for("release with dispatch stopped", checked_releases, releases_before + 1, 400);
+        wait_quiet_within(400, phase_name);
+        $display("%s: %s", phase_name, (failures == failures_before) ? "passed" : "FAILED");
+
+        failures_before = failures;
+        phase_name = "release after dispatch ran with own id 1";
+        write_register(CTRL, 32'h0);
+        wait_register(STATUS, 32'h7, 32'h7, 40);
+        configure(32'h0000_1201, 24'hFAC688, maps);
+        enable_engines(3'b111);
+        write_register(CTRL, 32'h0);
+        wait_register(STATUS, 32'h7, 32'h7, 40);
+        configure(32'h0000_1204, 24'hFAC688, maps);
+        write_register(CTRL, 32'h2);
+        wait_clk(12);
+        releases_before = checked_releases;
+        queue_flag(3'd4, 1'b0);
+        queue_flag(3'd1, 1'b0);
+        wait_for("release with own id 4", checked_releases, releases_before + 1, 400);
+        wait_quiet_within(400, phase_name);
+        check_error_counts();
+        $display("%s: %s", phase_name, (failures == failures_before) ? "passed" : "FAILED");
+        phase_name = "";
+    endtask
+
     // Every drain end asks for a release, also when the buffer drains again before its first release has left
     // because dispatch is inside a chunk. The device is alone, so its own flag completes a buffer.
     task automatic run_drain_twice();
@@ -3287,8 +3686,15 @@
 
         case (test_name)
             "workload": run_workload();
-            "dispatch": run_dispatch();
-            "receive": run_receive();
+            "dispatch": begin
+                run_dispatch();
+                run_dispatch_copies();
+                run_dispatch_start_hold();
+            end
+            "receive": begin
+                run_receive();
+                run_receive_copies();
+            end
             "combine": run_combine();
             "backpressure": run_backpressure();
             "core_reset": run_core_reset();
@@ -3305,9 +3711,13 @@
                 run_reset_start();
                 run_reset_busy();
                 run_reset_stale();
+                run_reset_poll();
             end
             "registers": run_registers();
-            "protocol": run_protocol();
+            "protocol": begin
+                run_protocol();
+                run_release_device();
+            end
             "drain_twice": run_drain_twice();
             default: fail($sformatf("unknown test %s", test_name));
         endcase
--- a/tb/dce_tb_pkg.sv
+++ b/tb/dce_tb_pkg.sv
@@ -261,6 +261,7 @@
         logic [4:0]      expert_map [32];
         logic [2:0]      device;
         logic [7:0]      active;
+        logic [2:0]      round_device;   // own id of the open round, taken when it opens
         int              round_number;
         int              chunks;
         int              expected_beat;
@@ -283,6 +284,7 @@
         endfunction
 
         function void reset();
+            round_device = device;
             round_number = 0;
             chunks = 0;
             expected_beat = 0;
@@ -325,12 +327,15 @@
             entry.opens = 1'b0;
             if (route[27]) begin
                 entry.opens = chunks == 0;
+                if (entry.opens) begin
+                    round_device = device;
+                end
                 round_number = round_number + 1;
                 chunks = 0;
                 expected_beat = 0;
                 header = 48'd1;
                 header[41] = entry.buffer;
-                header[47:45] = device;
+                header[47:45] = round_device;
                 entry.message = {header, 8'd0, 256'd0};
                 expected.push_back(entry);
                 return 1'b1;
@@ -346,6 +351,9 @@
                     discarding = 1'b1;
                 end else begin
                     entry.opens = chunks == 0;
+                    if (entry.opens) begin
+                        round_device = device;
+                    end
                     mask = expert_mask(route[19:0]);
                     token = route[24:20];
                     slot = chunks;
@@ -361,7 +369,7 @@
                 return 1'b0;
             end
             count = $countones(mask);
-            header = {device, 2'(count - 1), 1'(slot), entry.buffer, beat, token, mask, 2'd0};
+            header = {round_device, 2'(count - 1), 1'(slot), entry.buffer, beat, token, mask, 2'd0};
             entry.message = {header, quantize_block(data)};
             expected.push_back(entry);
             return 1'b1;
@@ -372,10 +380,14 @@
     class ReceiveModel;
         logic [7:0]   active;
         logic [23:0]  slot_base;
+        logic [23:0]  buffer_base [2];   // the copy that a buffer took with its first row
+        bit           holds_rows [2];
         logic [263:0] rows [2][64];      // scale, data
         logic [6:0]   slot_fields [2][16]; // count field, token
         logic [3:0]   used [2][16];
         logic [7:0]   flags [2];
+        int           first_flag [2];    // order of each buffer's first flag, which tells the older round
+        int           flag_rounds;
         bit           draining [2];
         int           errors;
         logic [279:0] expected [$];      // header, scale, data
@@ -385,6 +397,7 @@
             active = 8'hFF;
             slot_base = 24'hFAC688;
             errors = 0;
+            flag_rounds = 0;
             reset();
         endfunction
 
@@ -405,13 +418,29 @@
         function void free(int buffer);
             flags[buffer] = 8'd0;
             draining[buffer] = 1'b0;
+            holds_rows[buffer] = 1'b0;
             for (int i = 0; i < 16; i++) begin
                 used[buffer][i] = 4'd0;
             end
         endfunction
 
-        function logic [5:0] address(logic [2:0] sender, logic slot, logic [1:0] beat);
-            return {slot_base[3*sender +: 3], slot, beat};
+        function logic [5:0] address(logic buffer, logic [2:0] sender, logic slot, logic [1:0] beat);
+            return {buffer_base[buffer][3*sender +: 3], slot, beat};
+        endfunction
+
+        // A start with a new mask completes every buffer whose flags already cover it, the older round first.
+        function void start();
+            int older;
+            int b;
+            older = (flags[1] != 8'd0 && (flags[0] == 8'd0 || first_flag[1] < first_flag[0])) ? 1 : 0;
+            for (int i = 0; i < 2; i++) begin
+                b = i ^ older;
+                if (!draining[b] && flags[b] != 8'd0 && (flags[b] & active) == active) begin
+                    draining[b] = 1'b1;
+                    drain(1'(b));
+                    releases.push_back(b);
+                end
+            end
         endfunction
 
         // Returns the releasing device and buffer of a release as {1, device, buffer}, else 0.
@@ -434,6 +463,10 @@
                 return 5'd0;
             end
             if (kind == 2'd1) begin
+                if (flags[buffer] == 8'd0) begin
+                    flag_rounds = flag_rounds + 1;
+                    first_flag[buffer] = flag_rounds;
+                end
                 flags[buffer][sender] = 1'b1;
                 if ((flags[buffer] & active) == active) begin
                     draining[buffer] = 1'b1;
@@ -442,7 +475,11 @@
                 end
                 return 5'd0;
             end
-            rows[buffer][address(sender, slot, beat)] = {scale, data};
+            if (!holds_rows[buffer]) begin
+                buffer_base[buffer] = slot_base;
+                holds_rows[buffer] = 1'b1;
+            end
+            rows[buffer][address(buffer, sender, slot, beat)] = {scale, data};
             slot_fields[buffer][{sender, slot}] = {header[19:18], header[17:13]};
             if (beat == 2'd3) begin
                 used[buffer][{sender, slot}] = header[12:9];
@@ -470,7 +507,7 @@
                             header[11:7] = slot_fields[buffer][i][4:0];
                             header[13:12] = slot_fields[buffer][i][6:5];
                             header[14] = (i == last_slot) && (beat == 3);
-                            expected.push_back({header, rows[buffer][address(3'(i / 2), 1'(i % 2), 2'(beat))]});
+                            expected.push_back({header, rows[buffer][address(buffer, 3'(i / 2), 1'(i % 2), 2'(beat))]});
                         end
                     end
                 end
