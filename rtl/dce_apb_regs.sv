// APB register file for the enables, maps, interrupts and error counts.
module dce_apb_regs (
    input  logic         pclk,
    input  logic         reset_state_n,

    // APB SLAVE
    input  logic         apb_psel,
    input  logic         apb_penable,
    input  logic         apb_pwrite,
    input  logic [11:0]  apb_paddr,
    input  logic [31:0]  apb_pwdata,
    output logic [31:0]  apb_prdata,
    output logic         apb_pready,
    output logic         apb_pslverr,
    output logic         irq,

    // CONFIGURATION TO THE CORE
    output logic [2:0]   enable,                  // dispatch, receive, combine
    output logic [159:0] expert_map,
    output logic [2:0]   device_id,
    output logic [7:0]   active_devices,
    output logic [23:0]  slot_base,

    // STATUS AND EVENTS FROM THE CORE
    input  logic [2:0]   idle_async,              // dispatch, receive, combine
    input  logic         event_valid,
    input  logic [7:0]   event_protocol_errors,
    input  logic [7:0]   event_sequence_errors,
    input  logic         core_in_reset
);

    localparam logic [9:0] WORD_CTRL       = 10'h000;
    localparam logic [9:0] WORD_STATUS     = 10'h001;
    localparam logic [9:0] WORD_IRQ_STATUS = 10'h002;
    localparam logic [9:0] WORD_IRQ_ENABLE = 10'h003;
    localparam logic [9:0] WORD_DEVICE     = 10'h004;
    localparam logic [9:0] WORD_RCV_ERRORS = 10'h005;
    localparam logic [9:0] WORD_DSP_ERRORS = 10'h006;
    localparam logic [9:0] WORD_SLOT_BASE  = 10'h008;
    localparam logic [6:0] WORD_EXPERT_MAP = 7'h02;   // words 0x10 to 0x17

    logic [9:0]  word;
    logic [2:0]  map_index;
    logic        setup;
    logic        write;
    logic [31:0] read_value;
    logic        mapped;
    logic        refused;
    logic        error;

    logic [2:0]  idle_view;
    logic [2:0]  start_pending;
    logic [2:0]  engine_idle;
    logic [2:0]  irq_status;
    logic [2:0]  irq_enable;
    logic [2:0]  irq_set;
    logic [2:0]  irq_clear;
    logic [15:0] protocol_error_count;
    logic [15:0] sequence_error_count;
    logic [16:0] protocol_error_sum;
    logic [16:0] sequence_error_sum;

    assign apb_pready = 1'b1;

    assign word = apb_paddr[11:2];
    assign map_index = word[2:0];
    assign setup = apb_psel && !apb_penable;

    // The decision taken in the setup phase and held in apb_pslverr also gates the write.
    assign write = apb_psel && apb_penable && apb_pwrite && !apb_pslverr;

    // ENGINE IDLE AS SEEN FROM PCLK
    dce_sync #(
        .WIDTH (3)
    ) u_idle_sync (
        .clk      (pclk),
        .async_in (idle_async),
        .sync_out (idle_view)
    );

    // An enable that was just set may not have reached the core yet, so the engine
    // counts as busy until the core has reported it not idle at least once.
    always_ff @(posedge pclk) begin
        if (!reset_state_n) begin
            start_pending <= 3'b000;
        end else if (write && word == WORD_CTRL) begin
            start_pending <= apb_pwdata[2:0] | (start_pending & idle_view);
        end else begin
            start_pending <= start_pending & idle_view;
        end
    end

    assign engine_idle = idle_view & ~start_pending;

    // ADDRESS DECODE AND READ MULTIPLEXER
    always_comb begin
        read_value = 32'h0000_0000;
        mapped = 1'b1;
        refused = 1'b0;
        case (word)
            WORD_CTRL: begin
                read_value[2:0] = enable;
            end
            WORD_STATUS: begin
                read_value[2:0] = idle_view;
            end
            WORD_IRQ_STATUS: begin
                read_value[2:0] = irq_status;
            end
            WORD_IRQ_ENABLE: begin
                read_value[2:0] = irq_enable;
            end
            WORD_DEVICE: begin
                read_value[2:0] = device_id;
                read_value[15:8] = active_devices;
                refused = (enable != 3'b000) || (engine_idle != 3'b111);
            end
            WORD_RCV_ERRORS: begin
                read_value[15:0] = protocol_error_count;
            end
            WORD_DSP_ERRORS: begin
                read_value[15:0] = sequence_error_count;
            end
            WORD_SLOT_BASE: begin
                read_value[23:0] = slot_base;
                refused = enable[1] || !engine_idle[1];
            end
            default: begin
                if (word[9:3] == WORD_EXPERT_MAP) begin
                    for (int e = 0; e < 32; e++) begin
                        if (map_index == 3'(e / 4)) begin
                            read_value[8*(e%4) +: 5] = expert_map[5*e +: 5];
                        end
                    end
                    refused = enable[0] || !engine_idle[0];
                end else begin
                    mapped = 1'b0;
                end
            end
        endcase
    end

    // A read during the reset returns the defaults that the registers hold, and a
    // write then is refused, since the reset would drop it.
    assign error = !mapped || (apb_pwrite && (refused || !reset_state_n));

    // RESPONSE FLOPS
    always_ff @(posedge pclk) begin
        apb_pslverr <= setup && error;
    end

    always_ff @(posedge pclk) begin
        if (setup) begin
            apb_prdata <= error ? 32'h0000_0000 : read_value;
        end
    end

    // CONTROL REGISTERS
    always_ff @(posedge pclk) begin
        if (!reset_state_n) begin
            enable <= 3'b000;
            irq_enable <= 3'b000;
        end else begin
            if (write && word == WORD_CTRL) begin
                enable <= apb_pwdata[2:0];
            end
            if (write && word == WORD_IRQ_ENABLE) begin
                irq_enable <= apb_pwdata[2:0];
            end
        end
    end

    // MAPS
    always_ff @(posedge pclk) begin
        if (!reset_state_n) begin
            device_id <= 3'd0;
            active_devices <= 8'hFF;
            slot_base <= 24'hFAC688;
        end else begin
            if (write && word == WORD_DEVICE) begin
                device_id <= apb_pwdata[2:0];
                active_devices <= apb_pwdata[15:8];
            end
            if (write && word == WORD_SLOT_BASE) begin
                slot_base <= apb_pwdata[23:0];
            end
        end
    end

    // Every entry has a constant position, and the word index only enables its write, because
    // a part select at a variable position was read differently by the tools.
    always_ff @(posedge pclk) begin
        if (!reset_state_n) begin
            for (int e = 0; e < 32; e++) begin
                expert_map[5*e +: 5] <= 5'(e);
            end
        end else if (write && word[9:3] == WORD_EXPERT_MAP) begin
            for (int e = 0; e < 32; e++) begin
                if (map_index == 3'(e / 4)) begin
                    expert_map[5*e +: 5] <= apb_pwdata[8*(e%4) +: 5];
                end
            end
        end
    end

    // ERROR COUNTS
    assign protocol_error_sum = {1'b0, protocol_error_count} + {9'd0, event_protocol_errors};
    assign sequence_error_sum = {1'b0, sequence_error_count} + {9'd0, event_sequence_errors};

    always_ff @(posedge pclk) begin
        if (!reset_state_n) begin
            protocol_error_count <= 16'h0000;
            sequence_error_count <= 16'h0000;
        end else if (event_valid) begin
            protocol_error_count <= protocol_error_sum[16] ? 16'hFFFF : protocol_error_sum[15:0];
            sequence_error_count <= sequence_error_sum[16] ? 16'hFFFF : sequence_error_sum[15:0];
        end
    end

    // INTERRUPTS
    assign irq_set[0] = event_valid && (event_protocol_errors != 8'd0);
    assign irq_set[1] = event_valid && (event_sequence_errors != 8'd0);
    assign irq_set[2] = core_in_reset;
    assign irq_clear = (write && word == WORD_IRQ_STATUS) ? apb_pwdata[2:0] : 3'b000;

    // A new event wins over a clear in the same cycle.
    always_ff @(posedge pclk) begin
        if (!reset_state_n) begin
            irq_status <= 3'b000;
        end else begin
            irq_status <= (irq_status & ~irq_clear) | irq_set;
        end
    end

    always_ff @(posedge pclk) begin
        if (!reset_state_n) begin
            irq <= 1'b0;
        end else begin
            irq <= (irq_status & irq_enable) != 3'b000;
        end
    end

endmodule
