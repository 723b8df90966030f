// Self-checking top-level testbench of the dispatch and combine engine.
module dce_tb;

    import dce_tb_pkg::*;

    localparam int COMBINE_LANES = 8;
    localparam logic [11:0] CTRL = 12'h000;
    localparam logic [11:0] STATUS = 12'h004;
    localparam logic [11:0] IRQ_STATUS = 12'h008;
    localparam logic [11:0] IRQ_ENABLE = 12'h00C;
    localparam logic [11:0] DEVICE = 12'h010;
    localparam logic [11:0] RCV_ERRORS = 12'h014;
    localparam logic [11:0] DSP_ERRORS = 12'h018;
    localparam logic [11:0] SLOT_BASE = 12'h020;
    localparam logic [11:0] EXPERT_MAP = 12'h040;
    localparam logic [31:0] WAIT_FOR_RELEASE = 32'h8000_0000;
    localparam real         APB_SKEW_NS = 0.2;

    // PORTS
    logic         clk;
    logic         rst_n;
    logic         pclk;
    logic         presetn;
    logic [511:0] tok_data;
    logic [63:0]  tok_route;
    logic         tok_valid;
    logic         tok_ready;
    logic [255:0] dsp_data;
    logic [7:0]   dsp_scale;
    logic [47:0]  dsp_header;
    logic         dsp_valid;
    logic         dsp_ready;
    logic [255:0] rcv_data;
    logic [7:0]   rcv_scale;
    logic [31:0]  rcv_header;
    logic         rcv_valid;
    logic         rcv_ready;
    logic [255:0] exp_data;
    logic [7:0]   exp_scale;
    logic [15:0]  exp_header;
    logic         exp_valid;
    logic         exp_ready;
    logic [255:0] ret_data;
    logic [31:0]  ret_header;
    logic         ret_valid;
    logic         ret_ready;
    logic [255:0] cmb_data;
    logic [15:0]  cmb_header;
    logic         cmb_valid;
    logic         cmb_ready;
    logic         apb_psel;
    logic         apb_penable;
    logic         apb_pwrite;
    logic [11:0]  apb_paddr;
    logic [31:0]  apb_pwdata;
    logic [31:0]  apb_prdata;
    logic         apb_pready;
    logic         apb_pslverr;
    logic         irq;
    logic         scan_en;
    logic [15:0]  scan_in;
    logic [15:0]  scan_out;

    dce dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .pclk        (pclk),
        .presetn     (presetn),
        .tok_data    (tok_data),
        .tok_route   (tok_route),
        .tok_valid   (tok_valid),
        .tok_ready   (tok_ready),
        .dsp_data    (dsp_data),
        .dsp_scale   (dsp_scale),
        .dsp_header  (dsp_header),
        .dsp_valid   (dsp_valid),
        .dsp_ready   (dsp_ready),
        .rcv_data    (rcv_data),
        .rcv_scale   (rcv_scale),
        .rcv_header  (rcv_header),
        .rcv_valid   (rcv_valid),
        .rcv_ready   (rcv_ready),
        .exp_data    (exp_data),
        .exp_scale   (exp_scale),
        .exp_header  (exp_header),
        .exp_valid   (exp_valid),
        .exp_ready   (exp_ready),
        .ret_data    (ret_data),
        .ret_header  (ret_header),
        .ret_valid   (ret_valid),
        .ret_ready   (ret_ready),
        .cmb_data    (cmb_data),
        .cmb_header  (cmb_header),
        .cmb_valid   (cmb_valid),
        .cmb_ready   (cmb_ready),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_paddr   (apb_paddr),
        .apb_pwdata  (apb_pwdata),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .irq         (irq),
        .scan_en     (scan_en),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // RUN STATE
    string       test_name;
    int          seed;
    int          failures;
    longint      cycle;
    real         period_ns;
    int          high_ps;
    int          low_ps;
    int          watchdog_us;

    Random       random_main;
    Random       random_token;
    Random       random_receive;
    Random       random_return;
    Random       random_ready;
    Random       random_peer;

    DispatchModel dispatch_model;
    ReceiveModel  receive_model;
    CombineModel  combine_model;

    logic [575:0] token_queue [$];    // route, data
    logic [295:0] receive_queue [$];  // header, scale, data
    logic [287:0] return_queue [$];   // header, data
    logic [311:0] dispatch_file [$];
    logic [279:0] receive_file [$];
    logic [271:0] combine_file [$];

    int          token_valid_percent;
    int          receive_valid_percent;
    int          return_valid_percent;
    int          dsp_ready_percent;
    int          exp_ready_percent;
    int          cmb_ready_percent;

    bit          hold_valids_high;
    bit          reset_window;
    int          edges_since_fall;
    bit          token_presenting;
    int          source_expected_beat;
    bit          token_real;
    bit          receive_presenting;
    bit          receive_real;
    bit          return_presenting;
    bit          return_real;

    logic [2:0]  own_device;
    logic [7:0]  active_devices;
    logic [31:0] device_register;
    logic [23:0] slot_base_register;
    logic [31:0] map_registers [8];
    bit          peer_flags;
    bit          peer_releases;
    bit          peer_data;
    bit          file_check;
    bit          release_check_relaxed;
    bit          dispatch_in_chunk;
    int          releases_seen [2];
    int          releases_counted [2];                 // releases_seen before this clk edge
    int          releases_waited [2];
    int          chunk_messages;
    int          dispatch_error_base;
    int          receive_error_base;
    int          dispatch_irq_base;
    int          receive_irq_base;
    int          checked_dispatch;
    int          checked_releases;
    int          checked_expert;
    int          checked_combine;
    int          round_end_messages;
    int          markers_accepted;

    bit          judge_window;
    bit          readies_must_be_low;
    int          resets_in_transfer;

    bit          route_expert_rows;
    int          rows_for_device [8];
    logic [15:0] expert_headers [$];

    int          latency;
    int          latency_low;
    int          latency_high;
    longint      last_dsp_ready_low;

    longint      first_return_cycle;
    longint      last_return_cycle;
    int          returned_beats;
    bit          measure_returns;

    bit          apb_busy;

    // CLOCKS
    initial begin
        period_ns = 0.909;
        if ($value$plusargs("period_ns=%f", period_ns)) begin
            $display("clk period %0.3f ns", period_ns);
        end
        high_ps = int'(period_ns * 1000.0) / 2;
        low_ps = int'(period_ns * 1000.0) - high_ps;
        clk = 1'b0;
        forever begin
            #(low_ps / 1000.0);
            clk = 1'b1;
            #(high_ps / 1000.0);
            clk = 1'b0;
        end
    end

    // The APB clock starts at an odd offset and drifts against clk, which is asynchronous to it.
    initial begin
        pclk = 1'b0;
        #1.37;
        forever begin
            #2.5;
            pclk = !pclk;
        end
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // WATCHDOG
    initial begin
        watchdog_us = 200;
        void'($value$plusargs("watchdog_us=%d", watchdog_us));
        #(watchdog_us * 1000.0);
        $display("watchdog expired after %0d us in test %s", watchdog_us, test_name);
        $display("BENCH FAIL");
        $error("watchdog");
        $finish;
    end

    // CHECKS
    function automatic void fail(string message);
        failures++;
        $display("ERROR in cycle %0d: %s", cycle, message);
        if (failures >= 20) begin
            $display("BENCH FAIL");
            $error("too many mismatches");
            $finish;
        end
    endfunction

    task automatic expect_equal(string what, logic [31:0] seen, logic [31:0] expected);
        if (seen !== expected) begin
            fail($sformatf("%s: expected %h, seen %h", what, expected, seen));
        end
    endtask

    // HEADERS
    function automatic logic [31:0] receive_header(logic [1:0] kind, logic [2:0] sender, logic slot, logic buffer,
                                                   logic [1:0] beat, logic [3:0] mask, logic [4:0] token,
                                                   logic [1:0] count_field);
        return {12'd0, count_field, token, mask, beat, buffer, slot, sender, kind};
    endfunction

    function automatic logic [63:0] token_route(logic [19:0] experts, logic [4:0] token, logic [1:0] beat,
                                                logic marker);
        return {36'd0, marker, beat, token, experts};
    endfunction

    function automatic logic [15:0] random_bf16(Random source, int low_field, int high_field);
        logic [7:0] field;
        field = 8'(low_field + source.below(high_field - low_field + 1));
        return {1'(source.below(2)), field, 7'(source.below(128))};
    endfunction

    function automatic logic [511:0] random_block(Random source);
        logic [511:0] block;
        int           top;
        int           spread;
        int           field;
        top = source.chance(20) ? 1 + source.below(12) : 1 + source.below(254);
        spread = 1 + source.below(30);
        for (int i = 0; i < 32; i++) begin
            field = top - source.below(spread);
            if (field < 0) begin
                field = 0;
            end
            block[16*i +: 16] = {1'(source.below(2)), 8'(field), 7'(source.below(128))};
        end
        if (source.chance(4)) begin
            block[16*source.below(32) +: 16] = source.chance(50) ? 16'h7F80 : 16'hFFC3;
        end
        return block;
    endfunction

    // TOKEN-IN DRIVER
    always @(posedge clk) begin
        logic [575:0] beat;
        if (tok_valid && tok_ready) begin
            if (tok_route[27]) begin
                source_expected_beat = 0;
            end else begin
                source_expected_beat = (int'(tok_route[26:25]) == source_expected_beat) ? (source_expected_beat + 1) % 4 : 0;
            end
            if (reset_window) begin
                if (edges_since_fall >= 4) begin
                    fail("token-in accepted a beat in reset");
                end
            end else if (token_real) begin
                token_accepted(tok_route, tok_data);
            end
            token_presenting = 1'b0;
        end
        if (token_presenting && !token_real && !hold_valids_high) begin
            token_presenting = 1'b0;
        end
        if (!token_presenting) begin
            // Beats held up around a reset keep to the chunk sequence, so they raise no error event.
            if (hold_valids_high) begin
                tok_route <= {random_token.next(), 4'd0, source_expected_beat == 0, 2'(source_expected_beat),
                              25'(random_token.next())};
                tok_data <= {random_token.bits256(), random_token.bits256()};
                token_presenting = 1'b1;
                token_real = 1'b0;
            end else if (token_queue.size() > 0 && random_token.chance(token_valid_percent)) begin
                beat = token_queue.pop_front();
                tok_route <= beat[575:512];
                tok_data <= beat[511:0];
                token_presenting = 1'b1;
                token_real = 1'b1;
            end
        end
        tok_valid <= token_presenting;
    end

    function automatic void token_accepted(logic [63:0] route, logic [511:0] data);
        int expected_beat;
        expected_beat = dispatch_model.expected_beat;
        if (route[27]) begin
            markers_accepted++;
        end
        if (!dispatch_model.accept(data, route, cycle)) begin
            if (!route[27] && expected_beat != 0 && !dispatch_model.discarding) begin
                release_check_relaxed = 1'b1;
            end
        end
    endfunction

    // RECEIVE-IN DRIVER
    always @(posedge clk) begin
        logic [295:0] write;
        logic         buffer;
        if (rcv_valid && rcv_ready) begin
            if (reset_window) begin
                if (edges_since_fall >= 4) begin
                    fail("receive-in accepted a write in reset");
                end
            end else if (receive_real) begin
                receive_accepted(rcv_header, rcv_scale, rcv_data);
            end
            receive_presenting = 1'b0;
        end
        if (receive_presenting && !receive_real && !hold_valids_high) begin
            receive_presenting = 1'b0;
        end
        while (!receive_presenting && receive_queue.size() > 0 && (receive_queue[0][295:264] & WAIT_FOR_RELEASE) != 0) begin
            buffer = receive_queue[0][264+6];
            if (releases_counted[buffer] <= releases_waited[buffer]) begin
                break;
            end
            releases_waited[buffer]++;
            void'(receive_queue.pop_front());
        end
        if (!receive_presenting) begin
            if (hold_valids_high) begin
                rcv_header <= {30'(random_receive.next()), 2'd2};
                rcv_scale <= 8'(random_receive.next());
                rcv_data <= random_receive.bits256();
                receive_presenting = 1'b1;
                receive_real = 1'b0;
            end else if (receive_queue.size() > 0 && (receive_queue[0][295:264] & WAIT_FOR_RELEASE) == 0
                         && random_receive.chance(receive_valid_percent)) begin
                write = receive_queue.pop_front();
                rcv_header <= write[295:264];
                rcv_scale <= write[263:256];
                rcv_data <= write[255:0];
                receive_presenting = 1'b1;
                receive_real = 1'b1;
            end
        end
        rcv_valid <= receive_presenting;
    end

    function automatic void receive_accepted(logic [31:0] header, logic [7:0] scale, logic [255:0] data);
        logic [4:0] released;
        released = receive_model.write(header, scale, data);
        if (released[4]) begin
            dispatch_model.release_buffer(released[3:1], released[0]);
        end
    endfunction

    // RETURN-IN DRIVER
    always @(posedge clk) begin
        logic [287:0] beat;
        if (ret_valid && ret_ready) begin
            if (reset_window) begin
                if (edges_since_fall >= 4) begin
                    fail("return-in accepted a beat in reset");
                end
            end else if (return_real) begin
                combine_model.accept(ret_header, ret_data);
                if (measure_returns) begin
                    if (returned_beats == 0) begin
                        first_return_cycle = cycle;
                    end
                    last_return_cycle = cycle;
                    returned_beats++;
                end
            end
            return_presenting = 1'b0;
        end
        if (return_presenting && !return_real && !hold_valids_high) begin
            return_presenting = 1'b0;
        end
        if (!return_presenting) begin
            if (hold_valids_high) begin
                ret_header <= random_return.next();
                ret_data <= random_return.bits256();
                return_presenting = 1'b1;
                return_real = 1'b0;
            end else if (return_queue.size() > 0 && random_return.chance(return_valid_percent)) begin
                beat = return_queue.pop_front();
                ret_header <= beat[287:256];
                ret_data <= beat[255:0];
                return_presenting = 1'b1;
                return_real = 1'b1;
            end
        end
        ret_valid <= return_presenting;
    end

    // DISPATCH-OUT MONITOR
    always @(posedge clk) begin
        if (!dsp_ready) begin
            last_dsp_ready_low = cycle;
        end
        if (dsp_valid && dsp_ready && (!reset_window || judge_window)) begin
            dispatch_seen();
        end
        releases_counted <= releases_seen;
        dsp_ready <= reset_window || hold_valids_high || random_ready.chance(dsp_ready_percent);
    end

    function automatic void dispatch_seen();
        dispatch_entry_t entry;
        logic [47:0]     header;
        logic [311:0]    seen;
        logic [311:0]    compared;
        logic [311:0]    expected;
        int              measured;
        seen = {dsp_header, dsp_scale, dsp_data};
        if (dsp_header[1:0] == 2'd2) begin
            if (dispatch_in_chunk && !release_check_relaxed) begin
                fail("dispatch-out sent a release inside a chunk");
            end
            if (receive_model.releases.size() == 0) begin
                fail($sformatf("dispatch-out sent an unexpected release %h", dsp_header));
                return;
            end
            header = 48'd2;
            header[41] = 1'(receive_model.releases.pop_front());
            header[47:45] = own_device;
            expected = {header, 264'd0};
            compared = seen & {48'hE203_FFFF_FFFF, 8'hFF, {256{1'b1}}};
            if (compared !== expected) begin
                fail($sformatf("release message: expected %h, seen %h", expected[311:264], seen[311:264]));
            end
            releases_seen[dsp_header[41]]++;
            checked_releases++;
            receive_model.free(int'(dsp_header[41]));
            deliver(seen);
            return;
        end
        if (dispatch_model.expected.size() == 0) begin
            fail($sformatf("dispatch-out sent an unexpected message %h", dsp_header));
            return;
        end
        entry = dispatch_model.expected.pop_front();
        checked_dispatch++;
        if (dsp_header[1:0] == 2'd1) begin
            round_end_messages++;
        end
        compared = seen;
        expected = entry.message;
        if (dsp_header[1:0] == 2'd1 || expected[265:264] == 2'd1) begin
            compared = seen & {48'hE203_FFFF_FFFF, 8'hFF, {256{1'b1}}};
            expected = expected & {48'hE203_FFFF_FFFF, 8'hFF, {256{1'b1}}};
        end
        if (compared !== expected) begin
            fail($sformatf("dispatch-out: expected %h %h %h, seen %h %h %h", expected[311:264], expected[263:256],
                           expected[255:0], dsp_header, dsp_scale, dsp_data));
        end
        if (file_check && dispatch_file.size() > 0) begin
            expected = dispatch_file.pop_front();
            if (expected[265:264] == 2'd1) begin
                expected = expected & {48'hE203_FFFF_FFFF, 8'hFF, {256{1'b1}}};
            end
            if (compared !== expected) begin
                fail($sformatf("dispatch-out against the Python model: expected %h, seen %h", expected[311:264],
                               dsp_header));
            end
        end

        // credits
        if (entry.opens) begin
            if ((dispatch_model.released[entry.buffer] & active_devices) != active_devices) begin
                fail($sformatf("round opened on buffer %0d with releases %b of active devices %b", entry.buffer,
                               dispatch_model.released[entry.buffer], active_devices));
            end
            dispatch_model.released[entry.buffer] = 8'd0;
        end

        // latency
        if (last_dsp_ready_low < entry.accepted - 16) begin
            measured = int'(cycle - entry.accepted);
            if (latency < 0) begin
                latency = measured;
                latency_low = measured;
                latency_high = measured;
            end
            if (measured < latency_low) begin
                latency_low = measured;
            end
            if (measured > latency_high) begin
                latency_high = measured;
            end
        end

        dispatch_in_chunk = dsp_header[1:0] == 2'd0 && dsp_header[40:39] != 2'd3;
        if (dsp_header[1:0] == 2'd0) begin
            chunk_messages++;
        end
        deliver(seen);
    endfunction

    // LINK ADAPTER AND PEERS
    function automatic void deliver(logic [311:0] message);
        logic [47:0] header;
        logic        buffer;
        logic [3:0]  local_mask;
        header = message[311:264];
        buffer = header[41];
        case (header[1:0])
            2'd0: begin
                local_mask = 4'(header[33:2] >> (4 * own_device));
                if (local_mask != 4'd0) begin
                    receive_queue.push_back({receive_header(2'd0, own_device, header[42], buffer, header[40:39],
                                                            local_mask, header[38:34], header[44:43]),
                                             message[263:0]});
                end
            end
            2'd1: begin
                receive_queue.push_back({receive_header(2'd1, own_device, 1'b0, buffer, 2'd0, 4'd0, 5'd0, 2'd0),
                                         264'd0});
                if (peer_flags) begin
                    for (int device = 0; device < 8; device++) begin
                        if (active_devices[device] && 3'(device) != own_device) begin
                            queue_peer_round(3'(device), buffer);
                        end
                    end
                end
            end
            2'd2: begin
                receive_queue.push_back({receive_header(2'd2, own_device, 1'b0, buffer, 2'd0, 4'd0, 5'd0, 2'd0),
                                         264'd0});
                if (peer_releases) begin
                    for (int device = 0; device < 8; device++) begin
                        if (active_devices[device] && 3'(device) != own_device) begin
                            queue_release(3'(device), buffer);
                        end
                    end
                end
            end
            default: begin
                fail("dispatch-out sent type 3");
            end
        endcase
    endfunction

    function automatic void queue_peer_round(logic [2:0] device, logic buffer);
        int         chunks;
        logic [3:0] mask;
        logic [4:0] token;
        logic [1:0] count_field;
        chunks = peer_data ? random_peer.below(3) : 0;
        for (int slot = 0; slot < chunks; slot++) begin
            mask = 4'(1 + random_peer.below(15));
            token = 5'(random_peer.below(32));
            count_field = 2'(random_peer.below(4));
            for (int beat = 0; beat < 4; beat++) begin
                receive_queue.push_back({receive_header(2'd0, device, 1'(slot), buffer, 2'(beat), mask, token,
                                                        count_field), 8'(random_peer.next()),
                                         random_peer.bits256()});
            end
        end
        receive_queue.push_back({receive_header(2'd1, device, 1'b0, buffer, 2'd0, 4'd0, 5'd0, 2'd0), 264'd0});
    endfunction

    function automatic void queue_release(logic [2:0] device, logic buffer);
        receive_queue.push_back({receive_header(2'd2, device, 1'b0, buffer, 2'd0, 4'd0, 5'd0, 2'd0), 264'd0});
    endfunction

    // EXPERT-OUT MONITOR
    always @(posedge clk) begin
        logic [279:0] expected;
        if (exp_valid && exp_ready && (!reset_window || judge_window)) begin
            if (receive_model.expected.size() == 0) begin
                fail($sformatf("expert-out sent an unexpected row %h", exp_header));
            end else begin
                expected = receive_model.expected.pop_front();
                checked_expert++;
                if ({exp_header, exp_scale, exp_data} !== expected) begin
                    fail($sformatf("expert-out: expected %h %h %h, seen %h %h %h", expected[279:264],
                                   expected[263:256], expected[255:0], exp_header, exp_scale, exp_data));
                end
            end

            // the expert returns each row to the device that its sender field names
            if (route_expert_rows) begin
                expert_headers.push_back(exp_header);
                rows_for_device[exp_header[4:2]]++;
                if (exp_header[4:2] == own_device && exp_header[6:5] == 2'd3) begin
                    queue_return_row(exp_header[11:7], int'(exp_header[13:12]) + 1, 16'h3F80);
                end
            end
            if (file_check && receive_file.size() > 0) begin
                expected = receive_file.pop_front();
                if ({exp_header, exp_scale, exp_data} !== expected) begin
                    fail($sformatf("expert-out against the Python model: expected %h %h, seen %h %h",
                                   expected[279:264], expected[263:256], exp_header, exp_scale));
                end
            end
        end
        exp_ready <= reset_window || hold_valids_high || random_ready.chance(exp_ready_percent);
    end

    // COMBINE-OUT MONITOR
    always @(posedge clk) begin
        logic [271:0] expected;
        if (cmb_valid && cmb_ready && (!reset_window || judge_window)) begin
            if (combine_model.expected.size() == 0) begin
                fail($sformatf("combine-out sent an unexpected beat %h", cmb_header));
            end else begin
                expected = combine_model.expected.pop_front();
                checked_combine++;
                if ({cmb_header, cmb_data} !== expected) begin
                    fail($sformatf("combine-out: expected %h %h, seen %h %h", expected[271:256], expected[255:0],
                                   cmb_header, cmb_data));
                end
            end
            if (file_check && combine_file.size() > 0) begin
                expected = combine_file.pop_front();
                if ({cmb_header, cmb_data} !== expected) begin
                    fail($sformatf("combine-out against the Python model: expected %h %h, seen %h %h",
                                   expected[271:256], expected[255:0], cmb_header, cmb_data));
                end
            end
        end
        cmb_ready <= reset_window || hold_valids_high || random_ready.chance(cmb_ready_percent);
    end

    // RESET CHECKS
    always @(posedge clk) begin
        if (readies_must_be_low && (tok_ready || rcv_ready || ret_ready || dsp_valid || exp_valid || cmb_valid)) begin
            fail($sformatf("port active after a core reset before the enables were cleared and set: %b%b%b %b%b%b",
                           tok_ready, rcv_ready, ret_ready, dsp_valid, exp_valid, cmb_valid));
        end
        if (reset_window) begin
            edges_since_fall++;
            if (edges_since_fall >= 4) begin
                if (tok_ready || rcv_ready || ret_ready) begin
                    fail($sformatf("ready high %0d edges into the core reset: token %b, receive %b, return %b",
                                   edges_since_fall, tok_ready, rcv_ready, ret_ready));
                end
                if (dsp_valid || exp_valid || cmb_valid) begin
                    fail($sformatf("valid high %0d edges into the core reset: dispatch %b, expert %b, combine %b",
                                   edges_since_fall, dsp_valid, exp_valid, cmb_valid));
                end
            end
        end
    end

    // APB
    // The bench drives and samples APB a little after each pclk edge, so the order of its own processes
    // and the registers' processes at the edge does not matter.
    task automatic apb_access(bit write, logic [11:0] address, logic [31:0] write_data, output logic [31:0] read_data,
                              output logic error);
        while (apb_busy) begin
            @(posedge pclk);
        end
        apb_busy = 1'b1;
        @(posedge pclk);
        #(APB_SKEW_NS);
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = write;
        apb_paddr = address;
        apb_pwdata = write_data;
        @(posedge pclk);
        #(APB_SKEW_NS);
        apb_penable = 1'b1;
        if (!apb_pready) begin
            fail("apb_pready is low");
        end
        read_data = apb_prdata;
        error = apb_pslverr;
        @(posedge pclk);
        #(APB_SKEW_NS);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
        apb_busy = 1'b0;
    endtask

    // One write transfer from shortly after the current pclk edge to shortly after the edge that ends it.
    task automatic apb_write_transfer(logic [11:0] address, logic [31:0] value, output logic error);
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = 1'b1;
        apb_paddr = address;
        apb_pwdata = value;
        @(posedge pclk);
        #(APB_SKEW_NS);
        apb_penable = 1'b1;
        error = apb_pslverr;
        @(posedge pclk);
        #(APB_SKEW_NS);
    endtask

    // Two or three writes in back-to-back transfers, each setup phase in the cycle after the access phase before.
    // Only the last write may be refused.
    task automatic apb_pair(logic [11:0] first_address, logic [31:0] first_value, logic [11:0] second_address,
                            logic [31:0] second_value, bit last_refused, logic [11:0] third_address = 12'hFFF,
                            logic [31:0] third_value = 32'd0);
        logic first_error;
        logic second_error;
        logic third_error;
        while (apb_busy) begin
            @(posedge pclk);
        end
        apb_busy = 1'b1;
        @(posedge pclk);
        #(APB_SKEW_NS);
        apb_write_transfer(first_address, first_value, first_error);
        apb_write_transfer(second_address, second_value, second_error);
        third_error = second_error;
        if (third_address != 12'hFFF) begin
            apb_write_transfer(third_address, third_value, third_error);
            if (second_error !== 1'b0) begin
                fail($sformatf("APB write of %h to %h between two others: pslverr %b", second_value, second_address,
                               second_error));
            end
        end
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
        apb_busy = 1'b0;
        if (first_error !== 1'b0 || third_error !== last_refused) begin
            fail($sformatf("APB writes back to back ending with %h to %h: pslverr %b of the first, %b of the last",
                           (third_address != 12'hFFF) ? third_value : second_value,
                           (third_address != 12'hFFF) ? third_address : second_address, first_error, third_error));
        end
    endtask

    task automatic write_register(logic [11:0] address, logic [31:0] value, bit refused = 1'b0);
        logic [31:0] ignored;
        logic        error;
        apb_access(1'b1, address, value, ignored, error);
        if (error !== refused) begin
            fail($sformatf("APB write of %h to %h: pslverr %b, expected %b", value, address, error, refused));
        end
    endtask

    task automatic read_register(logic [11:0] address, output logic [31:0] value, input bit refused = 1'b0);
        logic error;
        apb_access(1'b0, address, 32'd0, value, error);
        if (error !== refused) begin
            fail($sformatf("APB read of %h: pslverr %b, expected %b", address, error, refused));
        end
    endtask

    task automatic check_register(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
        logic [31:0] value;
        read_register(address, value);
        expect_equal($sformatf("register %h", address), value & mask, expected & mask);
    endtask

    task automatic wait_register(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, int attempts);
        logic [31:0] value;
        for (int i = 0; i < attempts; i++) begin
            read_register(address, value);
            if ((value & mask) == (expected & mask)) begin
                return;
            end
        end
        fail($sformatf("register %h stayed at %h, waiting for %h under %h", address, value, expected, mask));
    endtask

    task automatic wait_clk(int cycles);
        repeat (cycles) begin
            @(posedge clk);
        end
    endtask

    // CONFIGURATION
    task automatic configure(logic [31:0] device, logic [23:0] slot_base, logic [31:0] maps [8]);
        write_register(DEVICE, device);
        write_register(SLOT_BASE, {8'd0, slot_base});
        for (int k = 0; k < 8; k++) begin
            write_register(EXPERT_MAP + 12'(4 * k), maps[k]);
            map_registers[k] = maps[k];
        end
        device_register = device;
        slot_base_register = slot_base;
        own_device = device[2:0];
        active_devices = device[15:8];
        dispatch_model.load(device, maps);
        receive_model.active = device[15:8];
        receive_model.slot_base = slot_base;
    endtask

    function automatic void identity_map(output logic [31:0] maps [8]);
        for (int k = 0; k < 8; k++) begin
            maps[k] = {3'd0, 5'(4 * k + 3), 3'd0, 5'(4 * k + 2), 3'd0, 5'(4 * k + 1), 3'd0, 5'(4 * k)};
        end
    endfunction

    function automatic void random_map(output logic [31:0] maps [8]);
        int experts [32];
        int pick;
        int swap;
        for (int i = 0; i < 32; i++) begin
            experts[i] = i;
        end
        for (int i = 31; i > 0; i--) begin
            pick = random_main.below(i + 1);
            swap = experts[i];
            experts[i] = experts[pick];
            experts[pick] = swap;
        end
        for (int k = 0; k < 8; k++) begin
            maps[k] = {3'd0, 5'(experts[4*k+3]), 3'd0, 5'(experts[4*k+2]), 3'd0, 5'(experts[4*k+1]), 3'd0,
                       5'(experts[4*k])};
        end
    endfunction

    task automatic enable_engines(logic [2:0] enables);
        write_register(CTRL, {29'd0, enables});
        wait_clk(12);
    endtask

    // TRAFFIC
    function automatic void queue_chunk(logic [19:0] experts, logic [4:0] token);
        for (int beat = 0; beat < 4; beat++) begin
            token_queue.push_back({token_route(experts, token, 2'(beat), 1'b0), random_block(random_main)});
        end
    endfunction

    function automatic logic [19:0] random_experts(bit distinct);
        logic [19:0] experts;
        int          chosen [4];
        bit          repeated;
        for (int i = 0; i < 4; i++) begin
            do begin
                chosen[i] = random_main.below(32);
                repeated = 1'b0;
                for (int j = 0; j < i; j++) begin
                    repeated = repeated || (distinct && chosen[j] == chosen[i]);
                end
            end while (repeated);
            experts[5*i +: 5] = 5'(chosen[i]);
        end
        return experts;
    endfunction

    function automatic void queue_marker();
        token_queue.push_back({{random_main.next(), 4'd0, 1'b1, 27'(random_main.next())}, random_main.bits256(),
                               random_main.bits256()});
    endfunction

    function automatic void queue_round(int chunks);
        for (int i = 0; i < chunks; i++) begin
            queue_chunk(random_experts(random_main.chance(85)), 5'(random_main.below(32)));
        end
        queue_marker();
    endfunction

    function automatic void queue_return_row(logic [4:0] token, int count, logic [15:0] gate);
        logic [255:0] data;
        for (int beat = 0; beat < 8; beat++) begin
            for (int i = 0; i < 16; i++) begin
                data[16*i +: 16] = random_bf16(random_main, 118, 132);
            end
            return_queue.push_back({6'd0, 2'(count - 1), 3'(beat), token, gate, data});
        end
    endfunction

    // One batch of the workload of record: 32 tokens, 4 distinct experts each, experts in random order.
    function automatic void queue_workload_batch();
        logic [31:0] chosen [32];
        int          order [32];
        int          pick;
        int          swap;
        int          expert;
        for (int token = 0; token < 32; token++) begin
            chosen[token] = 32'd0;
            while ($countones(chosen[token]) < 4) begin
                chosen[token][random_main.below(32)] = 1'b1;
            end
        end
        for (int i = 0; i < 32; i++) begin
            order[i] = i;
        end
        for (int i = 31; i > 0; i--) begin
            pick = random_main.below(i + 1);
            swap = order[i];
            order[i] = order[pick];
            order[pick] = swap;
        end
        for (int i = 0; i < 32; i++) begin
            expert = order[i];
            for (int token = 0; token < 32; token++) begin
                if (chosen[token][expert]) begin
                    queue_return_row(5'(token), 4, {1'b0, 8'(121 + random_main.below(5)), 7'(random_main.below(128))});
                end
            end
        end
    endfunction

    // Rows of a few tokens with random counts, every beat of them shuffled, so one line meets itself at every distance.
    function automatic void queue_shuffled_rows(int tokens);
        logic [287:0] beats [$];
        logic [287:0] swap;
        logic [31:0]  used;
        int           token;
        int           count;
        int           pick;
        logic [15:0]  gate;
        logic [255:0] data;
        used = 32'd0;
        for (int t = 0; t < tokens; t++) begin
            do begin
                token = random_main.below(32);
            end while (used[token]);
            used[token] = 1'b1;
            count = 1 + random_main.below(4);
            for (int contribution = 0; contribution < count; contribution++) begin
                gate = random_bf16(random_main, 120, 128);
                for (int beat = 0; beat < 8; beat++) begin
                    for (int i = 0; i < 16; i++) begin
                        data[16*i +: 16] = random_bf16(random_main, 100, 150);
                    end
                    beats.push_back({6'd0, 2'(count - 1), 3'(beat), 5'(token), gate, data});
                end
            end
        end
        for (int i = beats.size() - 1; i > 0; i--) begin
            pick = random_main.below(i + 1);
            swap = beats[i];
            beats[i] = beats[pick];
            beats[pick] = swap;
        end
        foreach (beats[i]) begin
            return_queue.push_back(beats[i]);
        end
    endfunction

    // WAITING
    function automatic bit all_quiet();
        return token_queue.size() == 0 && receive_queue.size() == 0 && return_queue.size() == 0
               && !tok_valid && !rcv_valid && !ret_valid && !dsp_valid && !exp_valid && !cmb_valid
               && dispatch_model.expected.size() == 0 && receive_model.expected.size() == 0
               && receive_model.releases.size() == 0 && combine_model.expected.size() == 0;
    endfunction

    task automatic wait_quiet();
        int quiet;
        quiet = 0;
        while (quiet < 60) begin
            @(posedge clk);
            quiet = all_quiet() ? quiet + 1 : 0;
        end
    endtask

    task automatic wait_token_queue_empty();
        while (token_queue.size() > 0 || tok_valid) begin
            @(posedge clk);
        end
    endtask

    task automatic wait_receive_queue_empty();
        while (receive_queue.size() > 0 || rcv_valid) begin
            @(posedge clk);
        end
    endtask

    task automatic check_error_counts();
        logic [31:0] value;
        int          dispatch_errors;
        int          receive_errors;
        repeat (20) begin
            @(posedge pclk);
        end
        dispatch_errors = dispatch_model.errors - dispatch_error_base;
        receive_errors = receive_model.errors - receive_error_base;
        check_register(DSP_ERRORS, dispatch_errors > 32'hFFFF ? 32'hFFFF : 32'(dispatch_errors), 32'hFFFF);
        check_register(RCV_ERRORS, receive_errors > 32'hFFFF ? 32'hFFFF : 32'(receive_errors), 32'hFFFF);
        read_register(IRQ_STATUS, value);
        if (value[0] !== (receive_model.errors > receive_irq_base)) begin
            fail($sformatf("IRQ_STATUS %h with %0d new receive errors", value, receive_model.errors - receive_irq_base));
        end
        if (value[1] !== (dispatch_model.errors > dispatch_irq_base)) begin
            fail($sformatf("IRQ_STATUS %h with %0d new dispatch errors", value,
                           dispatch_model.errors - dispatch_irq_base));
        end
    endtask

    // RESETS
    function automatic void clear_traffic();
        token_queue.delete();
        receive_queue.delete();
        return_queue.delete();
        dispatch_model.reset();
        receive_model.reset();
        combine_model.reset();
        dispatch_file.delete();
        receive_file.delete();
        combine_file.delete();
        token_real = 1'b0;
        receive_real = 1'b0;
        return_real = 1'b0;
        source_expected_beat = 0;
        dispatch_in_chunk = 1'b0;
        release_check_relaxed = 1'b0;
        releases_seen[0] = 0;
        releases_seen[1] = 0;
        releases_waited[0] = 0;
        releases_waited[1] = 0;
    endfunction

    // Drops rst_n at a chosen fraction of the clk period while token-in transfers, then restarts the engines.
    // With in_traffic the inputs go on with queued traffic and every output transfer before the valids fall is
    // judged against the models, else every input valid is held high with beats that are never judged.
    task automatic core_reset(real phase, int hold_cycles, logic [2:0] enables, bit in_traffic = 1'b0);
        logic [31:0] value;
        int          attempts;
        @(posedge clk);
        #(phase * period_ns);
        attempts = 0;
        while (!(tok_valid && tok_ready) && attempts < 300) begin
            @(posedge clk);
            #(phase * period_ns);
            attempts++;
        end
        if (tok_valid && tok_ready) begin
            resets_in_transfer++;
        end
        hold_valids_high = !in_traffic;
        judge_window = in_traffic;
        reset_window = 1'b1;
        edges_since_fall = 0;
        rst_n = 1'b0;
        wait_clk(hold_cycles);
        @(negedge clk);
        hold_valids_high = 1'b1;
        judge_window = 1'b0;
        clear_traffic();
        #(0.3 * period_ns * phase);
        rst_n = 1'b1;
        reset_window = 1'b0;
        readies_must_be_low = 1'b1;

        // first cycles after the reset
        read_register(CTRL, value);
        expect_equal("CTRL kept through a core reset", value & 32'h7, {29'd0, enables});
        check_register(DEVICE, device_register, 32'h0000_FF07);
        wait_register(IRQ_STATUS, 32'h4, 32'h4, 20);
        read_register(IRQ_ENABLE, value);
        repeat (2) begin
            @(posedge pclk);
        end
        if (irq !== value[2]) begin
            fail($sformatf("irq is %b after a core reset with IRQ_ENABLE %h", irq, value));
        end

        // engines stay stopped, also when the enables are written again without being cleared
        wait_clk(40);
        write_register(CTRL, {29'd0, enables});
        wait_clk(40);
        check_register(STATUS, {29'd0, ~enables}, 32'h7);
        write_register(CTRL, 32'd0);
        wait_clk(30);
        hold_valids_high = 1'b0;
        wait_clk(4);

        // restart
        write_register(IRQ_STATUS, 32'h4);
        readies_must_be_low = 1'b0;
        write_register(CTRL, {29'd0, enables});
        wait_clk(12);
        if (tok_ready !== enables[0] || rcv_ready !== enables[1] || ret_ready !== enables[2]) begin
            fail($sformatf("readies %b%b%b after the enables %b were set again", tok_ready, rcv_ready, ret_ready,
                           enables));
        end
    endtask

    // VECTORS FROM THE PYTHON MODEL
    logic [775:0] quantizer_vectors [0:127];
    logic [143:0] arithmetic_vectors [0:2047];
    logic [575:0] dispatch_beats [0:255];
    logic [311:0] dispatch_expected [0:255];
    logic [31:0]  dispatch_config [0:15];
    logic [295:0] receive_writes [0:255];
    logic [279:0] receive_expected [0:255];
    logic [31:0]  receive_config [0:7];
    logic [287:0] combine_beats [0:511];
    logic [271:0] combine_expected [0:511];

    task automatic check_against_python();
        logic [263:0] quantized;
        logic [31:0]  product;
        logic [31:0]  total;
        int           mismatches;
        mismatches = 0;
        $readmemh("tests/cases/quantizer_blocks.hex", quantizer_vectors);
        $readmemh("tests/cases/combine_arithmetic.hex", arithmetic_vectors);
        for (int i = 1; i <= int'(quantizer_vectors[0]); i++) begin
            quantized = quantize_block(quantizer_vectors[i][511:0]);
            if ({quantized[255:0], quantized[263:256]} !== quantizer_vectors[i][775:512]) begin
                mismatches++;
                fail($sformatf("quantizer vector %0d: Python %h, bench model %h", i, quantizer_vectors[i][775:512],
                               quantized));
            end
        end
        for (int i = 1; i <= int'(arithmetic_vectors[0]); i++) begin
            product = bf16_multiply(arithmetic_vectors[i][15:0], arithmetic_vectors[i][31:16]);
            total = fp32_add(arithmetic_vectors[i][63:32], product);
            if ({bf16_round(total), total, product} !== arithmetic_vectors[i][143:64]) begin
                mismatches++;
                fail($sformatf("arithmetic vector %0d: Python %h, bench model %h", i, arithmetic_vectors[i][143:64],
                               {bf16_round(total), total, product}));
            end
        end
        if (quantizer_vectors[0] == 0 || arithmetic_vectors[0] == 0) begin
            fail("the vector files of the Python model are missing or empty");
        end
        $display("bench models checked against %0d quantizer and %0d arithmetic vectors, %0d mismatches",
                 quantizer_vectors[0], arithmetic_vectors[0], mismatches);
    endtask

    // WORKLOAD RUN
    task automatic run_workload();
        logic [31:0] maps [8];
        logic [31:0] value;
        bit          done;
        real         percent;
        random_map(maps);
        configure(32'h0000_0300, 24'hFAC688, maps);
        write_register(IRQ_ENABLE, 32'h7);
        peer_flags = 1'b1;
        peer_releases = 1'b1;
        peer_data = 1'b1;
        enable_engines(3'b111);

        for (int batch = 0; batch < 3; batch++) begin
            queue_workload_batch();
        end
        measure_returns = 1'b1;
        done = 1'b0;
        fork
            begin
                while (!done) begin
                    if (token_queue.size() < 12) begin
                        queue_round(1 + random_main.below(2));
                    end
                    @(posedge clk);
                end
            end
            begin
                while (!done) begin
                    read_register(STATUS, value);
                end
            end
            begin
                while (return_queue.size() > 0 || ret_valid || combine_model.expected.size() > 0) begin
                    @(posedge clk);
                end
                done = 1'b1;
            end
        join
        measure_returns = 1'b0;
        wait_quiet();

        percent = 100.0 * 16.0 * returned_beats
                  / (COMBINE_LANES * (real'(last_return_cycle - first_return_cycle) + 16.0 / COMBINE_LANES));
        $display("combine accepted %0d return beats in cycles %0d to %0d", returned_beats, first_return_cycle,
                 last_return_cycle);
        $display("FIGURE combine_sustained_pct %0.2f", percent);
        if (latency >= 0) begin
            $display("FIGURE dispatch_latency_cycles %0d", latency_high);
        end else begin
            fail("no dispatch latency was measured");
        end
        check_error_counts();
    endtask

    // DISPATCH RUN
    task automatic run_dispatch();
        logic [31:0] maps [8];
        int          chunks_before;
        $readmemh("tests/cases/dispatch_config.hex", dispatch_config);
        $readmemh("tests/cases/dispatch_beats.hex", dispatch_beats);
        $readmemh("tests/cases/dispatch_expected.hex", dispatch_expected);

        // sequence from the Python model: special values, markers, a third chunk, sequence errors
        for (int k = 0; k < 8; k++) begin
            maps[k] = dispatch_config[2 + k];
        end
        configure(dispatch_config[1], 24'hFAC688, maps);
        peer_flags = 1'b1;
        peer_releases = 1'b1;
        peer_data = 1'b0;
        file_check = 1'b1;
        for (int i = 1; i <= int'(dispatch_expected[0]); i++) begin
            dispatch_file.push_back(dispatch_expected[i]);
        end
        enable_engines(3'b111);
        for (int i = 1; i <= int'(dispatch_beats[0]); i++) begin
            token_queue.push_back(dispatch_beats[i]);
        end
        wait_quiet();
        if (dispatch_file.size() != 0) begin
            fail($sformatf("%0d dispatch messages of the Python model never left", dispatch_file.size()));
        end
        if (dispatch_model.errors != int'(dispatch_config[10])) begin
            fail($sformatf("bench model counted %0d dispatch errors, Python %0d", dispatch_model.errors,
                           dispatch_config[10]));
        end
        check_error_counts();
        file_check = 1'b0;

        // credits: a round opens only after every active device released its buffer
        core_reset(0.5, 8, 3'b111);
        peer_releases = 1'b0;
        chunks_before = chunk_messages;
        queue_round(1);
        queue_round(1);
        queue_chunk(random_experts(1'b1), 5'd6);
        wait_clk(150);
        expect_equal("chunk beats before the releases", chunk_messages, chunks_before + 8);
        queue_release(3'd0, 1'b0);
        queue_release(3'd1, 1'b0);
        wait_clk(150);
        expect_equal("chunk beats with one release missing", chunk_messages, chunks_before + 8);
        queue_release(3'd3, 1'b0);
        queue_release(3'd3, 1'b0);
        for (int repeat_count = 0; repeat_count < 2; repeat_count++) begin
            queue_release(3'd0, 1'b1);
            queue_release(3'd1, 1'b1);
            queue_release(3'd3, 1'b1);
        end
        while (chunk_messages < chunks_before + 12) begin
            @(posedge clk);
        end
        queue_marker();
        queue_round(2);
        wait_token_queue_empty();
        wait_clk(100);
        queue_release(3'd0, 1'b0);
        queue_release(3'd1, 1'b0);
        queue_release(3'd3, 1'b0);
        queue_round(1);
        wait_token_queue_empty();
        wait_clk(100);

        // a release repeated before the round opened gave no second right
        chunks_before = chunk_messages;
        queue_chunk(random_experts(1'b1), 5'd9);
        wait_clk(150);
        expect_equal("chunk beats after repeated releases", chunk_messages, chunks_before);
        queue_release(3'd0, 1'b1);
        queue_release(3'd1, 1'b1);
        queue_release(3'd3, 1'b1);
        queue_marker();
        wait_quiet();
        check_error_counts();

        // release insertion between back-to-back chunks
        core_reset(0.2, 6, 3'b111);
        peer_releases = 1'b1;
        for (int i = 0; i < 24; i++) begin
            queue_round(2);
        end
        wait_quiet();
        check_error_counts();

        // beats out of order between chunks while releases wait for a boundary
        for (int i = 0; i < 24; i++) begin
            queue_chunk(random_experts(1'b1), 5'(random_main.below(32)));
            token_queue.push_back({token_route(20'd0, 5'd0, 2'(1 + random_main.below(3)), 1'b0), 512'd0});
            queue_chunk(random_experts(1'b1), 5'(random_main.below(32)));
            queue_marker();
        end
        wait_quiet();
        check_error_counts();
    endtask

    // RECEIVE RUN
    task automatic run_receive();
        logic [31:0]  maps [8];
        logic         buffer;
        logic [575:0] chunk_beats [4];
        $readmemh("tests/cases/receive_config.hex", receive_config);
        $readmemh("tests/cases/receive_writes.hex", receive_writes);
        $readmemh("tests/cases/receive_expected.hex", receive_expected);

        // sequence from the Python model: ping-pong, compaction, data after a flag, flag chunks_before data
        identity_map(maps);
        configure(receive_config[1], receive_config[2][23:0], maps);
        peer_flags = 1'b0;
        peer_releases = 1'b0;
        peer_data = 1'b0;
        file_check = 1'b1;
        exp_ready_percent = 70;
        for (int i = 1; i <= int'(receive_expected[0]); i++) begin
            receive_file.push_back(receive_expected[i]);
        end
        enable_engines(3'b111);
        for (int i = 1; i <= int'(receive_writes[0]); i++) begin
            receive_queue.push_back(receive_writes[i]);
        end
        wait_quiet();
        if (receive_file.size() != 0) begin
            fail($sformatf("%0d expert rows of the Python model never left", receive_file.size()));
        end
        if (receive_model.errors != int'(receive_config[3])) begin
            fail($sformatf("bench model counted %0d receive errors, Python %0d", receive_model.errors,
                           receive_config[3]));
        end
        check_error_counts();
        file_check = 1'b0;

        // a sender one round ahead writes into buffer 1 while it drains
        exp_ready_percent = 100;
        for (int sender = 0; sender < 4; sender++) begin
            for (int slot = 0; slot < 2; slot++) begin
                queue_peer_chunk(3'(sender), 1'(slot), 1'b1, 4'(1 << ((sender + slot) % 4)) | 4'(sender * 5));
            end
        end
        for (int sender = 0; sender < 3; sender++) begin
            queue_flag(3'(sender), 1'b1);
        end
        wait_receive_queue_empty();
        exp_ready_percent = 0;
        queue_flag(3'd3, 1'b1);
        queue_peer_chunk(3'd2, 1'b0, 1'b1, 4'b1111);
        queue_flag(3'd2, 1'b1);
        queue_peer_chunk(3'd1, 1'b1, 1'b0, 4'b0110);
        queue_peer_chunk(3'd3, 1'b0, 1'b0, 4'b1001);
        wait_receive_queue_empty();
        wait_clk(60);

        // both buffers finish their drains while dispatch-out is held, so two releases wait at once
        dsp_ready_percent = 0;
        exp_ready_percent = 60;
        for (int sender = 0; sender < 4; sender++) begin
            queue_flag(3'(sender), 1'b0);
        end
        queue_type3();
        while (receive_model.expected.size() > 0 || receive_queue.size() > 0) begin
            @(posedge clk);
        end
        wait_clk(30);
        dsp_ready_percent = 100;
        wait_quiet();
        check_error_counts();

        // Senders 0 and 1 share a region, so the later rows overwrite the earlier ones. Their scales are equal,
        // because the specification does not say whether the scale array follows the region.
        write_register(CTRL, 32'h5);
        wait_register(STATUS, 32'h2, 32'h2, 50);
        write_register(SLOT_BASE, 32'h00FA_C680);
        receive_model.slot_base = 24'hFAC680;
        write_register(CTRL, 32'h7);
        wait_clk(12);
        queue_peer_chunk(3'd0, 1'b0, 1'b1, 4'b0011, 8'h40);
        queue_peer_chunk(3'd1, 1'b0, 1'b1, 4'b0110, 8'h40);
        queue_peer_chunk(3'd1, 1'b1, 1'b1, 4'b1000, 8'h44);
        queue_peer_chunk(3'd0, 1'b1, 1'b1, 4'b1100, 8'h44);
        for (int sender = 0; sender < 4; sender++) begin
            queue_flag(3'(sender), 1'b1);
        end
        wait_quiet();
        check_error_counts();

        // Every sender active and every slot of both buffers used, so the rows of each sender meet every expert
        // in every place of the drain. A buffer is written again only after its release has left.
        write_register(CTRL, 32'h0);
        wait_register(STATUS, 32'h7, 32'h7, 200);
        configure(32'h0000_FF05, 24'hFAC688, maps);
        enable_engines(3'b111);
        exp_ready_percent = 70;
        releases_waited[0] = releases_seen[0];
        releases_waited[1] = releases_seen[1];
        for (int round = 0; round < 5; round++) begin
            buffer = 1'(round % 2);
            if (round >= 2) begin
                receive_queue.push_back({WAIT_FOR_RELEASE | (32'(buffer) << 6), 264'd0});
            end
            for (int sender = 0; sender < 8; sender++) begin
                for (int slot = 0; slot < 2; slot++) begin
                    if (round < 2 || random_peer.chance(60)) begin
                        queue_peer_chunk(3'(sender), 1'(slot), buffer, 4'(1 + random_peer.below(15)));
                    end
                end
            end
            for (int sender = 7; sender >= 0; sender--) begin
                queue_flag(3'(sender), buffer);
            end
        end

        // the receive engine stops and starts again while writes arrive in every cycle
        receive_valid_percent = 100;
        repeat (4) begin
            wait_clk(30 + random_main.below(60));
            write_register(CTRL, 32'h5);
            wait_clk(10);
            write_register(CTRL, 32'h7);
        end
        wait_quiet();
        check_error_counts();

        // A release that waits for dispatch to finish a chunk keeps the stopped receive engine busy, so
        // SLOT_BASE stays locked until the release has been handed over.
        for (int beat = 0; beat < 4; beat++) begin
            chunk_beats[beat] = {token_route({5'd11, 5'd10, 5'd9, 5'd8}, 5'd17, 2'(beat), 1'b0),
                                 random_block(random_main)};
        end
        token_queue.push_back(chunk_beats[0]);
        token_queue.push_back(chunk_beats[1]);
        receive_queue.push_back({WAIT_FOR_RELEASE | 32'h40, 264'd0});
        for (int sender = 0; sender < 8; sender++) begin
            queue_peer_chunk(3'(sender), 1'b0, 1'b1, 4'(1 << (sender % 4)));
            queue_flag(3'(sender), 1'b1);
        end
        while (receive_queue.size() > 0 || receive_model.expected.size() > 0) begin
            @(posedge clk);
        end
        write_register(CTRL, 32'h5);
        wait_clk(60);
        check_register(STATUS, 32'h0, 32'h2);
        write_register(SLOT_BASE, 32'h00FA_C688, 1'b1);
        token_queue.push_back(chunk_beats[2]);
        token_queue.push_back(chunk_beats[3]);
        queue_marker();
        wait_register(STATUS, 32'h2, 32'h2, 50);
        write_register(CTRL, 32'h7);
        wait_quiet();
        check_error_counts();
    endtask

    function automatic void queue_peer_chunk(logic [2:0] sender, logic slot, logic buffer, logic [3:0] mask,
                                             int scale_base = -1, int token_slot = -1, int count = -1);
        logic [4:0] token;
        logic [1:0] count_field;
        logic [7:0] scale;
        token = 5'(random_peer.below(32));
        count_field = 2'(random_peer.below(4));
        if (token_slot >= 0) begin
            token = 5'(token_slot);
        end
        if (count > 0) begin
            count_field = 2'(count - 1);
        end
        for (int beat = 0; beat < 4; beat++) begin
            scale = (scale_base < 0) ? 8'(random_peer.next()) : 8'(scale_base + beat);
            receive_queue.push_back({receive_header(2'd0, sender, slot, buffer, 2'(beat), mask, token, count_field),
                                     scale, random_peer.bits256()});
        end
    endfunction

    function automatic void queue_flag(logic [2:0] sender, logic buffer);
        receive_queue.push_back({receive_header(2'd1, sender, 1'b0, buffer, 2'd0, 4'd0, 5'd0, 2'd0), 264'd0});
    endfunction

    function automatic void queue_type3();
        receive_queue.push_back({receive_header(2'd3, 3'(random_peer.below(8)), 1'b0, 1'(random_peer.below(2)),
                                                2'd0, 4'd0, 5'd0, 2'd0), 8'(random_peer.next()),
                                 random_peer.bits256()});
    endfunction

    // COMBINE RUN
    task automatic run_combine();
        logic [31:0]  maps [8];
        logic [255:0] data;
        $readmemh("tests/cases/combine_beats.hex", combine_beats);
        $readmemh("tests/cases/combine_expected.hex", combine_expected);

        // sequence from the Python model: special values, interleaved experts, counts below 4, slot reuse
        identity_map(maps);
        configure(32'h0000_0100, 24'hFAC688, maps);
        file_check = 1'b1;
        for (int i = 1; i <= int'(combine_expected[0]); i++) begin
            combine_file.push_back(combine_expected[i]);
        end
        enable_engines(3'b100);
        for (int i = 1; i <= int'(combine_beats[0]); i++) begin
            return_queue.push_back(combine_beats[i]);
        end
        wait_quiet();
        if (combine_file.size() != 0) begin
            fail($sformatf("%0d combine beats of the Python model never left", combine_file.size()));
        end
        file_check = 1'b0;

        // every line meets its own updates at random distances
        for (int group = 0; group < 6; group++) begin
            queue_shuffled_rows(2 + random_main.below(4));
        end
        wait_quiet();
        cmb_ready_percent = 50;
        return_valid_percent = 80;
        for (int group = 0; group < 4; group++) begin
            queue_shuffled_rows(3);
        end
        for (int token = 0; token < 32; token++) begin
            queue_return_row(5'(token), 1, 16'h3F80);
        end
        wait_quiet();

        // sums that overflow to infinity in every lane
        for (int contribution = 0; contribution < 4; contribution++) begin
            for (int beat = 0; beat < 8; beat++) begin
                for (int i = 0; i < 16; i++) begin
                    data[16*i +: 16] = random_bf16(random_main, 198, 204) & 16'h7FFF;
                end
                return_queue.push_back({6'd0, 2'd3, 3'(beat), 5'd13, 16'h5A00 | 16'(random_main.below(128)), data});
            end
        end
        wait_quiet();

        // A row finishes after 8 beats per contribution whatever their beat fields, so lines never updated read 0.
        cmb_ready_percent = 100;
        return_valid_percent = 100;
        for (int token = 0; token < 3; token++) begin
            for (int beat = 0; beat < 8 * (token + 1); beat++) begin
                for (int i = 0; i < 16; i++) begin
                    data[16*i +: 16] = random_bf16(random_main, 110, 140);
                end
                return_queue.push_back({6'd0, 2'(token), 3'((token == 0) ? 2 : beat % (2 * token)), 5'(token + 20),
                                        random_bf16(random_main, 120, 128), data});
            end
        end
        wait_quiet();
    endtask

    // BACK-PRESSURE RUN
    task automatic run_backpressure();
        logic [31:0] maps [8];
        random_map(maps);
        configure(32'h0000_0701, 24'hFAC688, maps);
        peer_flags = 1'b1;
        peer_releases = 1'b1;
        peer_data = 1'b1;
        dsp_ready_percent = 40 + random_main.below(40);
        exp_ready_percent = 30 + random_main.below(50);
        cmb_ready_percent = 30 + random_main.below(50);
        token_valid_percent = 60 + random_main.below(40);
        receive_valid_percent = 60 + random_main.below(40);
        return_valid_percent = 60 + random_main.below(40);
        $display("readies dispatch %0d%% expert %0d%% combine %0d%%", dsp_ready_percent, exp_ready_percent,
                 cmb_ready_percent);
        enable_engines(3'b111);
        for (int i = 0; i < 24; i++) begin
            queue_round(random_main.below(3));
        end
        for (int group = 0; group < 4; group++) begin
            queue_shuffled_rows(4);
        end
        queue_workload_batch();
        wait_clk(800);

        // every engine disabled and enabled again in mid-traffic
        write_register(CTRL, 32'h0);
        wait_register(STATUS, 32'h7, 32'h7, 200);
        write_register(CTRL, 32'h7);
        wait_quiet();
        check_error_counts();
    endtask

    // RESET RUNS
    task automatic start_mixed_traffic();
        logic [31:0] maps [8];
        random_map(maps);
        configure(32'h0000_0702, 24'hFAC688, maps);
        peer_flags = 1'b1;
        peer_releases = 1'b1;
        peer_data = 1'b1;
        dsp_ready_percent = 80;
        exp_ready_percent = 80;
        cmb_ready_percent = 80;
        write_register(IRQ_ENABLE, 32'h4);
        enable_engines(3'b111);
    endtask

    task automatic queue_mixed_traffic();
        for (int i = 0; i < 12; i++) begin
            queue_round(random_main.below(3));
        end
        for (int group = 0; group < 3; group++) begin
            queue_shuffled_rows(4);
        end
    endtask

    task automatic run_core_reset();
        start_mixed_traffic();
        queue_mixed_traffic();
        wait_clk(300);
        core_reset(0.3, 10, 3'b111);
        queue_mixed_traffic();
        wait_quiet();
        check_error_counts();
    endtask

    // Phases near both clock edges included; every other reset falls in real traffic, whose outputs are judged.
    task automatic run_reset_phases();
        real phases [8];
        phases = '{0.02, 0.15, 0.3, 0.45, 0.5, 0.65, 0.8, 0.97};
        start_mixed_traffic();
        for (int i = 0; i < 8; i++) begin
            queue_mixed_traffic();
            for (int round_count = 0; round_count < 8; round_count++) begin
                queue_round(2);
            end
            wait_clk(120 + random_main.below(200));
            core_reset(phases[i], 5 + i % 4, 3'b111, i % 2 == 1);
            if (irq) begin
                fail("irq stayed high after IRQ_STATUS was cleared");
            end
        end
        $display("%0d of 8 core resets fell while token-in transferred", resets_in_transfer);
        if (resets_in_transfer < 8) begin
            fail("too few core resets fell while token-in transferred");
        end
        queue_mixed_traffic();
        wait_quiet();
        check_error_counts();
    endtask

    task automatic run_apb_reset();
        logic [31:0] maps [8];
        logic [31:0] value;
        start_mixed_traffic();
        queue_mixed_traffic();
        wait_clk(250);

        // Dispatch-out is held, so beats that dispatch accepted leave after the registers have their defaults,
        // and receive errors are counted in every cycle while the reset begins.
        dsp_ready_percent = 0;
        for (int i = 0; i < 40; i++) begin
            queue_type3();
        end
        receive_valid_percent = 100;
        wait_clk(20);

        // reset the registers alone while traffic flows
        @(posedge pclk);
        #1.1;
        presetn = 1'b0;
        repeat (3) begin
            @(posedge pclk);
        end
        @(negedge pclk);
        presetn = 1'b1;
        dispatch_error_base = dispatch_model.errors;
        receive_error_base = receive_model.errors;
        dispatch_irq_base = dispatch_model.errors;
        receive_irq_base = receive_model.errors;
        check_register(DEVICE, 32'h0000_FF00);
        check_register(CTRL, 32'd0);
        check_register(SLOT_BASE, 32'h00FA_C688);
        check_register(EXPERT_MAP, 32'h0302_0100);
        check_register(IRQ_ENABLE, 32'd0);
        if (irq) begin
            fail("irq is high after an APB reset");
        end

        // events that the core held when the reset began are lost, and the stopped receive engine makes none
        repeat (40) begin
            @(posedge pclk);
        end
        check_register(RCV_ERRORS, 32'd0);
        check_register(IRQ_STATUS, 32'd0, 32'h1);

        // engines stop at a boundary and everything accepted leaves
        dsp_ready_percent = 80;
        wait_register(STATUS, 32'h7, 32'h7, 400);
        wait_clk(40);
        if (dispatch_model.expected.size() != 0 || combine_model.expected.size() != 0) begin
            fail("accepted traffic did not leave after an APB reset");
        end

        // restart with the same settings, the core state having been kept
        for (int k = 0; k < 8; k++) begin
            maps[k] = map_registers[k];
        end
        configure(device_register, slot_base_register, maps);
        enable_engines(3'b111);
        wait_quiet();

        // Events held around the reset may be lost, so the counts start again from what the registers show.
        // Every event after that must be counted, which needs the handshake to have left its reset state.
        repeat (20) begin
            @(posedge pclk);
        end
        read_register(RCV_ERRORS, value);
        receive_error_base = receive_model.errors - int'(value[15:0]);
        read_register(DSP_ERRORS, value);
        dispatch_error_base = dispatch_model.errors - int'(value[15:0]);
        write_register(IRQ_STATUS, 32'h3);
        receive_irq_base = receive_model.errors;
        dispatch_irq_base = dispatch_model.errors;
        for (int i = 0; i < 10; i++) begin
            queue_type3();
        end
        queue_mixed_traffic();
        wait_quiet();
        check_error_counts();
    endtask

    // PROTOCOL RUN
    task automatic restart_engines(logic [31:0] device, logic [31:0] maps [8]);
        write_register(CTRL, 32'h0);
        wait_register(STATUS, 32'h7, 32'h7, 200);
        configure(device, 24'hFAC688, maps);
        enable_engines(3'b111);
    endtask

    task automatic wait_for(string what, ref int counter, input int target, input int cycles);
        for (int i = 0; i < cycles && counter < target; i++) begin
            @(posedge clk);
        end
        if (counter < target) begin
            fail($sformatf("%s: %0d of %0d after %0d cycles", what, counter, target, cycles));
        end
    endtask

    task automatic run_protocol();
        logic [31:0] maps [8];
        int          releases_before;
        int          chunks_before;
        int          round_ends_before;
        int          markers_before;
        logic [2:0]  senders [$];
        identity_map(maps);

        // Senders 2 and 6 and the own device 1 send token slot 5 to local expert 0 in one round. Every row
        // leaves with its own sender field, and only the own device's row comes back to return-in.
        configure(32'h0000_4601, 24'hFAC688, maps);
        peer_flags = 1'b0;
        peer_releases = 1'b0;
        peer_data = 1'b0;
        enable_engines(3'b111);
        route_expert_rows = 1'b1;
        queue_peer_chunk(3'd6, 1'b0, 1'b0, 4'b0001, -1, 5, 1);
        queue_peer_chunk(3'd2, 1'b0, 1'b0, 4'b0001, -1, 5, 1);
        queue_peer_chunk(3'd1, 1'b1, 1'b0, 4'b0001, -1, 5, 1);
        queue_flag(3'd6, 1'b0);
        queue_flag(3'd2, 1'b0);
        queue_flag(3'd1, 1'b0);
        wait_quiet();
        route_expert_rows = 1'b0;
        foreach (expert_headers[i]) begin
            if (expert_headers[i][11:7] != 5'd5 || expert_headers[i][1:0] != 2'd0) begin
                fail($sformatf("expert-out row %0d has header %h, expected token slot 5 at expert 0", i,
                               expert_headers[i]));
            end
            if (expert_headers[i][6:5] == 2'd0) begin
                senders.push_back(expert_headers[i][4:2]);
            end
        end
        if (senders.size() != 3 || senders[0] != 3'd1 || senders[1] != 3'd2 || senders[2] != 3'd6) begin
            fail($sformatf("expert-out rows of token slot 5 came from senders %p, expected 1, 2, 6", senders));
        end
        expect_equal("beats returned to device 2", rows_for_device[2], 4);
        expect_equal("beats returned to device 6", rows_for_device[6], 4);
        expect_equal("beats returned to the own device", rows_for_device[1], 4);
        expect_equal("combine beats of the own token", checked_combine, 8);

        // Peers fill both buffers of device 0 while its token-in holds the chunk that opens round 2 on
        // buffer 0. Both releases must still leave on dispatch-out, and the chunk waits for the peers.
        core_reset(0.5, 6, 3'b111);
        restart_engines(32'h0000_0B00, maps);
        releases_before = checked_releases;
        chunks_before = chunk_messages;
        queue_chunk({5'd20, 5'd13, 5'd5, 5'd0}, 5'd3);
        queue_marker();
        queue_chunk({5'd14, 5'd6, 5'd2, 5'd1}, 5'd4);
        queue_marker();
        queue_chunk({5'd15, 5'd7, 5'd3, 5'd2}, 5'd7);
        queue_peer_chunk(3'd1, 1'b0, 1'b0, 4'b0011);
        queue_peer_chunk(3'd3, 1'b0, 1'b0, 4'b1100);
        queue_peer_chunk(3'd1, 1'b0, 1'b1, 4'b0101);
        queue_flag(3'd1, 1'b0);
        queue_peer_chunk(3'd3, 1'b1, 1'b1, 4'b1010);
        queue_flag(3'd3, 1'b0);
        queue_flag(3'd1, 1'b1);
        queue_flag(3'd3, 1'b1);
        wait_for("releases sent while a round-opening chunk waits at token-in", checked_releases,
                 releases_before + 2, 600);
        expect_equal("chunk beats before the peers released buffer 0", chunk_messages, chunks_before + 8);
        if (!tok_valid || tok_ready) begin
            fail($sformatf("the chunk of round 2 is not held at token-in: valid %b, ready %b", tok_valid, tok_ready));
        end
        queue_release(3'd1, 1'b0);
        queue_release(3'd3, 1'b0);
        wait_for("chunk beats after the peers released buffer 0", chunk_messages, chunks_before + 12, 200);
        queue_marker();
        queue_flag(3'd1, 1'b0);
        queue_flag(3'd3, 1'b0);
        for (int device = 1; device < 4; device += 2) begin
            queue_release(3'(device), 1'b0);
            queue_release(3'(device), 1'b1);
        end
        wait_quiet();

        // Rounds without tokens still end with a round-end message, complete at every device and are released.
        peer_flags = 1'b1;
        peer_releases = 1'b1;
        peer_data = 1'b0;
        round_ends_before = round_end_messages;
        markers_before = markers_accepted;
        releases_before = checked_releases;
        for (int i = 0; i < 5; i++) begin
            queue_marker();
        end
        wait_quiet();
        expect_equal("markers accepted", markers_accepted, markers_before + 5);
        expect_equal("round-end messages of rounds without tokens", round_end_messages, round_ends_before + 5);
        expect_equal("releases of rounds without tokens", checked_releases, releases_before + 5);

        // A marker closes the round, so the chunk after it opens the next round in slot 0 of the other buffer.
        // A marker that opens a round waits for the releases like a chunk does.
        peer_data = 1'b1;
        queue_round(2);
        queue_chunk(random_experts(1'b1), 5'd30);
        queue_marker();
        queue_round(1);
        queue_round(0);
        wait_quiet();
        peer_releases = 1'b0;
        round_ends_before = round_end_messages;
        queue_marker();
        queue_marker();
        wait_for("round ends of rounds that the releases allow", round_end_messages, round_ends_before + 2, 400);
        queue_marker();
        wait_clk(300);
        expect_equal("round ends before the releases", round_end_messages, round_ends_before + 2);
        if (!tok_valid || tok_ready) begin
            fail($sformatf("the marker that opens a round is not held: valid %b, ready %b", tok_valid, tok_ready));
        end
        for (int device = 1; device < 4; device += 2) begin
            queue_release(3'(device), 1'b0);
            queue_release(3'(device), 1'b1);
        end
        wait_quiet();
        expect_equal("round ends after the releases", round_end_messages, round_ends_before + 3);
        check_error_counts();
    endtask

    // Every drain end asks for a release, also when the buffer drains again before its first release has left
    // because dispatch is inside a chunk. The device is alone, so its own flag completes a buffer.
    task automatic run_drain_twice();
        logic [31:0]  maps [8];
        logic [575:0] chunk_beats [4];
        logic         buffer;
        identity_map(maps);
        configure(32'h0000_0100, 24'hFAC688, maps);
        peer_flags = 1'b0;
        peer_releases = 1'b0;
        peer_data = 1'b0;
        enable_engines(3'b111);
        for (int beat = 0; beat < 4; beat++) begin
            chunk_beats[beat] = {token_route({5'd11, 5'd10, 5'd9, 5'd8}, 5'd21, 2'(beat), 1'b0),
                                 random_block(random_main)};
        end
        token_queue.push_back(chunk_beats[0]);
        token_queue.push_back(chunk_beats[1]);
        wait_token_queue_empty();
        buffer = 1'b1;
        for (int round = 0; round < 2; round++) begin
            queue_peer_chunk(3'd0, 1'(round), buffer, 4'b0101);
            queue_flag(3'd0, buffer);
            while (receive_queue.size() > 0 || receive_model.expected.size() > 0) begin
                @(posedge clk);
            end
            wait_clk(20);

            // the drain has ended, so the buffer is free although its release has not left
            receive_model.free(int'(buffer));
        end
        expect_equal("releases before the chunk ends", checked_releases, 0);
        token_queue.push_back(chunk_beats[2]);
        token_queue.push_back(chunk_beats[3]);
        wait_for("releases of a buffer drained twice behind one chunk", checked_releases, 2, 300);
        wait_clk(60);
        if (receive_model.releases.size() != 0 || dispatch_model.expected.size() != 0) begin
            fail($sformatf("%0d releases and %0d dispatch messages never left", receive_model.releases.size(),
                           dispatch_model.expected.size()));
        end
        check_error_counts();
    endtask

    // REGISTERS RUN
    task automatic run_registers();
        logic [31:0] maps [8];
        logic [31:0] value;
        int          burst;

        // defaults and unmapped addresses
        check_register(CTRL, 32'd0);
        check_register(STATUS, 32'h7);
        check_register(IRQ_ENABLE, 32'd0);
        check_register(DEVICE, 32'h0000_FF00);
        check_register(RCV_ERRORS, 32'd0);
        check_register(DSP_ERRORS, 32'd0);
        check_register(SLOT_BASE, 32'h00FA_C688);
        for (int k = 0; k < 8; k++) begin
            check_register(EXPERT_MAP + 12'(4 * k), {8'(4 * k + 3), 8'(4 * k + 2), 8'(4 * k + 1), 8'(4 * k)});
        end
        for (int i = 0; i < 5; i++) begin
            logic [11:0] unmapped;
            unmapped = (i == 0) ? 12'h01C : (i == 1) ? 12'h024 : (i == 2) ? 12'h03C : (i == 3) ? 12'h060 : 12'hFFC;
            read_register(unmapped, value, 1'b1);
            expect_equal("unmapped read", value, 32'd0);
            write_register(unmapped, 32'hFFFF_FFFF, 1'b1);
        end

        // writes and read-back
        random_map(maps);
        configure(32'h0000_0F03, 24'h123456, maps);
        check_register(DEVICE, 32'h0000_0F03, 32'h0000_FF07);
        check_register(SLOT_BASE, 32'h0012_3456, 32'h00FF_FFFF);
        for (int k = 0; k < 8; k++) begin
            check_register(EXPERT_MAP + 12'(4 * k), maps[k], 32'h1F1F_1F1F);
        end
        write_register(IRQ_ENABLE, 32'h5);
        check_register(IRQ_ENABLE, 32'h5, 32'h7);

        // refused writes
        write_register(CTRL, 32'h1);
        write_register(EXPERT_MAP + 12'h4, 32'h0101_0101, 1'b1);
        write_register(DEVICE, 32'h0000_FF00, 1'b1);
        write_register(SLOT_BASE, 32'h00FA_C688);
        write_register(CTRL, 32'h2);
        write_register(SLOT_BASE, 32'h0000_0000, 1'b1);
        wait_register(STATUS, 32'h1, 32'h1, 50);
        write_register(EXPERT_MAP + 12'h4, maps[1]);
        write_register(CTRL, 32'h4);
        write_register(DEVICE, 32'h0000_0F03, 1'b1);
        write_register(CTRL, 32'h0);
        wait_register(STATUS, 32'h7, 32'h7, 50);
        check_register(SLOT_BASE, 32'h00FA_C688, 32'h00FF_FFFF);
        check_register(EXPERT_MAP + 12'h4, maps[1], 32'h1F1F_1F1F);
        check_register(DEVICE, 32'h0000_0F03, 32'h0000_FF07);

        // map writes in the transfer right after an enable is set, and after an enable set and cleared at once
        apb_pair(CTRL, 32'h1, EXPERT_MAP + 12'h8, 32'h1F1F_1F1F, 1'b1);
        check_register(EXPERT_MAP + 12'h8, maps[2], 32'h1F1F_1F1F);
        apb_pair(CTRL, 32'h3, SLOT_BASE, 32'h0000_0000, 1'b1);
        check_register(SLOT_BASE, 32'h00FA_C688, 32'h00FF_FFFF);
        apb_pair(CTRL, 32'h7, DEVICE, 32'h0000_FF05, 1'b1);
        check_register(DEVICE, 32'h0000_0F03, 32'h0000_FF07);
        wait_register(STATUS, 32'h0, 32'h7, 50);
        apb_pair(CTRL, 32'h6, EXPERT_MAP + 12'h8, 32'h1F1F_1F1F, 1'b1);
        check_register(EXPERT_MAP + 12'h8, maps[2], 32'h1F1F_1F1F);
        write_register(CTRL, 32'h0);
        wait_register(STATUS, 32'h7, 32'h7, 50);
        apb_pair(CTRL, 32'h1, CTRL, 32'h0, 1'b1, EXPERT_MAP + 12'h8, 32'h1F1F_1F1F);
        check_register(EXPERT_MAP + 12'h8, maps[2], 32'h1F1F_1F1F);
        wait_register(STATUS, 32'h7, 32'h7, 50);
        write_register(EXPERT_MAP + 12'h8, maps[2]);
        configure(32'h0000_0803, 24'hFAC688, maps);

        // disable, then a map write while dispatch holds beats behind a low dsp_ready
        dsp_ready_percent = 0;
        enable_engines(3'b111);
        check_register(STATUS, 32'h0, 32'h7);
        queue_round(1);
        wait_token_queue_empty();
        wait_clk(30);
        write_register(CTRL, 32'h6);
        wait_clk(30);
        write_register(EXPERT_MAP, 32'h0000_0000, 1'b1);
        check_register(EXPERT_MAP, maps[0], 32'h1F1F_1F1F);
        check_register(STATUS, 32'h0, 32'h1);
        dsp_ready_percent = 100;
        wait_register(STATUS, 32'h1, 32'h1, 100);
        maps[0] = 32'h0102_0300;
        write_register(EXPERT_MAP, maps[0]);
        dispatch_model.load(device_register, maps);
        map_registers[0] = maps[0];
        write_register(CTRL, 32'h7);
        wait_clk(12);
        queue_chunk({5'd3, 5'd2, 5'd1, 5'd0}, 5'd11);
        queue_chunk({5'd11, 5'd10, 5'd9, 5'd8}, 5'd12);
        queue_marker();
        wait_quiet();

        // event bursts in consecutive cycles, on both counters at once
        for (burst = 0; burst < 7; burst++) begin
            queue_type3();
            token_queue.push_back({token_route(20'd0, 5'd0, 2'(1 + burst % 3), 1'b0), 512'd0});
        end
        wait_quiet();
        write_register(IRQ_ENABLE, 32'h3);
        check_error_counts();
        if (!irq) begin
            fail("irq is low with error status enabled");
        end
        write_register(IRQ_STATUS, 32'h1);
        receive_irq_base = receive_model.errors;
        check_register(IRQ_STATUS, 32'h2, 32'h3);
        if (!irq) begin
            fail("irq fell with a dispatch error still pending");
        end
        write_register(IRQ_STATUS, 32'h2);
        dispatch_irq_base = dispatch_model.errors;
        check_register(IRQ_STATUS, 32'h0, 32'h3);
        repeat (2) begin
            @(posedge pclk);
        end
        if (irq) begin
            fail("irq stayed high after IRQ_STATUS was cleared");
        end

        // counters saturate
        for (int i = 0; i < 65540; i++) begin
            queue_type3();
            token_queue.push_back({token_route(20'd0, 5'd0, 2'd1, 1'b0), 512'd0});
        end
        wait_quiet();
        check_error_counts();
    endtask

    // MAIN
    initial begin
        test_name = "workload";
        seed = 1;
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        failures = 0;
        cycle = 0;
        random_main = new(64'(seed) * 64'd1_000_003 + 64'd11);
        random_token = new(64'(seed) * 64'd7 + 64'd5);
        random_receive = new(64'(seed) * 64'd13 + 64'd3);
        random_return = new(64'(seed) * 64'd17 + 64'd7);
        random_ready = new(64'(seed) * 64'd19 + 64'd1);
        random_peer = new(64'(seed) * 64'd23 + 64'd9);
        dispatch_model = new();
        receive_model = new();
        combine_model = new();

        rst_n = 1'b0;
        presetn = 1'b0;
        scan_en = 1'b0;
        scan_in = 16'd0;
        tok_valid = 1'b0;
        tok_data = 512'd0;
        tok_route = 64'd0;
        rcv_valid = 1'b0;
        rcv_data = 256'd0;
        rcv_scale = 8'd0;
        rcv_header = 32'd0;
        ret_valid = 1'b0;
        ret_data = 256'd0;
        ret_header = 32'd0;
        dsp_ready = 1'b1;
        exp_ready = 1'b1;
        cmb_ready = 1'b1;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
        apb_paddr = 12'd0;
        apb_pwdata = 32'd0;
        apb_busy = 1'b0;
        token_valid_percent = 100;
        receive_valid_percent = 100;
        return_valid_percent = 100;
        dsp_ready_percent = 100;
        exp_ready_percent = 100;
        cmb_ready_percent = 100;
        hold_valids_high = 1'b0;
        reset_window = 1'b0;
        edges_since_fall = 0;
        token_presenting = 1'b0;
        source_expected_beat = 0;
        token_real = 1'b0;
        receive_presenting = 1'b0;
        receive_real = 1'b0;
        return_presenting = 1'b0;
        return_real = 1'b0;
        own_device = 3'd0;
        active_devices = 8'hFF;
        device_register = 32'h0000_FF00;
        slot_base_register = 24'hFAC688;
        identity_map(map_registers);
        peer_flags = 1'b0;
        peer_releases = 1'b0;
        peer_data = 1'b0;
        file_check = 1'b0;
        release_check_relaxed = 1'b0;
        dispatch_in_chunk = 1'b0;
        releases_seen[0] = 0;
        releases_seen[1] = 0;
        releases_waited[0] = 0;
        releases_waited[1] = 0;
        chunk_messages = 0;
        dispatch_error_base = 0;
        receive_error_base = 0;
        dispatch_irq_base = 0;
        receive_irq_base = 0;
        checked_dispatch = 0;
        checked_releases = 0;
        checked_expert = 0;
        checked_combine = 0;
        round_end_messages = 0;
        markers_accepted = 0;
        judge_window = 1'b0;
        readies_must_be_low = 1'b0;
        resets_in_transfer = 0;
        route_expert_rows = 1'b0;
        for (int device = 0; device < 8; device++) begin
            rows_for_device[device] = 0;
        end
        latency = -1;
        latency_low = 0;
        latency_high = 0;
        last_dsp_ready_low = -100;
        first_return_cycle = 0;
        last_return_cycle = 0;
        returned_beats = 0;
        measure_returns = 1'b0;

        check_against_python();

        // power-on reset, APB domain released first; outputs are judged only once the reset has acted
        reset_window = 1'b1;
        edges_since_fall = -8;
        repeat (6) begin
            @(posedge pclk);
        end
        #0.7;
        presetn = 1'b1;
        repeat (2) begin
            @(posedge pclk);
        end
        #0.31;
        rst_n = 1'b1;
        reset_window = 1'b0;
        wait_clk(20);
        write_register(IRQ_STATUS, 32'h7);

        case (test_name)
            "workload": run_workload();
            "dispatch": run_dispatch();
            "receive": run_receive();
            "combine": run_combine();
            "backpressure": run_backpressure();
            "core_reset": run_core_reset();
            "reset_phases": run_reset_phases();
            "apb_reset": run_apb_reset();
            "registers": run_registers();
            "protocol": run_protocol();
            "drain_twice": run_drain_twice();
            default: fail($sformatf("unknown test %s", test_name));
        endcase

        if (dispatch_file.size() + receive_file.size() + combine_file.size() != 0) begin
            fail("messages of the Python model are left unchecked");
        end
        if (latency >= 0 && latency_low != latency_high) begin
            fail($sformatf("dispatch latency varied from %0d to %0d cycles", latency_low, latency_high));
        end
        $display("test %s: %0d cycles, checked %0d dispatch messages, %0d releases, %0d expert rows, %0d combine beats",
                 test_name, cycle, checked_dispatch, checked_releases, checked_expert, checked_combine);
        $display("%0d dispatch errors and %0d receive errors in the model, %0d mismatches", dispatch_model.errors,
                 receive_model.errors, failures);
        if (failures == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
