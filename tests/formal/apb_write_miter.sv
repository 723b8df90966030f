// APB register file beside a reference copy that takes the complement of one chosen write's data.
module apb_write_miter #(
    parameter bit CHECK_REFUSAL  = 1'b0,          // busy refusal of the maps instead of the write outcome
    parameter int CORE_BUSY_EDGE = 0,             // edge after an enable's rise with idle_async low, 0 for free
    parameter bit CHECK_HOLD     = 1'b0           // start hold instead of the write outcome, with START_HOLD
) (
    input  logic        pclk,
    input  logic        reset_in_n,               // presetn at the rising edge
    input  logic        reset_pulse,              // presetn fell and rose again since the edge before
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [11:0] apb_paddr,
    input  logic [31:0] apb_pwdata,
    input  logic        choose,                   // check the write whose setup phase ends at this edge
    input  logic [2:0]  idle_async,
    input  logic        event_valid,
    input  logic [7:0]  event_protocol_errors,
    input  logic [7:0]  event_sequence_errors,
    input  logic        core_in_reset
);

    localparam logic [9:0] WORD_CTRL       = 10'h000;
    localparam logic [9:0] WORD_IRQ_ENABLE = 10'h003;
    localparam logic [9:0] WORD_DEVICE     = 10'h004;
    localparam logic [9:0] WORD_SLOT_BASE  = 10'h008;
    localparam logic [6:0] WORD_EXPERT_MAP = 7'h02;

    logic          reset_ready_n;
    logic          reset_state_n;
`ifdef START_HOLD
    logic          reset_early_n;
    logic          start_allowed;
    logic          reference_start_allowed;
    logic [5:0]    low_history;
    logic [5:0]    pulse_history;
    logic [5:0]    seen_history;
    logic          hold;
`endif

    logic [31:0]   apb_prdata;
    logic          apb_pready;
    logic          apb_pslverr;
    logic          irq;
    logic [2:0]    enable;
    logic [159:0]  expert_map;
    logic [2:0]    device_id;
    logic [7:0]    active_devices;
    logic [23:0]   slot_base;

    logic [31:0]   reference_pwdata;
    logic [31:0]   reference_prdata;
    logic          reference_pready;
    logic          reference_pslverr;
    logic          reference_irq;
    logic [2:0]    reference_enable;
    logic [159:0]  reference_expert_map;
    logic [2:0]    reference_device_id;
    logic [7:0]    reference_active_devices;
    logic [23:0]   reference_slot_base;

    logic [2:0]    start_count;
    logic          setup;
    logic          access;
    logic          access_due;
    logic          setup_write;
    logic [11:0]   setup_address;
    logic [31:0]   setup_data;
    logic [9:0]    word;
    logic          writable;
    logic          chosen_setup;
    logic          chosen_access;
    logic          chosen_before;
    logic          checking;
    logic          check_completed;
    logic [9:0]    check_word;
    logic [31:0]   check_data;
    logic [31:0]   field_mask;
    logic [31:0]   register_value;
    logic [31:0]   reference_value;
    logic [2:0]    enable_before;
    logic [2:0]    started_unseen;
    logic [2:0]    unseen_carried;
    logic [2:0]    check_engines;
    logic          allowed;
    logic          check_allowed;
    logic          taken;
    logic [2:0]    rose_before;
    logic [2:0]    fresh;

    initial begin
        start_count = 3'd0;
        access_due = 1'b0;
        chosen_access = 1'b0;
        chosen_before = 1'b0;
        checking = 1'b0;
        unseen_carried = 3'b000;
    end

    // RESET
    // reset_pulse is wired to the first stage by prepare.py, because no port of the synchronizer reaches it.
    dce_reset_sync u_reset (
        .clk           (pclk),
        .reset_in_n    (reset_in_n),
        .reset_ready_n (reset_ready_n),
        .reset_state_n (reset_state_n)
`ifdef START_HOLD
        ,
        .reset_early_n (reset_early_n)
`endif
    );

    // The model starts with four edges of presetn low, which clear the synchronizer and both copies.
    always_ff @(posedge pclk) begin
        if (start_count != 3'd4) begin
            start_count <= start_count + 3'd1;
        end
    end

    always_comb begin
        if (start_count != 3'd4) begin
            assume (!reset_in_n);
        end
    end

    // APB PROTOCOL
    // An access phase follows every setup phase and nothing else, with the same direction and address, and a
    // write keeps its data.
    assign setup = apb_psel && !apb_penable;
    assign access = apb_psel && apb_penable;

    always_ff @(posedge pclk) begin
        access_due <= setup;
        setup_write <= apb_pwrite;
        setup_address <= apb_paddr;
        setup_data <= apb_pwdata;
    end

    always_comb begin
        assume (access == access_due);
        if (access_due) begin
            assume (apb_pwrite == setup_write);
            assume (apb_paddr == setup_address);
            if (setup_write) begin
                assume (apb_pwdata == setup_data);
            end
        end
    end

    // CHOSEN WRITE
    // One write to a read-write register may be chosen once the start is over. The reference copy
    // takes the complement of its data in both phases and the same inputs otherwise.
    assign word = apb_paddr[11:2];
    assign writable = (word == WORD_CTRL) || (word == WORD_IRQ_ENABLE) || (word == WORD_DEVICE)
                   || (word == WORD_SLOT_BASE) || (word[9:3] == WORD_EXPERT_MAP);
    assign chosen_setup = choose && setup && apb_pwrite && writable && !chosen_before && (start_count == 3'd4);
    assign reference_pwdata = (chosen_setup || chosen_access) ? ~apb_pwdata : apb_pwdata;

    always_ff @(posedge pclk) begin
        chosen_access <= chosen_setup;
        chosen_before <= chosen_before || chosen_setup;
        checking <= chosen_access;
        if (chosen_access) begin
            check_completed <= !apb_pslverr;
            check_word <= word;
            check_data <= apb_pwdata;
        end
    end

    // ENGINES
    // An engine is started unseen from the edge at which its enable rises until STATUS has shown it busy.
    // The monitor starts clear when the start is over and no reset clears it.
    always_ff @(posedge pclk) begin
        enable_before <= enable;
        if (start_count != 3'd4) begin
            unseen_carried <= 3'b000;
        end else begin
            unseen_carried <= started_unseen & (u_regs.idle_view | fresh);
        end
    end

    assign started_unseen = (enable & ~enable_before) | unseen_carried;

    // STATUS reflects idle_async sampled after the rise only from two edges after it.
    always_ff @(posedge pclk) rose_before <= enable & ~enable_before;
    assign fresh = (enable & ~enable_before) | rose_before;

    // The core sees an enable and reports busy within four clk cycles (3.6 ns at 909 ps), so idle_async is
    // low by the first pclk edge after the one that set the enable, and it stays low while the enable is
    // high. A later edge is kept as a weaker model to show what the assumption carries.
    always_comb begin
        if (CORE_BUSY_EDGE == 1) begin
            assume ((enable & idle_async) == 3'b000);
        end else if (CORE_BUSY_EDGE == 2) begin
            assume ((enable_before & idle_async) == 3'b000);
        end
    end

    // The engines whose enables and idle state a write depends on. DEVICE depends on all three, SLOT_BASE on
    // receive and the maps on dispatch.
    always_comb begin
        check_engines = 3'b000;
        if (word == WORD_DEVICE) begin
            check_engines = 3'b111;
        end else if (word == WORD_SLOT_BASE) begin
            check_engines = 3'b010;
        end else if (word[9:3] == WORD_EXPERT_MAP) begin
            check_engines = 3'b001;
        end
    end

    assign allowed = ((enable | ~u_regs.idle_view | started_unseen) & check_engines) == 3'b000;

    always_ff @(posedge pclk) begin
        if (chosen_setup) begin
            check_allowed <= allowed;
        end
    end

    // REGISTER FILES
    // The register file of Release 1.2 has no reset_ready_n port, and .* leaves that signal unconnected there.
    dce_apb_regs u_regs (.*);

    dce_apb_regs u_reference (
        .*,
        .apb_pwdata     (reference_pwdata),
        .apb_prdata     (reference_prdata),
        .apb_pready     (reference_pready),
        .apb_pslverr    (reference_pslverr),
        .irq            (reference_irq),
        .enable         (reference_enable),
        .expert_map     (reference_expert_map),
        .device_id      (reference_device_id),
        .active_devices (reference_active_devices),
        .slot_base      (reference_slot_base)
`ifdef START_HOLD
        ,
        .start_allowed  (reference_start_allowed)
`endif
    );

    // CHECKED REGISTER
    // The fields that a write sets, as a read returns them.
    always_comb begin
        field_mask = 32'h0000_0000;
        register_value = 32'h0000_0000;
        reference_value = 32'h0000_0000;
        case (check_word)
            WORD_CTRL: begin
                field_mask = 32'h0000_0007;
                register_value[2:0] = enable;
                reference_value[2:0] = reference_enable;
            end
            WORD_IRQ_ENABLE: begin
                field_mask = 32'h0000_0007;
                register_value[2:0] = u_regs.irq_enable;
                reference_value[2:0] = u_reference.irq_enable;
            end
            WORD_DEVICE: begin
                field_mask = 32'h0000_FF07;
                register_value[2:0] = device_id;
                register_value[15:8] = active_devices;
                reference_value[2:0] = reference_device_id;
                reference_value[15:8] = reference_active_devices;
            end
            WORD_SLOT_BASE: begin
                field_mask = 32'h00FF_FFFF;
                register_value[23:0] = slot_base;
                reference_value[23:0] = reference_slot_base;
            end
            default: begin
                field_mask = 32'h1F1F_1F1F;
                for (int e = 0; e < 32; e++) begin
                    if (check_word[2:0] == 3'(e / 4)) begin
                        register_value[8*(e%4) +: 5] = expert_map[5*e +: 5];
                        reference_value[8*(e%4) +: 5] = reference_expert_map[5*e +: 5];
                    end
                end
            end
        endcase
    end

    // WRITE OUTCOME
    // At the edge that ends the access phase the write completes without apb_pslverr exactly when each
    // copy's register then holds the data that copy was given. A write to DEVICE, SLOT_BASE or a map takes
    // effect only if, in its setup phase, STATUS showed its engines idle, none of them was started unseen and
    // their enables were clear.
    assign taken = (register_value == (check_data & field_mask)) && (reference_value == (~check_data & field_mask));

    always_comb begin
        if (checking && !CHECK_HOLD) begin
            if (CHECK_REFUSAL) begin
                assert (!taken || check_allowed);
            end else begin
                assert (check_completed == taken);
            end
        end
    end

`ifdef START_HOLD
    // START HOLD
    // The engines must not start from P2 of a presetn pulse to P(m+5), m being the edges at which presetn is
    // low. After an edge at which presetn is low the hold lasts four more edges, and after one that follows
    // a pulse between two edges three more. It begins one edge after the first such edge.
    initial begin
        low_history = 6'b000000;
        pulse_history = 6'b000000;
    end

    always_ff @(posedge pclk) begin
        low_history <= {low_history[4:0], !reset_in_n};
        pulse_history <= {pulse_history[4:0], reset_pulse};
    end

    assign seen_history = low_history | pulse_history;

    always_comb begin
        hold = 1'b0;
        for (int k = 0; k <= 4; k++) begin
            if (low_history[k] && (k >= 1 || seen_history[k + 1])) begin
                hold = 1'b1;
            end
        end
        for (int k = 0; k <= 3; k++) begin
            if (pulse_history[k] && (k >= 1 || seen_history[k + 1])) begin
                hold = 1'b1;
            end
        end
    end

    // The hold is exact, so a start is also allowed again at P(m+5).
    always_comb begin
        if (CHECK_HOLD && start_count == 3'd4) begin
            assert (start_allowed == !hold);
        end
    end
`endif

endmodule
