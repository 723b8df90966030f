--- a/tb/dce_tb.sv
+++ b/tb/dce_tb.sv
@@ -201,6 +201,21 @@
 
     bit          apb_busy;
 
+    typedef struct packed {
+        int          setup_edge;
+        bit          write;
+        logic [11:0] address;
+        logic [31:0] value;
+        logic        error;
+        logic [31:0] data;
+    } apb_step_t;
+
+    apb_step_t   apb_steps [$];
+    real         presetn_changes [$];                  // ns after pclk edge 0, falls and rises in turn
+    real         rst_n_changes [$];                    // ns after clk edge 0
+    bit          apb_refusing [int];
+    bit          apb_resetting [int];
+
     // CLOCKS
     initial begin
         period_ns = 0.909;
@@ -1319,6 +1334,346 @@
         end
     endtask
 
+    // RESET SCHEDULES
+    // Edge 0 is the third pclk edge after the call. Each access of apb_steps ends its setup phase at its edge, and
+    // its access phase at the next, so the steps are at least two edges apart. The response is stored in the step.
+    task automatic run_apb_schedule(int last_edge);
+        realtime zero;
+        int      next;
+        if (apb_busy) begin
+            fail("APB busy at an APB reset");
+        end
+        apb_busy = 1'b1;
+        @(posedge pclk);
+        zero = $realtime + 10.0;
+        next = 0;
+        fork
+            begin
+                foreach (presetn_changes[i]) begin
+                    #(zero + presetn_changes[i] - $realtime);
+                    presetn = !presetn;
+                end
+            end
+            begin
+                for (int edge_number = -2; edge_number <= last_edge; edge_number++) begin
+                    if (edge_number > -2) begin
+                        @(posedge pclk);
+                    end
+                    #(APB_SKEW_NS);
+                    if (edge_number == 1) begin
+                        hold_combine = 1'b0;
+                    end
+                    if (next < apb_steps.size() && apb_steps[next].setup_edge == edge_number) begin
+                        apb_penable = 1'b1;
+                        apb_steps[next].error = apb_pslverr;
+                        apb_steps[next].data = apb_prdata;
+                        next++;
+                    end else if (next < apb_steps.size() && apb_steps[next].setup_edge == edge_number + 1) begin
+                        apb_psel = 1'b1;
+                        apb_penable = 1'b0;
+                        apb_pwrite = apb_steps[next].write;
+                        apb_paddr = apb_steps[next].address;
+                        apb_pwdata = apb_steps[next].write ? apb_steps[next].value : 32'd0;
+                    end else begin
+                        apb_psel = 1'b0;
+                        apb_penable = 1'b0;
+                        apb_pwrite = 1'b0;
+                    end
+                end
+            end
+        join
+        apb_busy = 1'b0;
+    endtask
+
+    function automatic apb_step_t apb_step(int setup_edge, bit write, logic [11:0] address, logic [31:0] value = 32'd0);
+        apb_step_t step;
+        step.setup_edge = setup_edge;
+        step.write = write;
+        step.address = address;
+        step.value = value;
+        step.error = 1'bx;
+        step.data = 32'hxxxx_xxxx;
+        return step;
+    endfunction
+
+    function automatic void add_pulse(ref real changes [$], input real fall, input real rise);
+        changes.push_back(fall);
+        changes.push_back(rise);
+    endfunction
+
+    // Writes are refused from P3 of a pulse to P(m+4), and the registers take their defaults at P4 to P(m+4).
+    // Returns P1 of the first pulse and sets last_edge to P(m+5) of the last.
+    function automatic int apb_reset_model(output int last_edge);
+        int first;
+        int pulse_first;
+        int spanned;
+        for (int edge_number = -4; edge_number < 64; edge_number++) begin
+            apb_refusing[edge_number] = 1'b0;
+            apb_resetting[edge_number] = 1'b0;
+        end
+        first = 0;
+        last_edge = 0;
+        for (int i = 0; i + 1 < presetn_changes.size(); i += 2) begin
+            pulse_first = -4;
+            while (5.0 * pulse_first <= presetn_changes[i]) begin
+                pulse_first++;
+            end
+            spanned = 0;
+            while (5.0 * (pulse_first + spanned) < presetn_changes[i + 1]) begin
+                spanned++;
+            end
+            for (int edge_number = pulse_first + 2; edge_number <= pulse_first + spanned + 3; edge_number++) begin
+                apb_refusing[edge_number] = 1'b1;
+                if (edge_number > pulse_first + 2) begin
+                    apb_resetting[edge_number] = 1'b1;
+                end
+            end
+            if (i == 0) begin
+                first = pulse_first;
+            end
+            last_edge = pulse_first + spanned + 4;
+        end
+        return first;
+    endfunction
+
+    // One presetn case in mid-traffic. Every step reads or writes the one register at address. Reads return the
+    // register as it stood after the edge before their setup edge. Afterwards the register is read back, and the
+    // settings and IRQ_ENABLE of the traffic are written again while the traffic goes on.
+    task automatic apb_reset_case(string pulse, logic [11:0] address, logic [31:0] previous,
+                                  logic [31:0] default_value);
+        logic [31:0] held [int];
+        logic [31:0] maps [8];
+        logic [31:0] value;
+        logic [31:0] expected;
+        int          first;
+        int          last_edge;
+        string       name;
+        bit          refused;
+        bit          read_next;
+        int          failures_before;
+        failures_before = failures;
+        first = apb_reset_model(last_edge);
+        if (last_edge <= apb_steps[apb_steps.size() - 1].setup_edge) begin
+            last_edge = apb_steps[apb_steps.size() - 1].setup_edge + 1;
+        end
+        if (token_queue.size() < 8) begin
+            queue_round(2);
+        end
+        wait_for_busy_interfaces(1'b1);
+        run_apb_schedule(last_edge);
+
+        value = previous;
+        for (int edge_number = -2; edge_number <= last_edge; edge_number++) begin
+            if (apb_resetting[edge_number]) begin
+                value = default_value;
+            end else begin
+                foreach (apb_steps[i]) begin
+                    if (apb_steps[i].write && apb_steps[i].setup_edge + 1 == edge_number
+                        && !apb_refusing[apb_steps[i].setup_edge]) begin
+                        value = apb_steps[i].value;
+                    end
+                end
+            end
+            held[edge_number] = value;
+        end
+
+        foreach (apb_steps[i]) begin
+            name = $sformatf("P%0d", apb_steps[i].setup_edge - first + 1);
+            if (apb_steps[i].write) begin
+                refused = apb_refusing[apb_steps[i].setup_edge];
+                read_next = i + 1 < apb_steps.size() && !apb_steps[i + 1].write
+                            && apb_steps[i + 1].setup_edge == apb_steps[i].setup_edge + 2;
+                if (apb_steps[i].error === 1'b1 && !refused) begin
+                    fail($sformatf("APB write at %s of %s was refused with pslverr", name, pulse));
+                end else if (apb_steps[i].error !== 1'b1 && refused) begin
+                    if (!read_next) begin
+                        fail($sformatf("APB write at %s of %s completed without pslverr", name, pulse));
+                    end else if (apb_steps[i + 1].data === apb_steps[i].value) begin
+                        fail($sformatf("APB write at %s of %s completed without pslverr and took effect", name,
+                                       pulse));
+                    end else begin
+                        fail($sformatf("APB write at %s of %s completed without pslverr and was dropped", name,
+                                       pulse));
+                    end
+                end
+            end else begin
+                expected = held[apb_steps[i].setup_edge - 1];
+                if (apb_steps[i].error !== 1'b0 || apb_steps[i].data !== expected) begin
+                    fail($sformatf("APB read at %s of %s returned %h with pslverr %b, expected %h", name, pulse,
+                                   apb_steps[i].data, apb_steps[i].error, expected));
+                end
+            end
+        end
+
+        read_register(address, value);
+        if (value !== held[last_edge]) begin
+            fail($sformatf("register %h after %s: %h, expected %h", address, pulse, value, held[last_edge]));
+        end
+        wait_register(STATUS, 32'h7, 32'h7, 400);
+        for (int k = 0; k < 8; k++) begin
+            maps[k] = map_registers[k];
+        end
+        configure(device_register, slot_base_register, maps);
+        write_register(IRQ_ENABLE, 32'h4);
+        enable_engines(3'b111);
+        $display("%s, %0d accesses from %s: %s", pulse, apb_steps.size(),
+                 $sformatf("P%0d", apb_steps[0].setup_edge - first + 1),
+                 (failures == failures_before) ? "passed" : "FAILED");
+    endtask
+
+    // One rst_n case in mid-traffic, with every valid high from clk edge 0 on. Transfers up to E3 of the first
+    // pulse are judged, none may follow up to E(m+5) of the last, and every interface is offered one there.
+    task automatic core_reset_case(string pulse);
+        realtime zero;
+        int      first;
+        int      pulse_first;
+        int      spanned;
+        int      last_edge;
+        bit      offered;
+        int      failures_before;
+        failures_before = failures;
+        first = 0;
+        last_edge = 0;
+        for (int i = 0; i + 1 < rst_n_changes.size(); i += 2) begin
+            pulse_first = 0;
+            while (pulse_first * period_ns <= rst_n_changes[i]) begin
+                pulse_first++;
+            end
+            spanned = 0;
+            while ((pulse_first + spanned) * period_ns < rst_n_changes[i + 1]) begin
+                spanned++;
+            end
+            if (i == 0) begin
+                first = pulse_first;
+            end
+            last_edge = pulse_first + spanned + 4;
+        end
+        wait_for_busy_interfaces(1'b0);
+        offered = 1'b0;
+        @(posedge clk);
+        zero = $realtime;
+        fork
+            begin
+                foreach (rst_n_changes[i]) begin
+                    #(zero + rst_n_changes[i] - $realtime);
+                    if (i == 0) begin
+                        hold_valids_high = 1'b1;
+                        judge_window = 1'b1;
+                        reset_window = 1'b1;
+                        edges_since_fall = 0;
+                    end
+                    rst_n = !rst_n;
+                end
+            end
+            begin
+                for (int edge_number = 1; edge_number <= last_edge; edge_number++) begin
+                    @(posedge clk);
+                    #(0.4 * period_ns);
+                    if (edge_number == first + 1) begin
+                        hold_combine = 1'b0;
+                    end
+                    if (edge_number == first + 2) begin
+                        judge_window = 1'b0;
+                    end
+                    if (edge_number == first + 3) begin
+                        clear_traffic();
+                    end
+                    if (edge_number == last_edge - 1) begin
+                        offered = tok_valid && rcv_valid && ret_valid && dsp_ready && exp_ready && cmb_ready;
+                    end
+                end
+            end
+        join
+        if (!offered) begin
+            fail($sformatf("not every interface was offered a transfer in the first cycle after %s", pulse));
+        end
+        reset_window = 1'b0;
+        readies_must_be_low = 1'b1;
+        restart_after_core_reset(3'b111);
+        queue_round(2);
+        queue_shuffled_rows(2);
+        wait_quiet_within(6000, $sformatf("traffic after %s", pulse));
+        check_error_counts();
+        $display("%s: %s", pulse, (failures == failures_before) ? "passed" : "FAILED");
+    endtask
+
+    // SCAN
+    // The chains are stitched into the netlist alone, so in this bench a shift only opens the clock gates and
+    // scrambles the state that they hold, and a pulse inside it resets as usual. What is checked is the order
+    // asked for after scan, both resets with scan_en at 0, from the state that the shift left.
+    task automatic scan_then_reset();
+        logic [31:0] maps [8];
+        int          failures_before;
+        failures_before = failures;
+        for (int k = 0; k < 8; k++) begin
+            maps[k] = map_registers[k];
+        end
+        wait_for_busy_interfaces(1'b0);
+        hold_combine = 1'b0;
+        hold_valids_high = 1'b1;
+        judge_window = 1'b0;
+        reset_window = 1'b1;
+        edges_since_fall = -1000000;
+        scan_en = 1'b1;
+        wait_clk(20);
+        #(0.3 * period_ns);
+        rst_n = 1'b0;
+        #(0.2 * period_ns);
+        rst_n = 1'b1;
+        @(posedge pclk);
+        #1.1;
+        presetn = 1'b0;
+        #2.8;
+        presetn = 1'b1;
+        wait_clk(20);
+        @(negedge clk);
+        scan_en = 1'b0;
+        wait_clk(4);
+
+        rst_n = 1'b0;
+        presetn = 1'b0;
+        edges_since_fall = 0;
+        repeat (8) begin
+            @(posedge pclk);
+        end
+        clear_traffic();
+        #0.7;
+        presetn = 1'b1;
+        repeat (2) begin
+            @(posedge pclk);
+        end
+        #0.31;
+        rst_n = 1'b1;
+        reset_window = 1'b0;
+        readies_must_be_low = 1'b1;
+        wait_clk(20);
+        check_register(CTRL, 32'd0);
+        check_register(IRQ_ENABLE, 32'd0);
+        check_register(DEVICE, 32'h0000_FF00);
+        check_register(SLOT_BASE, 32'h00FA_C688);
+        check_register(EXPERT_MAP, 32'h0302_0100);
+        check_register(RCV_ERRORS, 32'd0);
+        check_register(DSP_ERRORS, 32'd0);
+        wait_register(STATUS, 32'h7, 32'h7, 20);
+        hold_valids_high = 1'b0;
+        wait_clk(4);
+
+        write_register(IRQ_STATUS, 32'h7);
+        configure(device_register, slot_base_register, maps);
+        write_register(IRQ_ENABLE, 32'h4);
+        dispatch_error_base = dispatch_model.errors;
+        receive_error_base = receive_model.errors;
+        dispatch_irq_base = dispatch_model.errors;
+        receive_irq_base = receive_model.errors;
+        readies_must_be_low = 1'b0;
+        enable_engines(3'b111);
+        queue_mixed_traffic();
+        wait_quiet_within(10000, "traffic after a scan shift");
+        check_error_counts();
+        $display("rst_n and presetn pulsed inside a scan shift, then asserted with scan_en at 0: %s",
+                 (failures == failures_before) ? "passed" : "FAILED");
+    endtask
+
     // VECTORS FROM THE PYTHON MODEL
     logic [775:0] quantizer_vectors [0:127];
     logic [143:0] arithmetic_vectors [0:2047];
@@ -2005,6 +2360,178 @@
         dispatch_irq_base = dispatch_model.errors;
     endtask
 
+    // A run with a second part stops its engines first, so that the part can configure them again.
+    task automatic stop_engines();
+        wait_quiet();
+        write_register(CTRL, 32'h0);
+        wait_register(STATUS, 32'h7, 32'h7, 400);
+    endtask
+
+    // APB RESET EDGES
+    // One access per presetn pulse, at every setup edge from P-1 to P(m+6). A write is followed by a read of the
+    // same register, so that the read shows whether the write took effect before the reset returned the default.
+    task automatic run_apb_reset_edges();
+        int    edges [3];
+        int    failures_before;
+        string kind;
+        edges = '{0, 1, 6};
+        start_mixed_traffic();
+        queue_mixed_traffic();
+        wait_clk(200);
+        foreach (edges[i]) begin
+            for (int pass = 0; pass < 2; pass++) begin
+                failures_before = failures;
+                kind = (pass == 0) ? "writes" : "reads";
+                for (int setup_edge = -1; setup_edge <= edges[i] + 6; setup_edge++) begin
+                    presetn_changes.delete();
+                    add_pulse(presetn_changes, 1.1, (edges[i] == 0) ? 3.9 : 5.0 * edges[i] + 3.9);
+                    apb_steps.delete();
+                    if (pass == 0) begin
+                        apb_steps.push_back(apb_step(setup_edge, 1'b1, IRQ_ENABLE, 32'h3));
+                        apb_steps.push_back(apb_step(setup_edge + 2, 1'b0, IRQ_ENABLE));
+                        apb_reset_case($sformatf("a %0d-edge presetn pulse", edges[i]), IRQ_ENABLE, 32'h4, 32'h0);
+                    end else begin
+                        apb_steps.push_back(apb_step(setup_edge, 1'b0, DEVICE));
+                        apb_reset_case($sformatf("a %0d-edge presetn pulse", edges[i]), DEVICE, device_register,
+                                       32'h0000_FF00);
+                    end
+                end
+                wait_quiet_within(20000, "traffic after APB resets");
+                check_error_counts();
+                $display("APB %s at P-1 to P%0d of a %0d-edge presetn pulse in traffic: %s", kind, edges[i] + 6,
+                         edges[i], (failures == failures_before) ? "passed" : "FAILED");
+            end
+        end
+    endtask
+
+    // RESET CASES
+    // A fall or rise just before an edge is taken at that edge, and one just after at the next. A rise inside the
+    // first flop's recovery and removal window is taken either way, which this bench, without delays, gives by
+    // placing the rise 1 ps to 1 ns before or after the edge.
+    task automatic run_reset_cases();
+        real         clk_offsets [8];
+        real         pclk_offsets [8];
+        logic [31:0] values [6];
+        int          setup_edge;
+        string       side;
+        clk_offsets = '{-0.2, -0.02, -0.002, -0.001, 0.001, 0.002, 0.02, 0.2};
+        pclk_offsets = '{-1.0, -0.1, -0.01, -0.001, 0.001, 0.01, 0.1, 1.0};
+        values = '{32'h3, 32'h5, 32'h6, 32'h7, 32'h1, 32'h2};
+        start_mixed_traffic();
+        queue_mixed_traffic();
+        wait_clk(200);
+
+        // RST_N NEAR A CLK EDGE
+        foreach (clk_offsets[i]) begin
+            side = (clk_offsets[i] < 0.0) ? "before" : "after";
+            rst_n_changes.delete();
+            add_pulse(rst_n_changes, period_ns + clk_offsets[i], 2.5 * period_ns);
+            core_reset_case($sformatf("rst_n falling %0.3f ns %s a clk edge", (clk_offsets[i] < 0.0) ?
+                                      -clk_offsets[i] : clk_offsets[i], side));
+        end
+        foreach (clk_offsets[i]) begin
+            side = (clk_offsets[i] < 0.0) ? "before" : "after";
+            rst_n_changes.delete();
+            add_pulse(rst_n_changes, 0.3 * period_ns, period_ns + clk_offsets[i]);
+            core_reset_case($sformatf("rst_n rising %0.3f ns %s E1", (clk_offsets[i] < 0.0) ? -clk_offsets[i] :
+                                      clk_offsets[i], side));
+        end
+        for (int offset = -1; offset <= 1; offset += 2) begin
+            side = (offset < 0) ? "before" : "after";
+            rst_n_changes.delete();
+            add_pulse(rst_n_changes, 0.3 * period_ns, 3.0 * period_ns + 0.001 * offset);
+            core_reset_case($sformatf("rst_n rising 0.001 ns %s E3", side));
+        end
+
+        // RST_N CLOSE PULSES AND A NARROW ONE
+        for (int apart = 1; apart <= 3; apart++) begin
+            rst_n_changes.delete();
+            add_pulse(rst_n_changes, 0.3 * period_ns, 0.7 * period_ns);
+            add_pulse(rst_n_changes, (apart + 0.3) * period_ns, (apart + 0.7) * period_ns);
+            core_reset_case($sformatf("two 0-edge rst_n pulses %0d clk edges apart", apart));
+        end
+        rst_n_changes.delete();
+        add_pulse(rst_n_changes, 0.5 * period_ns, 0.5 * period_ns + 0.001);
+        core_reset_case("a 1 ps rst_n pulse");
+
+        // PRESETN NEAR A PCLK EDGE
+        // Edge 0 of a schedule is numbered P0 or P1 by the fall, and each write is read back two edges later.
+        foreach (pclk_offsets[i]) begin
+            side = (pclk_offsets[i] < 0.0) ? "before" : "after";
+            presetn_changes.delete();
+            add_pulse(presetn_changes, 5.0 + pclk_offsets[i], 12.5);
+            apb_steps.delete();
+            apb_steps.push_back(apb_step(3, 1'b1, IRQ_ENABLE, 32'h3));
+            apb_steps.push_back(apb_step(5, 1'b0, IRQ_ENABLE));
+            apb_steps.push_back(apb_step(7, 1'b1, IRQ_ENABLE, 32'h5));
+            apb_steps.push_back(apb_step(9, 1'b0, IRQ_ENABLE));
+            apb_reset_case($sformatf("presetn falling %0.3f ns %s a pclk edge", (pclk_offsets[i] < 0.0) ?
+                                     -pclk_offsets[i] : pclk_offsets[i], side), IRQ_ENABLE, 32'h4, 32'h0);
+        end
+        foreach (pclk_offsets[i]) begin
+            side = (pclk_offsets[i] < 0.0) ? "before" : "after";
+            presetn_changes.delete();
+            add_pulse(presetn_changes, 1.1, 5.0 + pclk_offsets[i]);
+            apb_steps.delete();
+            apb_steps.push_back(apb_step(3, 1'b1, IRQ_ENABLE, 32'h3));
+            apb_steps.push_back(apb_step(5, 1'b1, IRQ_ENABLE, 32'h5));
+            apb_steps.push_back(apb_step(7, 1'b0, IRQ_ENABLE));
+            apb_reset_case($sformatf("presetn rising %0.3f ns %s P1", (pclk_offsets[i] < 0.0) ?
+                                     -pclk_offsets[i] : pclk_offsets[i], side), IRQ_ENABLE, 32'h4, 32'h0);
+        end
+        for (int offset = -1; offset <= 1; offset += 2) begin
+            side = (offset < 0) ? "before" : "after";
+            presetn_changes.delete();
+            add_pulse(presetn_changes, 1.1, 15.0 + 0.001 * offset);
+            apb_steps.delete();
+            apb_steps.push_back(apb_step(5, 1'b1, IRQ_ENABLE, 32'h3));
+            apb_steps.push_back(apb_step(7, 1'b1, IRQ_ENABLE, 32'h5));
+            apb_steps.push_back(apb_step(9, 1'b0, IRQ_ENABLE));
+            apb_reset_case($sformatf("presetn rising 0.001 ns %s P3", side), IRQ_ENABLE, 32'h4, 32'h0);
+        end
+
+        // PRESETN CLOSE PULSES AND A NARROW ONE
+        // Writes at every other edge, on both parities, each write read back where the next would have gone.
+        for (int apart = 1; apart <= 3; apart++) begin
+            for (int parity = 0; parity < 2; parity++) begin
+                presetn_changes.delete();
+                add_pulse(presetn_changes, 1.1, 3.9);
+                add_pulse(presetn_changes, 5.0 * apart + 1.1, 5.0 * apart + 3.9);
+                apb_steps.delete();
+                setup_edge = 2 + parity;
+                for (int k = 0; setup_edge <= apart + 7; k++) begin
+                    apb_steps.push_back(apb_step(setup_edge, 1'b1, IRQ_ENABLE, values[k % 6]));
+                    apb_steps.push_back(apb_step(setup_edge + 2, 1'b0, IRQ_ENABLE));
+                    setup_edge += 4;
+                end
+                apb_reset_case($sformatf("two 0-edge presetn pulses %0d pclk edges apart", apart), IRQ_ENABLE,
+                               32'h4, 32'h0);
+                apb_steps.delete();
+                setup_edge = 4 + parity;
+                for (int k = 0; setup_edge <= apart + 7; k++) begin
+                    apb_steps.push_back(apb_step(setup_edge, 1'b1, IRQ_ENABLE, values[(k + 3) % 6]));
+                    apb_steps.push_back(apb_step(setup_edge + 2, 1'b0, IRQ_ENABLE));
+                    setup_edge += 4;
+                end
+                apb_reset_case($sformatf("two 0-edge presetn pulses %0d pclk edges apart", apart), IRQ_ENABLE,
+                               32'h4, 32'h0);
+            end
+        end
+        presetn_changes.delete();
+        add_pulse(presetn_changes, 2.5, 2.501);
+        apb_steps.delete();
+        apb_steps.push_back(apb_step(3, 1'b1, IRQ_ENABLE, 32'h3));
+        apb_steps.push_back(apb_step(5, 1'b1, IRQ_ENABLE, 32'h5));
+        apb_steps.push_back(apb_step(7, 1'b0, IRQ_ENABLE));
+        apb_reset_case("a 1 ps presetn pulse", IRQ_ENABLE, 32'h4, 32'h0);
+
+        wait_quiet_within(20000, "traffic after APB resets");
+        check_error_counts();
+
+        // SCAN SHIFT
+        scan_then_reset();
+    endtask
+
     // PROTOCOL RUN
     task automatic restart_engines(logic [31:0] device, logic [31:0] maps [8]);
         write_register(CTRL, 32'h0);
@@ -2447,8 +2974,16 @@
             "combine": run_combine();
             "backpressure": run_backpressure();
             "core_reset": run_core_reset();
-            "reset_phases": run_reset_phases();
-            "apb_reset": run_apb_reset();
+            "reset_phases": begin
+                run_reset_phases();
+                stop_engines();
+                run_reset_cases();
+            end
+            "apb_reset": begin
+                run_apb_reset();
+                stop_engines();
+                run_apb_reset_edges();
+            end
             "registers": run_registers();
             "protocol": run_protocol();
             "drain_twice": run_drain_twice();
