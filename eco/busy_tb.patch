--- a/tb/dce_tb.sv
+++ b/tb/dce_tb.sv
@@ -144,7 +144,8 @@
 
     bit          hold_valids_high;
     bit          reset_window;
-    int          edges_since_fall;
+    int          edges_since_fall;                     // clk edges of the reset window before the current one
+    bit          order_late;
     bit          token_presenting;
     int          source_expected_beat;
     bit          token_real;
@@ -326,7 +327,7 @@
                 source_expected_beat = (int'(tok_route[26:25]) == source_expected_beat) ? (source_expected_beat + 1) % 4 : 0;
             end
             if (reset_window) begin
-                if (edges_since_fall >= 4) begin
+                if (edges_since_fall >= 3) begin
                     fail("token-in accepted a beat in reset");
                 end
             end else if (token_real) begin
@@ -375,7 +376,7 @@
         logic         buffer;
         if (rcv_valid && rcv_ready) begin
             if (reset_window) begin
-                if (edges_since_fall >= 4) begin
+                if (edges_since_fall >= 3) begin
                     fail("receive-in accepted a write in reset");
                 end
             end else if (receive_real) begin
@@ -427,7 +428,7 @@
         logic [287:0] beat;
         if (ret_valid && ret_ready) begin
             if (reset_window) begin
-                if (edges_since_fall >= 4) begin
+                if (edges_since_fall >= 3) begin
                     fail("return-in accepted a beat in reset");
                 end
             end else if (return_real) begin
@@ -693,21 +694,29 @@
     end
 
     // RESET CHECKS
+    // The edge count is updated after the edge, so that every block at an edge sees the same count whatever
+    // the order of the blocks. With +order_late this block waits until the other processes of its time step
+    // have run, which shows any task that sets the count or a reset in the time step of an edge.
     always @(posedge clk) begin
-        if (readies_must_be_low && (tok_ready || rcv_ready || ret_ready || dsp_valid || exp_valid || cmb_valid)) begin
-            fail($sformatf("port active after a core reset before the enables were cleared and set: %b%b%b %b%b%b",
-                           tok_ready, rcv_ready, ret_ready, dsp_valid, exp_valid, cmb_valid));
+        logic [5:0] ports;
+        ports = {tok_ready, rcv_ready, ret_ready, dsp_valid, exp_valid, cmb_valid};
+        if (order_late) begin
+            #0;
+        end
+        if (readies_must_be_low && ports != 6'b000000) begin
+            fail($sformatf("port active after a core reset before the enables were cleared and set: %b %b",
+                           ports[5:3], ports[2:0]));
         end
         if (reset_window) begin
-            edges_since_fall++;
-            if (edges_since_fall >= 4) begin
-                if (tok_ready || rcv_ready || ret_ready) begin
+            edges_since_fall <= edges_since_fall + 1;
+            if (edges_since_fall + 1 >= 4) begin
+                if (ports[5:3] != 3'b000) begin
                     fail($sformatf("ready high %0d edges into the core reset: token %b, receive %b, return %b",
-                                   edges_since_fall, tok_ready, rcv_ready, ret_ready));
+                                   edges_since_fall + 1, ports[5], ports[4], ports[3]));
                 end
-                if (dsp_valid || exp_valid || cmb_valid) begin
+                if (ports[2:0] != 3'b000) begin
                     fail($sformatf("valid high %0d edges into the core reset: dispatch %b, expert %b, combine %b",
-                                   edges_since_fall, dsp_valid, exp_valid, cmb_valid));
+                                   edges_since_fall + 1, ports[2], ports[1], ports[0]));
                 end
             end
         end
@@ -1127,6 +1136,7 @@
         check_register(STATUS, {29'd0, ~enables}, 32'h7);
         write_register(CTRL, 32'd0);
         wait_clk(30);
+        #(0.3 * period_ns);
         hold_valids_high = 1'b0;
         wait_clk(4);
 
@@ -1630,6 +1640,9 @@
         scan_en = 1'b0;
         wait_clk(4);
 
+        // The resets fall a fraction of a period after the clk edge, so that the count starts at the next edge
+        // whatever the order of the processes at this one.
+        #(0.3 * period_ns);
         rst_n = 1'b0;
         presetn = 1'b0;
         edges_since_fall = 0;
@@ -2404,6 +2417,310 @@
         end
     endtask
 
+    // MAP WRITES AROUND AN ENGINE START
+    // A CTRL write that sets one enable ends its setup phase at control_edge (P numbers, the pulse falling after
+    // P0), and one write to a refusable register at write_edge. STATUS is read at every other edge of the write's
+    // parity around it, and the register is read back at the end. The engine counts as busy from the edge after
+    // its enable rises until STATUS has shown it busy and then idle. STATUS shows the start at the third edge after
+    // the enable rises, since the core reports it within one pclk period and the synchronizer adds two edges.
+    // With a chunk end of 0 ns or more, dispatch instead holds a whole chunk behind dispatch-out when the case
+    // begins, a CTRL write two edges before the start clears its enable, and dispatch-out takes the chunk from
+    // that long after P0. An earlier run that ends between P2 and P3 leaves its busy in the synchronizer of
+    // STATUS at P4, so STATUS may show dispatch busy before the start, and the write still waits until STATUS
+    // has shown the start.
+    task automatic reset_start_case(int control_edge, int edges, logic [2:0] engine, logic [11:0] address,
+                                    logic [31:0] value, logic [31:0] default_value, int write_edge,
+                                    output bit taken, output string outcome, input real chunk_end = -1.0);
+        logic [2:0] watched;
+        logic [31:0] maps [8];
+        int         control_step;
+        int         first;
+        int         last_edge;
+        int         status_edge;
+        int         start_edge;
+        int         busy_edge;
+        int         idle_edge;
+        int         write_step;
+        bit         started;
+        bit         busy;
+        string      trace;
+        string      name;
+
+        // every engine stopped, then the schedule
+        wait_register(STATUS, 32'h7, 32'h7, 40);
+        // A round takes two chunks at most, so a core reset with the engines stopped gives dispatch a new round
+        // before the chunk. Experts 0 to 3 are on device 0, a peer, so the chunk leaves nothing for receive-in.
+        if (chunk_end >= 0.0) begin
+            @(posedge clk);
+            #(0.3 * period_ns);
+            rst_n = 1'b0;
+            reset_window = 1'b1;
+            edges_since_fall = 0;
+            wait_clk(6);
+            #(0.3 * period_ns);
+            rst_n = 1'b1;
+            reset_window = 1'b0;
+            clear_traffic();
+            wait_register(STATUS, 32'h7, 32'h7, 40);
+            identity_map(maps);
+            configure(32'h0000_0702, 24'hFAC688, maps);
+            write_register(CTRL, 32'h1);
+            wait_clk(12);
+            dsp_ready_percent = 0;
+            queue_chunk({5'd3, 5'd2, 5'd1, 5'd0}, 5'(random_main.below(32)));
+            wait_token_queue_empty();
+        end
+        watched = (address == DEVICE) ? 3'b111 : engine;
+        presetn_changes.delete();
+        add_pulse(presetn_changes, 1.1, (edges == 0) ? 3.9 : 5.0 * edges + 3.9);
+        first = apb_reset_model(last_edge);
+        apb_steps.delete();
+        if (chunk_end >= 0.0) begin
+            apb_steps.push_back(apb_step(control_edge - 2, 1'b1, CTRL, 32'h0));
+        end
+        control_step = apb_steps.size();
+        apb_steps.push_back(apb_step(control_edge, 1'b1, CTRL, {29'd0, engine}));
+        status_edge = write_edge - 2;
+        while (status_edge >= control_edge + 2) begin
+            status_edge -= 2;
+        end
+        status_edge += 2;
+        while (status_edge < write_edge) begin
+            apb_steps.push_back(apb_step(status_edge, 1'b0, STATUS));
+            status_edge += 2;
+        end
+        write_step = apb_steps.size();
+        apb_steps.push_back(apb_step(write_edge, 1'b1, address, value));
+        for (status_edge = write_edge + 2; status_edge <= write_edge + 6 || status_edge <= edges + 9;
+             status_edge += 2) begin
+            apb_steps.push_back(apb_step(status_edge, 1'b0, STATUS));
+        end
+        apb_steps.push_back(apb_step(status_edge, 1'b0, address));
+
+        // Both branches wait for the same pclk edge, so dispatch-out takes the chunk from chunk_end after P0.
+        fork
+            run_apb_schedule(status_edge + 1);
+            if (chunk_end >= 0.0) begin
+                @(posedge pclk);
+                #(10.0 + 5.0 * (first - 1) + chunk_end);
+                dsp_ready_percent = 100;
+            end
+        join
+
+        // CTRL write refused for the reset alone
+        name = $sformatf("CTRL write at P%0d and write of %h to %h at P%0d, %0d-edge presetn pulse",
+                         control_edge - first + 1, value, address, write_edge - first + 1, edges);
+        if (chunk_end >= 0.0) begin
+            name = $sformatf("%s, chunk leaving %0.2f ns after P0", name, chunk_end);
+            if (apb_steps[0].error !== 1'b0) begin
+                fail($sformatf("%s: CTRL write at P%0d pslverr %b", name, control_edge - first - 1,
+                               apb_steps[0].error));
+            end
+        end
+        started = !apb_refusing[control_edge];
+        if (apb_steps[control_step].error !== apb_refusing[control_edge]) begin
+            fail($sformatf("%s: CTRL write pslverr %b", name, apb_steps[control_step].error));
+        end
+        start_edge = control_edge + 1;
+
+        // STATUS trace: idle, busy from the third edge after the enable rose, idle again
+        busy_edge = 0;
+        idle_edge = 0;
+        trace = "";
+        foreach (apb_steps[i]) begin
+            if (!apb_steps[i].write && apb_steps[i].address == STATUS) begin
+                busy = (apb_steps[i].data[2:0] & watched) != watched;
+                trace = {trace, $sformatf(" %0h@P%0d", apb_steps[i].data[2:0],
+                                          apb_steps[i].setup_edge - first + 1)};
+                if (apb_steps[i].error !== 1'b0 || (apb_steps[i].data[2:0] | engine) != 3'b111
+                    || (busy && (!started || idle_edge != 0
+                                 || (apb_steps[i].setup_edge < start_edge + 3 && chunk_end < 0.0)))
+                    || (!busy && started && apb_steps[i].setup_edge == start_edge + 3)) begin
+                    fail($sformatf("%s: STATUS%s against the start of engine %b", name, trace, engine));
+                end
+                if (busy) begin
+                    busy_edge = apb_steps[i].setup_edge;
+                end
+                if (!busy && started && idle_edge == 0 && apb_steps[i].setup_edge > start_edge + 3) begin
+                    idle_edge = apb_steps[i].setup_edge;
+                end
+            end
+        end
+        if (started && idle_edge == 0) begin
+            fail($sformatf("%s: STATUS%s never showed engine %b idle again", name, trace, engine));
+        end
+
+        // completes without an error exactly when it takes effect
+        taken = apb_steps[apb_steps.size() - 1].data === value;
+        if (!taken && apb_steps[apb_steps.size() - 1].data !== default_value) begin
+            fail($sformatf("%s: read back %h", name, apb_steps[apb_steps.size() - 1].data));
+        end
+        if (apb_steps[write_step].error !== !taken) begin
+            fail($sformatf("%s: pslverr %b but the write %s", name, apb_steps[write_step].error,
+                           taken ? "took effect" : "was dropped"));
+        end
+
+        // taken only while STATUS shows the engine idle, and after a start only once it has shown it busy
+        if (taken && apb_refusing[write_edge]) begin
+            fail($sformatf("%s: taken in the reset", name));
+        end
+        if (taken && started && write_edge <= start_edge + 3) begin
+            fail($sformatf("%s: taken before STATUS had shown engine %b busy, which it does from P%0d, STATUS%s",
+                           name, engine, start_edge + 3 - first + 1, trace));
+        end else if (taken && started && busy_edge > write_edge) begin
+            fail($sformatf("%s: taken while STATUS showed engine %b busy until P%0d, STATUS%s", name, engine,
+                           busy_edge - first + 1, trace));
+        end
+        if (!taken && !apb_refusing[write_edge] && (!started || (idle_edge != 0 && idle_edge < write_edge))) begin
+            fail($sformatf("%s: refused while STATUS showed every engine idle, STATUS%s", name, trace));
+        end
+        outcome = $sformatf("%s at P%0d, STATUS%s", taken ? "taken" : "refused", write_edge - first + 1, trace);
+
+        // no lasting refusal once STATUS shows the engines idle
+        if (!taken) begin
+            wait_register(STATUS, 32'h7, 32'h7, 40);
+            write_register(address, value);
+            check_register(address, value);
+        end
+    endtask
+
+    task automatic run_reset_start();
+        int          edges [3];
+        logic [2:0]  engines [4];
+        logic [11:0] addresses [4];
+        logic [31:0] values [4];
+        logic [31:0] defaults [4];
+        int          first_write;
+        int          write_edge;
+        int          map;
+        int          failures_before;
+        bit          taken;
+        string       outcome;
+        string       outcomes;
+        edges = '{0, 1, 6};
+        engines = '{3'b001, 3'b001, 3'b010, 3'b010};
+        addresses = '{EXPERT_MAP, DEVICE, SLOT_BASE, DEVICE};
+        values = '{32'h0, 32'h0000_3C05, 32'h0012_3456, 32'h0000_C302};
+        defaults = '{32'h0, 32'h0000_FF00, 32'h00FA_C688, 32'h0000_FF00};
+        map = 0;
+        foreach (engines[target]) begin
+            foreach (edges[i]) begin
+                for (int control_edge = 1; control_edge <= 4; control_edge++) begin
+                    failures_before = failures;
+                    if (target == 0) begin
+                        addresses[0] = EXPERT_MAP + 12'(4 * map);
+                        values[0] = {3'd0, 5'(4 * map), 3'd0, 5'(4 * map + 1), 3'd0, 5'(4 * map + 2), 3'd0,
+                                     5'(4 * map + 3)};
+                        defaults[0] = {3'd0, 5'(4 * map + 3), 3'd0, 5'(4 * map + 2), 3'd0, 5'(4 * map + 1), 3'd0,
+                                       5'(4 * map)};
+                        map = (map + 1) % 8;
+                    end
+                    first_write = (control_edge + 2 > 4) ? control_edge + 2 : 4;
+                    outcomes = "";
+                    taken = 1'b0;
+                    for (write_edge = first_write; !taken && write_edge <= edges[i] + 14; write_edge++) begin
+                        reset_start_case(control_edge, edges[i], engines[target], addresses[target], values[target],
+                                         defaults[target], write_edge, taken, outcome);
+                        outcomes = {outcomes, "\n    ", outcome};
+                    end
+                    if (!taken) begin
+                        fail($sformatf("write to %h never taken after a CTRL write at P%0d", addresses[target],
+                                       control_edge));
+                    end
+                    $display("engine %b, write to %h after a CTRL write at P%0d and a %0d-edge presetn pulse: %s%s",
+                             engines[target], addresses[target], control_edge, edges[i],
+                             (failures == failures_before) ? "passed" : "FAILED", outcomes);
+                end
+            end
+        end
+    endtask
+
+    // DEVICE WRITE AFTER A STALE BUSY
+    // Dispatch holds a chunk when a CTRL write at P0 clears its enable, and dispatch-out takes the chunk one clk
+    // period later from case to case, so that the earlier run ends across P1 to P4. A CTRL write at P2 starts
+    // dispatch again before a presetn pulse across no edge.
+    task automatic run_reset_stale();
+        int          failures_before;
+        int          write_edge;
+        bit          taken;
+        string       outcome;
+        string       outcomes;
+        token_valid_percent = 100;
+        for (real chunk_end = 0.0; chunk_end < 20.0; chunk_end += period_ns) begin
+            failures_before = failures;
+            outcomes = "";
+            taken = 1'b0;
+            for (write_edge = 5; !taken && write_edge <= 14; write_edge++) begin
+                reset_start_case(2, 0, 3'b001, DEVICE, 32'h0000_3C05, 32'h0000_FF00, write_edge, taken, outcome,
+                                 chunk_end);
+                outcomes = {outcomes, "\n    ", outcome};
+            end
+            if (!taken) begin
+                fail($sformatf("DEVICE write never taken after a chunk leaving %0.2f ns after P0", chunk_end));
+            end
+            $display("DEVICE write after a chunk leaving %0.2f ns after P0 and a restart at P3: %s%s", chunk_end,
+                     (failures == failures_before) ? "passed" : "FAILED", outcomes);
+        end
+        wait_quiet_within(2000, "dispatch after the stale busy cases");
+    endtask
+
+    // DEVICE WRITE AFTER A RESET OF RUNNING ENGINES
+    // Every engine was enabled long before the reset, with no traffic. The enables fall at P4, and STATUS shows
+    // every engine idle at P7 at the earliest and at P8 at the latest, depending on the phase of clk, so a
+    // DEVICE write at P(m+5) is refused for m up to 1 and taken for m = 3. For m = 2 it is taken exactly when it
+    // completes without an error.
+    task automatic run_reset_busy();
+        int         first;
+        int         last_edge;
+        int         write_step;
+        int         failures_before;
+        bit         taken;
+        string      trace;
+        for (int edges = 0; edges <= 3; edges++) begin
+            failures_before = failures;
+            write_register(CTRL, 32'h7);
+            wait_clk(200);
+            presetn_changes.delete();
+            add_pulse(presetn_changes, 1.1, (edges == 0) ? 3.9 : 5.0 * edges + 3.9);
+            first = apb_reset_model(last_edge);
+            apb_steps.delete();
+            apb_steps.push_back(apb_step(last_edge - 2, 1'b0, STATUS));
+            write_step = apb_steps.size();
+            apb_steps.push_back(apb_step(last_edge, 1'b1, DEVICE, 32'h0000_3C05));
+            apb_steps.push_back(apb_step(last_edge + 2, 1'b0, STATUS));
+            apb_steps.push_back(apb_step(last_edge + 4, 1'b0, STATUS));
+            apb_steps.push_back(apb_step(last_edge + 6, 1'b0, DEVICE));
+            run_apb_schedule(last_edge + 7);
+
+            trace = "";
+            foreach (apb_steps[i]) begin
+                if (apb_steps[i].address == STATUS) begin
+                    trace = {trace, $sformatf(" %0h@P%0d", apb_steps[i].data[2:0],
+                                              apb_steps[i].setup_edge - first + 1)};
+                    if (apb_steps[i].error !== 1'b0
+                        || (apb_steps[i].data[2:0] == 3'b111 && apb_steps[i].setup_edge - first + 1 < 7)
+                        || (apb_steps[i].data[2:0] != 3'b111 && apb_steps[i].setup_edge - first + 1 >= 8)) begin
+                        fail($sformatf("%0d-edge presetn pulse: STATUS%s, idle expected from P7 or P8", edges,
+                                       trace));
+                    end
+                end
+            end
+            taken = apb_steps[write_step + 3].data === 32'h0000_3C05;
+            if (!taken && apb_steps[write_step + 3].data !== 32'h0000_FF00) begin
+                fail($sformatf("%0d-edge presetn pulse: DEVICE read back %h", edges, apb_steps[write_step + 3].data));
+            end
+            if (apb_steps[write_step].error !== !taken || (edges < 2 && taken) || (edges == 3 && !taken)) begin
+                fail($sformatf("%0d-edge presetn pulse: DEVICE write at P%0d pslverr %b and %s", edges, edges + 5,
+                               apb_steps[write_step].error, taken ? "taken" : "dropped"));
+            end
+            $display("DEVICE write at P%0d after a %0d-edge presetn pulse of running engines: %s, STATUS%s: %s",
+                     edges + 5, edges, taken ? "taken" : "refused", trace,
+                     (failures == failures_before) ? "passed" : "FAILED");
+            wait_register(STATUS, 32'h7, 32'h7, 40);
+            write_register(DEVICE, 32'h0000_FF00);
+        end
+    endtask
+
     // RESET CASES
     // A fall or rise just before an edge is taken at that edge, and one just after at the next. A rise inside the
     // first flop's recovery and removal window is taken either way, which this bench, without delays, gives by
@@ -2853,6 +3170,7 @@
         seed = 1;
         void'($value$plusargs("test=%s", test_name));
         void'($value$plusargs("seed=%d", seed));
+        order_late = $test$plusargs("order_late");
         failures = 0;
         cycle = 0;
         random_main = new(64'(seed) * 64'd1_000_003 + 64'd11);
@@ -2983,6 +3301,10 @@
                 run_apb_reset();
                 stop_engines();
                 run_apb_reset_edges();
+                stop_engines();
+                run_reset_start();
+                run_reset_busy();
+                run_reset_stale();
             end
             "registers": run_registers();
             "protocol": run_protocol();
