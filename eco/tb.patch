--- a/tb/dce_tb.sv
+++ b/tb/dce_tb.sv
@@ -182,6 +182,8 @@
     bit          judge_window;
     bit          readies_must_be_low;
     int          resets_in_transfer;
+    bit          hold_combine;
+    string       phase_name;
 
     bit          route_expert_rows;
     int          rows_for_device [8];
@@ -246,6 +248,9 @@
         failures++;
         $display("ERROR in cycle %0d: %s", cycle, message);
         if (failures >= 20) begin
+            if (phase_name != "") begin
+                $display("%s: FAILED", phase_name);
+            end
             $display("BENCH FAIL");
             $error("too many mismatches");
             $finish;
@@ -669,7 +674,7 @@
                 end
             end
         end
-        cmb_ready <= reset_window || hold_valids_high || random_ready.chance(cmb_ready_percent);
+        cmb_ready <= !hold_combine && (reset_window || hold_valids_high || random_ready.chance(cmb_ready_percent));
     end
 
     // RESET CHECKS
@@ -1055,8 +1060,7 @@
     // With in_traffic the inputs go on with queued traffic and every output transfer before the valids fall is
     // judged against the models, else every input valid is held high with beats that are never judged.
     task automatic core_reset(real phase, int hold_cycles, logic [2:0] enables, bit in_traffic = 1'b0);
-        logic [31:0] value;
-        int          attempts;
+        int attempts;
         @(posedge clk);
         #(phase * period_ns);
         attempts = 0;
@@ -1082,6 +1086,11 @@
         rst_n = 1'b1;
         reset_window = 1'b0;
         readies_must_be_low = 1'b1;
+        restart_after_core_reset(enables);
+    endtask
+
+    task automatic restart_after_core_reset(logic [2:0] enables);
+        logic [31:0] value;
 
         // first cycles after the reset
         read_register(CTRL, value);
@@ -1117,6 +1126,199 @@
         end
     endtask
 
+    // SHORT RESETS
+    // Combine-out is held for a few cycles, so that the readout has a beat waiting behind its full output
+    // register, and the reset falls when every interface carries a beat. A longer hold would stall return-in
+    // on the rows that wait to leave, so it is let go and tried again.
+    task automatic wait_for_busy_interfaces(bit on_pclk);
+        realtime hold_start;
+        realtime held;
+        hold_start = 0.0;
+        for (int attempt = 0; attempt < 4000; attempt++) begin
+            if (on_pclk) begin
+                @(posedge pclk);
+                #(1.1);
+            end else begin
+                @(posedge clk);
+                #(0.3 * period_ns);
+            end
+            if (token_queue.size() < 8) begin
+                queue_round(2);
+            end
+            if (return_queue.size() < 16) begin
+                queue_shuffled_rows(2);
+            end
+            held = $realtime - hold_start;
+            if (hold_combine && held >= 6 * period_ns && cmb_valid && tok_valid && tok_ready && dsp_valid
+                && rcv_valid && rcv_ready && exp_valid && ret_valid && ret_ready) begin
+                return;
+            end
+            if (hold_combine && held >= 30 * period_ns) begin
+                hold_combine = 1'b0;
+            end else if (!hold_combine && cmb_valid && held >= 60 * period_ns) begin
+                hold_combine = 1'b1;
+                hold_start = $realtime;
+            end
+        end
+        fail("no moment with a beat on every interface for a reset");
+    endtask
+
+    // The pulse spans the given number of rising clk edges, none when it lies between two edges. Beats that leave
+    // up to the third edge are judged. In the first cycle after the reset every input offers a beat and every
+    // output is ready, and the reset checks must see no transfer.
+    task automatic short_core_reset(int edges);
+        bit offered;
+        wait_for_busy_interfaces(1'b0);
+        hold_valids_high = 1'b1;
+        judge_window = 1'b1;
+        reset_window = 1'b1;
+        edges_since_fall = 0;
+        rst_n = 1'b0;
+        #(0.4 * period_ns);
+        if (edges == 0) begin
+            rst_n = 1'b1;
+        end
+        offered = 1'b0;
+        for (int edge_number = 1; edge_number <= edges + 5; edge_number++) begin
+            @(posedge clk);
+            #(0.4 * period_ns);
+            if (edge_number == edges) begin
+                rst_n = 1'b1;
+            end
+            if (edge_number == 2) begin
+                hold_combine = 1'b0;
+            end
+            if (edge_number == 3) begin
+                judge_window = 1'b0;
+            end
+            if (edge_number == 4) begin
+                clear_traffic();
+            end
+            if (edge_number == edges + 4) begin
+                offered = tok_valid && rcv_valid && ret_valid && dsp_ready && exp_ready && cmb_ready;
+            end
+        end
+        if (!offered) begin
+            fail("not every interface was offered a transfer in the first cycle after a core reset");
+        end
+        reset_window = 1'b0;
+        readies_must_be_low = 1'b1;
+    endtask
+
+    // The pulse spans the given number of rising pclk edges. Back-to-back transfers end their setup phases at
+    // every other edge from first_setup. Those in the reset read defaults, and the last of them is a write that
+    // must be refused. A write in the first cycle after the reset must be taken, and a read then returns it.
+    task automatic short_apb_reset(int edges, int first_setup, output string outcome);
+        int          refused_edge;
+        int          setup_edge;
+        int          edge_number;
+        bit          writing;
+        bit          written;
+        bit          error_expected;
+        bit          done;
+        logic [11:0] address;
+        logic [31:0] value;
+        logic [31:0] expected;
+        wait_for_busy_interfaces(1'b1);
+        if (apb_busy) begin
+            fail("APB busy at an APB reset");
+        end
+        apb_busy = 1'b1;
+        presetn = 1'b0;
+        if (edges == 0) begin
+            #(2.8);
+            presetn = 1'b1;
+        end
+        refused_edge = (first_setup <= edges + 4) ? first_setup + 2 * ((edges + 4 - first_setup) / 2) : 0;
+        setup_edge = first_setup;
+        edge_number = 0;
+        written = 1'b0;
+        done = 1'b0;
+        outcome = "";
+        while (!done) begin
+            @(posedge pclk);
+            edge_number++;
+            #(APB_SKEW_NS);
+            if (edge_number == setup_edge) begin
+                apb_penable = 1'b1;
+                if (writing) begin
+                    outcome = {outcome, $sformatf(", write of %0h at edge %0d pslverr %b", value, setup_edge,
+                                                  apb_pslverr)};
+                    if (apb_pslverr !== error_expected) begin
+                        fail($sformatf("APB write of %h to %h at edge %0d of an APB reset: pslverr %b", value,
+                                       address, setup_edge, apb_pslverr));
+                    end
+                end else begin
+                    outcome = {outcome, $sformatf(", read of %0h at edge %0d", apb_prdata, setup_edge)};
+                    if (apb_pslverr !== 1'b0 || apb_prdata !== expected) begin
+                        fail($sformatf("APB read of %h at edge %0d of an APB reset: %h pslverr %b, expected %h",
+                                       address, setup_edge, apb_prdata, apb_pslverr, expected));
+                    end
+                end
+                written = written || (writing && !error_expected);
+                done = !writing && setup_edge > edges + 5;
+                setup_edge += 2;
+            end else if (edge_number + 1 == setup_edge) begin
+                address = IRQ_ENABLE;
+                error_expected = 1'b0;
+                if (setup_edge == edges + 5) begin
+                    writing = 1'b1;
+                    value = 32'h4;
+                end else if (setup_edge > edges + 5) begin
+                    writing = 1'b0;
+                    expected = written ? 32'h4 : 32'h0;
+                end else if (setup_edge == refused_edge) begin
+                    writing = 1'b1;
+                    value = 32'h3;
+                    error_expected = 1'b1;
+                end else begin
+                    writing = 1'b0;
+                    expected = 32'h0;
+                    if ((refused_edge - setup_edge) % 4 == 2) begin
+                        address = DEVICE;
+                        expected = 32'h0000_FF00;
+                    end
+                end
+                apb_psel = 1'b1;
+                apb_penable = 1'b0;
+                apb_pwrite = writing;
+                apb_paddr = address;
+                apb_pwdata = writing ? value : 32'd0;
+            end else begin
+                apb_psel = 1'b0;
+                apb_penable = 1'b0;
+                apb_pwrite = 1'b0;
+            end
+            if (edge_number == 2) begin
+                hold_combine = 1'b0;
+            end
+            if (edge_number == edges) begin
+                #(3.9 - APB_SKEW_NS);
+                presetn = 1'b1;
+            end
+        end
+        @(posedge pclk);
+        #(APB_SKEW_NS);
+        apb_psel = 1'b0;
+        apb_penable = 1'b0;
+        apb_pwrite = 1'b0;
+        apb_busy = 1'b0;
+    endtask
+
+    task automatic wait_quiet_within(int cycles, string what);
+        int quiet;
+        quiet = 0;
+        for (int i = 0; i < cycles && quiet < 60; i++) begin
+            @(posedge clk);
+            quiet = all_quiet() ? quiet + 1 : 0;
+        end
+        if (quiet < 60) begin
+            fail($sformatf("%s: %0d dispatch, %0d expert and %0d combine beats still expected after %0d cycles",
+                           what, dispatch_model.expected.size(), receive_model.expected.size(),
+                           combine_model.expected.size(), cycles));
+        end
+    endtask
+
     // VECTORS FROM THE PYTHON MODEL
     logic [775:0] quantizer_vectors [0:127];
     logic [143:0] arithmetic_vectors [0:2047];
@@ -1626,6 +1828,10 @@
     endtask
 
     task automatic run_core_reset();
+        int edges [3];
+        int failures_before;
+        int combine_before;
+        edges = '{0, 1, 6};
         start_mixed_traffic();
         queue_mixed_traffic();
         wait_clk(300);
@@ -1633,6 +1839,26 @@
         queue_mixed_traffic();
         wait_quiet();
         check_error_counts();
+
+        // short and long pulses, each followed by a row in every token slot
+        foreach (edges[i]) begin
+            failures_before = failures;
+            phase_name = $sformatf("core reset across %0d clk edges in traffic", edges[i]);
+            queue_mixed_traffic();
+            wait_clk(200);
+            short_core_reset(edges[i]);
+            restart_after_core_reset(3'b111);
+            combine_before = checked_combine;
+            for (int token = 0; token < 32; token++) begin
+                queue_return_row(5'(token), 1, 16'h3F80);
+            end
+            queue_mixed_traffic();
+            wait_quiet_within(10000, "traffic after a core reset");
+            check_error_counts();
+            $display("%s, %0d combine beats after it: %s", phase_name, checked_combine - combine_before,
+                     (failures == failures_before) ? "passed" : "FAILED");
+            phase_name = "";
+        end
     endtask
 
     // Phases near both clock edges included; every other reset falls in real traffic, whose outputs are judged.
@@ -1661,8 +1887,12 @@
     endtask
 
     task automatic run_apb_reset();
-        logic [31:0] maps [8];
-        logic [31:0] value;
+        int    edges [5];
+        int    first_setups [5];
+        int    failures_before;
+        string outcome;
+        edges = '{0, 0, 1, 1, 6};
+        first_setups = '{4, 5, 4, 5, 5};
         start_mixed_traffic();
         queue_mixed_traffic();
         wait_clk(250);
@@ -1713,16 +1943,56 @@
             fail("accepted traffic did not leave after an APB reset");
         end
 
-        // restart with the same settings, the core state having been kept
+        // restart with the same settings
+        restart_after_apb_reset();
+        for (int i = 0; i < 10; i++) begin
+            queue_type3();
+        end
+        queue_mixed_traffic();
+        wait_quiet();
+        check_error_counts();
+
+        // short and long pulses, with the transfers on either parity of edges
+        foreach (edges[i]) begin
+            failures_before = failures;
+            phase_name = $sformatf("APB reset across %0d pclk edges in traffic", edges[i]);
+            queue_mixed_traffic();
+            wait_clk(200);
+            short_apb_reset(edges[i], first_setups[i], outcome);
+            check_register(CTRL, 32'd0);
+            check_register(DEVICE, 32'h0000_FF00);
+            check_register(SLOT_BASE, 32'h00FA_C688);
+            check_register(EXPERT_MAP, 32'h0302_0100);
+            if (irq) begin
+                fail("irq is high after an APB reset");
+            end
+            wait_register(STATUS, 32'h7, 32'h7, 400);
+            wait_clk(40);
+            if (dispatch_model.expected.size() != 0 || combine_model.expected.size() != 0) begin
+                fail("accepted traffic did not leave after an APB reset");
+            end
+            restart_after_apb_reset();
+            write_register(IRQ_ENABLE, 32'h4);
+            queue_mixed_traffic();
+            wait_quiet_within(10000, "traffic after an APB reset");
+            check_error_counts();
+            $display("%s%s: %s", phase_name, outcome, (failures == failures_before) ? "passed" : "FAILED");
+            phase_name = "";
+        end
+    endtask
+
+    // Restarts with the same settings, the core state having been kept. Events held around the reset may be
+    // lost, so the counts start again from what the registers show. Every event after that must be counted,
+    // which needs the handshake to have left its reset state.
+    task automatic restart_after_apb_reset();
+        logic [31:0] maps [8];
+        logic [31:0] value;
         for (int k = 0; k < 8; k++) begin
             maps[k] = map_registers[k];
         end
         configure(device_register, slot_base_register, maps);
         enable_engines(3'b111);
         wait_quiet();
-
-        // Events held around the reset may be lost, so the counts start again from what the registers show.
-        // Every event after that must be counted, which needs the handshake to have left its reset state.
         repeat (20) begin
             @(posedge pclk);
         end
@@ -1733,12 +2003,6 @@
         write_register(IRQ_STATUS, 32'h3);
         receive_irq_base = receive_model.errors;
         dispatch_irq_base = dispatch_model.errors;
-        for (int i = 0; i < 10; i++) begin
-            queue_type3();
-        end
-        queue_mixed_traffic();
-        wait_quiet();
-        check_error_counts();
     endtask
 
     // PROTOCOL RUN
@@ -2142,6 +2406,8 @@
         judge_window = 1'b0;
         readies_must_be_low = 1'b0;
         resets_in_transfer = 0;
+        hold_combine = 1'b0;
+        phase_name = "";
         route_expert_rows = 1'b0;
         for (int device = 0; device < 8; device++) begin
             rows_for_device[device] = 0;
