// Combine unit: returned rows times their gates, accumulated in FP32 banks and sent out as BF16.
module dce_combine #(
    parameter int COMBINE_LANES = 8
) (
    input  logic         clk,
    input  logic         reset_ready_n,
    input  logic         reset_state_n,
    input  logic         scan_en,
    input  logic         run,
    output logic         idle,
    input  logic [255:0] ret_data,
    input  logic [31:0]  ret_header,
    input  logic         ret_valid,
    output logic         ret_ready,
    output logic [255:0] cmb_data,
    output logic [15:0]  cmb_header,
    output logic         cmb_valid,
    input  logic         cmb_ready
);

    localparam int PASSES = 8 / COMBINE_LANES;     // lane passes per accumulator line
    localparam int STEPS = 2 * PASSES;             // decode steps per return beat
    localparam int STEP_BITS = $clog2(STEPS);
    localparam int HEADER_BITS = 26;               // ret_header[31:26] is reserved

    localparam int RETURN_SLICES = 9;              // return-in skid slices, the last one 26 bits

    // RETURN-IN
    logic [HEADER_BITS+255:0] beat_in;
    logic [HEADER_BITS+255:0] beat;
    logic                     beat_valid;

    // CAPTURE
    logic                     capture_load;
    logic                     capture_clk;
    logic                     capture_valid;
    logic [15:0][31:0]        capture_product;
    logic [4:0]               capture_token;
    logic [31:0]              capture_line_select; // one-hot token for the line-valid read
    logic [31:0]              capture_line_set;    // copy of it for the line-valid writes
    logic [31:0]              capture_row_select;  // one-hot token for the row state
    logic [2:0]               capture_index;
    logic [2:0]               capture_line_index;  // copy of capture_index for the line-valid select
    logic [1:0]               capture_count;       // contributions of the row minus one
    logic                     capture_taken;

    // DECODE
    logic [STEP_BITS-1:0] step;
    logic [STEP_BITS-1:0] step_next;
    logic                 step_first_pass;
    logic                 step_last_pass;
    logic                 step_last;
    logic [3:0]           decode_line;
    logic [2:0]           decode_bank;
    logic [5:0]           decode_address;
    logic                 decode_first_update;
    logic                 decode_in_flight;
    logic                 decode_write_conflict;
    logic                 decode_blocked;
    logic                 decode_issue;
    logic                 lane_read;
    logic [7:0]           decode_bank_select;

    // ROW STATE
    logic [31:0][15:0] line_valid;
    logic [31:0][4:0]  beats_done;
    logic [31:0][1:0]  row_count;
    logic [31:0]       leaving;
    logic [15:0]       token_line_valid;
    logic [4:0]        token_beats_done;
    logic [1:0]        token_held_count;
    logic              token_leaving;
    logic [1:0]        token_row_count;
    logic              row_complete;

    // READ, ADD AND WRITE STAGES
    logic       read_valid;
    logic [4:0] read_token;
    logic [3:0] read_line;
    logic [2:0] read_bank;
    logic       read_last_pass;
    logic       read_row_last;
    logic       add_valid;
    logic [4:0] add_token;
    logic [3:0] add_line;
    logic [2:0] add_bank;
    logic       add_last_pass;
    logic       add_row_last;
    logic       write_valid;
    logic [4:0] write_token;
    logic [4:0] write_finish_token;  // copy of write_token for the finished row queue
    logic [3:0] write_line;
    logic       write_last_pass;
    logic       write_row_last;
    logic [7:0] write_bank_select;   // one-hot, set only where the line is written at the coming edge
    logic [5:0] write_address;

    // LANES AND BANKS
    logic [7:0][255:0]                        bank_read_data;
    logic [COMBINE_LANES-1:0][PASSES-1:0][31:0] lane_line_element;
    logic [255:0]                             write_data;
    logic [7:0]                               bank_enable;
    logic [7:0][5:0]                          bank_address;
    logic [7:0]                               lane_read_here;
    logic [7:0]                               bank_busy;

    // READOUT
    logic        readout_start;
    logic [4:0]  readout_start_token;
    logic [7:0]  readout_request;
    logic [5:0]  readout_address;
    logic        readout_row_done;
    logic [31:0] readout_row_done_select;
    logic        readout_empty;

    // RETURN-IN SKID BUFFER
    // Ready rises only while the engine runs, and a beat waits here while decode is blocked.
    // The buffer is cut into slices of 32 bits, each with pointers of its own, so that no
    // pointer drives more than 32 multiplexer inputs. Their handshake flops stay equal.
    assign beat_in = {ret_header[HEADER_BITS-1:0], ret_data};

    for (genvar s = 0; s < RETURN_SLICES; s++) begin : g_return_buffer
        localparam int LOW = 32 * s;
        localparam int SIZE = (HEADER_BITS + 256 - LOW < 32) ? HEADER_BITS + 256 - LOW : 32;

        logic slice_ready;
        logic slice_valid;

        dce_skid_buffer #(
            .WIDTH (SIZE)
        ) u_return_buffer (
            .clk           (clk),
            .reset_ready_n (reset_ready_n),
            .reset_state_n (reset_state_n),
            .accept        (run),
            .in_valid      (ret_valid),
            .in_ready      (slice_ready),
            .in_data       (beat_in[LOW +: SIZE]),
            .out_valid     (slice_valid),
            .out_ready     (capture_load),
            .out_data      (beat[LOW +: SIZE])
        );

        if (s == RETURN_SLICES - 1) begin : g_handshake
            assign ret_ready = slice_ready;
            assign beat_valid = slice_valid;
        end
    end

    // CAPTURE STAGE
    // The products are multiplied into the capture registers and normalized in decode.
    assign capture_load = beat_valid && (!capture_valid || capture_taken);

    dce_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (capture_load),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    generate
        for (genvar element = 0; element < 16; element++) begin : g_product
            dce_bf16_product u_product (
                .clk     (capture_clk),
                .element (beat[16*element +: 16]),
                .gate    (beat[271:256]),
                .product (capture_product[element])
            );
        end
    endgenerate

    always_ff @(posedge capture_clk) begin
        capture_token <= beat[276:272];
        capture_line_select <= 32'd1 << beat[276:272];
        capture_line_set <= 32'd1 << beat[276:272];
        capture_row_select <= 32'd1 << beat[276:272];
        capture_index <= beat[279:277];
        capture_line_index <= beat[279:277];
        capture_count <= beat[281:280];
    end

    always_ff @(posedge clk) begin
        if (!reset_state_n) begin
            capture_valid <= 1'b0;
        end else if (capture_load) begin
            capture_valid <= 1'b1;
        end else if (capture_taken) begin
            capture_valid <= 1'b0;
        end
    end

    // DECODE STEP
    // A beat takes one step for each lane pass of each of its two lines.
    assign step_first_pass = ((step & STEP_BITS'(PASSES - 1)) == '0);
    assign step_last_pass = ((step & STEP_BITS'(PASSES - 1)) == STEP_BITS'(PASSES - 1));
    assign step_last = (step == STEP_BITS'(STEPS - 1));
    assign step_next = step_last ? '0 : step + STEP_BITS'(1);

    always_ff @(posedge clk) begin
        if (!reset_state_n) begin
            step <= '0;
        end else if (decode_issue) begin
            step <= step_next;
        end
    end

    // LINE AND BANK
    assign decode_line = {capture_index, step[STEP_BITS-1]};
    assign decode_bank = decode_line[2:0] + capture_token[2:0];
    assign decode_address = {capture_token, decode_line[3]};
    assign decode_first_update = !token_line_valid[{capture_line_index, step[STEP_BITS-1]}];

    // HAZARD CHECK
    // A line stays in flight from its read issue to its bank write, so a second update waits here.
    assign decode_in_flight = (read_valid && (read_token == capture_token) && (read_line == decode_line))
                           || (add_valid && (add_token == capture_token) && (add_line == decode_line))
                           || (write_valid && (write_token == capture_token) && (write_line == decode_line));

    // The write-back owns its bank at a fixed cycle, so a read of the same bank waits one cycle.
    assign decode_write_conflict = !decode_first_update && write_bank_select[decode_bank];

    assign decode_blocked = step_first_pass && (decode_in_flight || token_leaving || decode_write_conflict);
    assign decode_issue = capture_valid && !decode_blocked;
    assign lane_read = decode_issue && step_first_pass && !decode_first_update;
    assign capture_taken = decode_issue && step_last;
    assign decode_bank_select = decode_first_update ? 8'h00 : (8'h01 << decode_bank);

    // TOKEN STATE READ
    // The token is held one-hot beside its binary form, so each select bit reads only its own
    // token's entries and the arrays need no multiplexer tree behind the capture register.
    always_comb begin
        token_line_valid = '0;
        token_beats_done = '0;
        token_held_count = '0;
        token_leaving = 1'b0;
        for (int t = 0; t < 32; t++) begin
            token_line_valid = token_line_valid | (line_valid[t] & {16{capture_line_select[t]}});
            token_beats_done = token_beats_done | (beats_done[t] & {5{capture_row_select[t]}});
            token_held_count = token_held_count | (row_count[t] & {2{capture_row_select[t]}});
            token_leaving = token_leaving | (leaving[t] && capture_row_select[t]);
        end
    end

    // ROW TRACKING
    // The count of contributions comes from the row's first beat, and a full row blocks its token until it has left.
    assign token_row_count = (token_beats_done == 5'd0) ? capture_count : token_held_count;
    assign row_complete = (token_beats_done == {token_row_count, 3'b111});

    always_ff @(posedge clk) begin
        if (!reset_state_n) begin
            beats_done <= '0;
            leaving <= '0;
        end else begin
            for (int t = 0; t < 32; t++) begin
                if (capture_taken && capture_row_select[t]) begin
                    beats_done[t] <= row_complete ? 5'd0 : token_beats_done + 5'd1;
                end
                if (readout_row_done && readout_row_done_select[t]) begin
                    leaving[t] <= 1'b0;
                end
                if (capture_taken && row_complete && capture_row_select[t]) begin
                    leaving[t] <= 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int t = 0; t < 32; t++) begin
            if (capture_taken && capture_row_select[t]) begin
                row_count[t] <= token_row_count;
            end
        end
    end

    // LINE-VALID ARRAY
    always_ff @(posedge clk) begin
        if (!reset_state_n) begin
            line_valid <= '0;
        end else begin
            for (int t = 0; t < 32; t++) begin
                if (readout_start && (readout_start_token == 5'(t))) begin
                    line_valid[t] <= 16'h0000;
                end
                if (decode_issue && step_first_pass && capture_line_set[t]) begin
                    line_valid[t][decode_line] <= 1'b1;
                end
            end
        end
    end

    // PIPELINE VALIDS
    always_ff @(posedge clk) begin
        if (!reset_state_n) begin
            read_valid <= 1'b0;
            add_valid <= 1'b0;
            write_valid <= 1'b0;
            write_bank_select <= 8'h00;
        end else begin
            read_valid <= decode_issue;
            add_valid <= read_valid;
            write_valid <= add_valid;
            write_bank_select <= (add_valid && add_last_pass) ? (8'h01 << add_bank) : 8'h00;
        end
    end

    // PIPELINE LINE TAGS
    always_ff @(posedge clk) begin
        read_token <= capture_token;
        read_line <= decode_line;
        read_bank <= decode_bank;
        read_last_pass <= step_last_pass;
        read_row_last <= capture_taken && row_complete;
        add_token <= read_token;
        add_line <= read_line;
        add_bank <= read_bank;
        add_last_pass <= read_last_pass;
        add_row_last <= read_row_last;
        write_token <= add_token;
        write_finish_token <= add_token;
        write_line <= add_line;
        write_last_pass <= add_last_pass;
        write_row_last <= add_row_last;
        write_address <= {add_token, add_line[3]};
    end

    // LANES
    generate
        for (genvar lane = 0; lane < COMBINE_LANES; lane++) begin : g_lane

            logic [STEPS-1:0][31:0]        product_choice;
            logic [7:0][PASSES-1:0][31:0]  bank_element;

            for (genvar choice = 0; choice < STEPS; choice++) begin : g_choice
                assign product_choice[choice] = capture_product[choice*COMBINE_LANES+lane];
            end

            for (genvar bank = 0; bank < 8; bank++) begin : g_bank
                for (genvar pass = 0; pass < PASSES; pass++) begin : g_pass
                    assign bank_element[bank][pass] = bank_read_data[bank][32*(pass*COMBINE_LANES+lane) +: 32];
                end
            end

            for (genvar pass = 0; pass < PASSES; pass++) begin : g_write
                assign write_data[32*(pass*COMBINE_LANES+lane) +: 32] = lane_line_element[lane][pass];
            end

            dce_combine_lane #(
                .PASSES (PASSES)
            ) u_lane (
                .clk              (clk),
                .reset_state_n    (reset_state_n),
                .scan_en          (scan_en),
                .product_choice   (product_choice),
                .issue            (decode_issue),
                .bank_select_next (decode_bank_select),
                .read_valid       (read_valid),
                .add_valid        (add_valid),
                .hold_result      (write_valid && !write_last_pass),
                .bank_element     (bank_element),
                .line_element     (lane_line_element[lane])
            );

        end
    endgenerate

    // BANK PORTS
    // Priority at each bank: the write-back, then the lane read, then the readout.

    always_comb begin
        for (int k = 0; k < 8; k++) begin
            lane_read_here[k] = lane_read && (decode_bank == 3'(k));
            bank_busy[k] = write_bank_select[k] || lane_read_here[k];
            bank_enable[k] = bank_busy[k] || readout_request[k];
            if (write_bank_select[k]) begin
                bank_address[k] = write_address;
            end else if (lane_read_here[k]) begin
                bank_address[k] = decode_address;
            end else begin
                bank_address[k] = readout_address;
            end
        end
    end

    dce_sram_64x256 u_acc_bank_0 (
        .clk        (clk),
        .enable     (bank_enable[0]),
        .write      (write_bank_select[0]),
        .address    (bank_address[0]),
        .write_data (write_data),
        .read_data  (bank_read_data[0])
    );

    dce_sram_64x256 u_acc_bank_1 (
        .clk        (clk),
        .enable     (bank_enable[1]),
        .write      (write_bank_select[1]),
        .address    (bank_address[1]),
        .write_data (write_data),
        .read_data  (bank_read_data[1])
    );

    dce_sram_64x256 u_acc_bank_2 (
        .clk        (clk),
        .enable     (bank_enable[2]),
        .write      (write_bank_select[2]),
        .address    (bank_address[2]),
        .write_data (write_data),
        .read_data  (bank_read_data[2])
    );

    dce_sram_64x256 u_acc_bank_3 (
        .clk        (clk),
        .enable     (bank_enable[3]),
        .write      (write_bank_select[3]),
        .address    (bank_address[3]),
        .write_data (write_data),
        .read_data  (bank_read_data[3])
    );

    dce_sram_64x256 u_acc_bank_4 (
        .clk        (clk),
        .enable     (bank_enable[4]),
        .write      (write_bank_select[4]),
        .address    (bank_address[4]),
        .write_data (write_data),
        .read_data  (bank_read_data[4])
    );

    dce_sram_64x256 u_acc_bank_5 (
        .clk        (clk),
        .enable     (bank_enable[5]),
        .write      (write_bank_select[5]),
        .address    (bank_address[5]),
        .write_data (write_data),
        .read_data  (bank_read_data[5])
    );

    dce_sram_64x256 u_acc_bank_6 (
        .clk        (clk),
        .enable     (bank_enable[6]),
        .write      (write_bank_select[6]),
        .address    (bank_address[6]),
        .write_data (write_data),
        .read_data  (bank_read_data[6])
    );

    dce_sram_64x256 u_acc_bank_7 (
        .clk        (clk),
        .enable     (bank_enable[7]),
        .write      (write_bank_select[7]),
        .address    (bank_address[7]),
        .write_data (write_data),
        .read_data  (bank_read_data[7])
    );

    // READOUT
    dce_combine_readout u_readout (
        .clk              (clk),
        .reset_ready_n    (reset_ready_n),
        .reset_state_n    (reset_state_n),
        .scan_en          (scan_en),
        .finish_valid     (write_valid && write_last_pass && write_row_last),
        .finish_token     (write_finish_token),
        .start            (readout_start),
        .start_token      (readout_start_token),
        .start_line_valid (line_valid[readout_start_token]),
        .bank_busy        (bank_busy),
        .read_request     (readout_request),
        .read_address     (readout_address),
        .bank_read_data   (bank_read_data),
        .row_done         (readout_row_done),
        .row_done_select  (readout_row_done_select),
        .cmb_data         (cmb_data),
        .cmb_header       (cmb_header),
        .cmb_valid        (cmb_valid),
        .cmb_ready        (cmb_ready),
        .empty            (readout_empty)
    );

    // IDLE
    // Ready must already be low, so no beat can enter at the edge that raises idle.
    always_ff @(posedge clk) begin
        if (!reset_state_n) begin
            idle <= 1'b1;
        end else begin
            idle <= !run && !ret_ready && !beat_valid && !capture_valid && !read_valid && !add_valid && !write_valid && readout_empty;
        end
    end

endmodule
