// Expert-out register with a two-entry queue that absorbs the reads in flight.
module dce_receive_output (
    input  logic         clk,
    input  logic         reset_ready_n,
    input  logic         reset_state_n,
    input  logic         scan_en,
    input  logic         read_valid,
    input  logic [31:0]  read_buffer,         // one copy for each 8 data bits
    input  logic [255:0] read_data_0,
    input  logic [255:0] read_data_1,
    input  logic [7:0]   read_scale,
    input  logic [14:0]  read_header,
    output logic [1:0]   held_beats,
    output logic [255:0] exp_data,
    output logic [7:0]   exp_scale,
    output logic [15:0]  exp_header,
    output logic         exp_valid,
    input  logic         exp_ready
);

    localparam int WIDTH = 279;               // data, scale and header bits 14:0
    localparam int GROUPS = 35;               // 8 bits each, the last one 7

    logic [WIDTH-1:0] arriving;
    logic [WIDTH-1:0] queue_0;
    logic [WIDTH-1:0] queue_1;
    logic [WIDTH-1:0] held;
    logic        queue_clk [2];
    logic        held_clk;
    logic        write_pointer;
    logic        read_pointer [GROUPS];        // copies, one for each group
    logic        queue_nonempty [GROUPS];      // copies, one for each group
    logic [1:0]  queue_count;
    logic [1:0]  queue_count_next;
    logic        output_free;
    logic        take_queue;
    logic        take_arrival;
    logic        push;
    logic        held_load;

    // ARRIVING BEAT
    for (genvar h = 0; h < 32; h++) begin : g_arriving
        assign arriving[8 * h +: 8] = read_buffer[h] ? read_data_1[8 * h +: 8] : read_data_0[8 * h +: 8];
    end

    assign arriving[278:256] = {read_header, read_scale};

    // HANDSHAKE DECISIONS
    assign output_free = !exp_valid || exp_ready;
    assign take_queue = output_free && (queue_count != 2'd0);
    assign take_arrival = output_free && (queue_count == 2'd0) && read_valid;
    assign push = read_valid && !take_arrival;
    assign held_load = take_queue || take_arrival;

    always_comb begin
        queue_count_next = queue_count;
        if (push && !take_queue) begin
            queue_count_next = queue_count + 2'd1;
        end else if (take_queue && !push) begin
            queue_count_next = queue_count - 2'd1;
        end
    end

    // QUEUE ENTRIES
    // Every arriving beat is written at the write pointer. It only counts as queued
    // when it did not go straight to the output register.
    dce_clock_gate u_queue_gate_0 (
        .clk         (clk),
        .enable      (read_valid && !write_pointer),
        .test_enable (scan_en),
        .gated_clk   (queue_clk[0])
    );

    dce_clock_gate u_queue_gate_1 (
        .clk         (clk),
        .enable      (read_valid && write_pointer),
        .test_enable (scan_en),
        .gated_clk   (queue_clk[1])
    );

    always_ff @(posedge queue_clk[0]) begin
        queue_0 <= arriving;
    end

    always_ff @(posedge queue_clk[1]) begin
        queue_1 <= arriving;
    end

    // OUTPUT REGISTER
    dce_clock_gate u_held_gate (
        .clk         (clk),
        .enable      (held_load),
        .test_enable (scan_en),
        .gated_clk   (held_clk)
    );

    for (genvar g = 0; g < GROUPS; g++) begin : g_held
        localparam int LOW = 8 * g;
        localparam int BITS = (g == GROUPS - 1) ? WIDTH - LOW : 8;

        always_ff @(posedge held_clk) begin
            if (!queue_nonempty[g]) begin
                held[LOW +: BITS] <= arriving[LOW +: BITS];
            end else if (read_pointer[g]) begin
                held[LOW +: BITS] <= queue_1[LOW +: BITS];
            end else begin
                held[LOW +: BITS] <= queue_0[LOW +: BITS];
            end
        end
    end

    assign exp_data = held[255:0];
    assign exp_scale = held[263:256];
    assign exp_header = {1'b0, held[278:264]};

    // QUEUE STATE
    always_ff @(posedge clk) begin
        if (!reset_state_n) begin
            write_pointer <= 1'b0;
            queue_count <= '0;
            for (int g = 0; g < GROUPS; g++) begin
                read_pointer[g] <= 1'b0;
                queue_nonempty[g] <= 1'b0;
            end
        end else begin
            if (push) begin
                write_pointer <= !write_pointer;
            end
            queue_count <= queue_count_next;
            for (int g = 0; g < GROUPS; g++) begin
                if (take_queue) begin
                    read_pointer[g] <= !read_pointer[g];
                end
                queue_nonempty[g] <= (queue_count_next != 2'd0);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_ready_n) begin
            exp_valid <= 1'b0;
        end else begin
            exp_valid <= held_load || !output_free;
        end
    end

    assign held_beats = {1'b0, exp_valid} + queue_count;

endmodule
