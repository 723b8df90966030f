// Drain order, compaction, read issue and release handshake of the receive unit.
module dce_receive_drain (
    input  logic         clk,
    input  logic         reset_ready_n,
    input  logic         reset_state_n,
    input  logic         scan_en,
    input  logic [23:0]  slot_base,
    input  logic [127:0] used,                // bit 64 buffer + 16 expert + slot
    input  logic [1:0]   complete,
    input  logic         oldest_complete,
    input  logic [1:0]   held_beats,          // beats held at expert-out
    input  logic [6:0]   table_entry,
    input  logic [31:0]  table_scales,
    output logic         drain_start,
    output logic         drain_start_buffer,
    output logic         drain_end,
    output logic         drain_buffer,
    output logic [15:0]  read_match,          // one-hot {sender, slot}
    output logic [4:0]   read_match_buffer,   // copies of the draining buffer for the table selects
    output logic [1:0]   read_select,
    output logic [1:0]   read_enable,
    output logic [5:0]   read_row,
    output logic         read_valid,
    output logic [7:0]   read_scale,
    output logic [14:0]  read_header,
    output logic [31:0]  read_buffer,         // one copy for each 8 data bits
    output logic         drain_busy,          // a drain is running, waiting or being released
    output logic         release_request,
    output logic         release_buffer,
    input  logic         release_done
);

    logic         drain_active;
    logic         drain_ready;
    logic         drain_next [5];             // copies, one for each expert's bitmap and one for the start
    logic [63:0]  start_used;
    logic [255:0] start_place;
    logic [15:0]  start_last_place;
    logic [3:0]   start_nonempty;
    logic [1:0]   start_expert;
    logic         compaction_clk;
    logic [63:0]  batch_used;
    logic [255:0] batch_place;
    logic [15:0]  batch_last_place;
    logic [3:0]   batch_nonempty;
    logic [1:0]   expert [4];                 // copies, each selects for four slots
    logic [3:0]   batch_row;
    logic [1:0]   beat;
    logic         batch_done;
    logic [4:0]   match_buffer;               // copies of drain_buffer for the table selects and the read buffer
    logic [15:0]  match;
    logic         last_slot;
    logic [7:0]   sender_match;
    logic [2:0]   sender;
    logic [2:0]   region;
    logic         slot;
    logic [3:0]   experts_after;
    logic [1:0]   next_expert;
    logic         issue;
    logic         slot_done;
    logic [1:0]   release_pending;
    logic [1:0]   release_again;         // the buffer drained again before its release left
    logic         last_drained;

    // DRAIN START
    // The buffer to drain next is registered ahead of the start, so that its select
    // does not lie in front of the prefix sums. Every drain holds drain_active for a
    // full cycle, which covers the one cycle that the choice lags the completion flags.
    // A complete buffer is drained whether or not run is high, since its rows were
    // accepted before the engine stopped.
    always_ff @(posedge clk) begin
        if (!reset_state_n) begin
            drain_ready <= 1'b0;
            for (int e = 0; e < 5; e++) begin
                drain_next[e] <= 1'b0;
            end
        end else begin
            drain_ready <= (complete != 2'b00);
            for (int e = 0; e < 5; e++) begin
                drain_next[e] <= complete[1] && (!complete[0] || oldest_complete);
            end
        end
    end

    assign drain_start = !drain_active && drain_ready;
    assign drain_start_buffer = drain_next[4];

    for (genvar e = 0; e < 4; e++) begin : g_prefix
        assign start_used[16 * e +: 16] = drain_next[e] ? used[64 + 16 * e +: 16] : used[16 * e +: 16];

        dce_receive_prefix u_prefix (
            .used       (start_used[16 * e +: 16]),
            .place      (start_place[64 * e +: 64]),
            .last_place (start_last_place[4 * e +: 4]),
            .nonempty   (start_nonempty[e])
        );
    end

    always_comb begin
        start_expert = 2'd3;
        for (int e = 3; e >= 0; e--) begin
            if (start_nonempty[e]) begin
                start_expert = 2'(e);
            end
        end
    end

    // COMPACTION REGISTERS
    dce_clock_gate u_compaction_gate (
        .clk         (clk),
        .enable      (drain_start),
        .test_enable (scan_en),
        .gated_clk   (compaction_clk)
    );

    always_ff @(posedge compaction_clk) begin
        batch_used <= start_used;
        batch_last_place <= start_last_place;
        batch_nonempty <= start_nonempty;
    end

    // Places are stored in as many bits as they can need, since slot s has at most
    // s used slots below it.
    for (genvar e = 0; e < 4; e++) begin : g_place_expert
        assign batch_place[64 * e +: 4] = 4'd0;

        for (genvar s = 1; s < 16; s++) begin : g_place
            localparam int WIDTH = (s >= 8) ? 4 : (s >= 4) ? 3 : (s >= 2) ? 2 : 1;

            logic [WIDTH-1:0] place;

            always_ff @(posedge compaction_clk) begin
                place <= start_place[64 * e + 4 * s +: WIDTH];
            end

            assign batch_place[64 * e + 4 * s +: 4] = 4'(place);
        end
    end

    // SLOT SELECT
    for (genvar s = 0; s < 16; s++) begin : g_match
        assign match[s] = batch_used[16 * expert[s / 4] + s] && (batch_place[64 * expert[s / 4] + 4 * s +: 4] == batch_row);
    end

    assign last_slot = (batch_row == batch_last_place[4 * expert[0] +: 4]);
    assign read_match = match;
    assign read_match_buffer = match_buffer;

    for (genvar d = 0; d < 8; d++) begin : g_sender
        assign sender_match[d] = match[2 * d] || match[2 * d + 1];
    end

    assign sender[0] = sender_match[1] || sender_match[3] || sender_match[5] || sender_match[7];
    assign sender[1] = sender_match[2] || sender_match[3] || sender_match[6] || sender_match[7];
    assign sender[2] = sender_match[4] || sender_match[5] || sender_match[6] || sender_match[7];
    assign slot = |(match & 16'hAAAA);

    always_comb begin
        region = '0;
        for (int d = 0; d < 8; d++) begin
            region = region | (slot_base[3 * d +: 3] & {3{sender_match[d]}});
        end
    end

    // NEXT EXPERT
    assign experts_after = batch_nonempty & (4'b1110 << expert[0]);

    always_comb begin
        next_expert = 2'd3;
        for (int e = 3; e >= 0; e--) begin
            if (experts_after[e]) begin
                next_expert = 2'(e);
            end
        end
    end

    // READ ISSUE
    assign issue = drain_active && !batch_done && ({1'b0, held_beats} + {2'b00, read_valid} <= 3'd2);
    assign slot_done = issue && (beat == 2'd3);
    assign drain_end = drain_active && batch_done;

    assign read_row = {region, slot, beat};
    assign read_select[0] = drain_active && !drain_buffer;
    assign read_select[1] = drain_active && drain_buffer;
    assign read_enable[0] = issue && !drain_buffer;
    assign read_enable[1] = issue && drain_buffer;

    // DRAIN STATE
    always_ff @(posedge clk) begin
        if (!reset_state_n) begin
            drain_active <= 1'b0;
            drain_buffer <= 1'b0;
            match_buffer <= 5'b00000;
            batch_done <= 1'b0;
            batch_row <= '0;
            beat <= '0;
            for (int i = 0; i < 4; i++) begin
                expert[i] <= '0;
            end
        end else if (drain_start) begin
            drain_active <= 1'b1;
            drain_buffer <= drain_start_buffer;
            match_buffer <= {5{drain_start_buffer}};
            batch_done <= !(|start_nonempty);
            batch_row <= '0;
            beat <= '0;
            for (int i = 0; i < 4; i++) begin
                expert[i] <= start_expert;
            end
        end else begin
            if (drain_end) begin
                drain_active <= 1'b0;
            end
            if (issue) begin
                beat <= beat + 2'd1;
            end
            if (slot_done && !last_slot) begin
                batch_row <= batch_row + 4'd1;
            end
            if (slot_done && last_slot) begin
                batch_row <= '0;
                batch_done <= (experts_after == 4'd0);
                for (int i = 0; i < 4; i++) begin
                    expert[i] <= next_expert;
                end
            end
        end
    end

    // READ STAGE
    always_ff @(posedge clk) begin
        if (!reset_state_n) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= issue;
        end
    end

    // Loaded every cycle, since read_valid qualifies them.
    always_ff @(posedge clk) begin
        read_scale <= table_scales[8 * beat +: 8];
        read_header <= {last_slot && (beat == 2'd3), table_entry, beat, sender, expert[0]};
        for (int h = 0; h < 32; h++) begin
            read_buffer[h] <= match_buffer[h / 8];
        end
    end

    // RELEASE HANDSHAKE
    always_ff @(posedge clk) begin
        if (!reset_state_n) begin
            release_pending <= '0;
            release_again <= '0;
            last_drained <= 1'b0;
        end else begin
            for (int b = 0; b < 2; b++) begin
                if (drain_end && (drain_buffer == 1'(b))) begin
                    release_pending[b] <= 1'b1;
                    if (release_pending[b] && !(release_request && release_done && (release_buffer == 1'(b)))) begin
                        release_again[b] <= 1'b1;
                    end
                end else if (release_request && release_done && (release_buffer == 1'(b))) begin
                    release_pending[b] <= release_again[b];
                    release_again[b] <= 1'b0;
                end
            end
            if (drain_end) begin
                last_drained <= drain_buffer;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_ready_n) begin
            release_request <= 1'b0;
        end else if (release_request) begin
            release_request <= !release_done;
        end else begin
            release_request <= (release_pending != 2'b00);
        end
    end

    // The older of two pending releases goes first.
    always_ff @(posedge clk) begin
        if (!reset_state_n) begin
            release_buffer <= 1'b0;
        end else if (!release_request && (release_pending != 2'b00)) begin
            release_buffer <= (release_pending == 2'b11) ? !last_drained : release_pending[1];
        end
    end

    assign drain_busy = drain_active || drain_ready || release_request || (release_pending != 2'b00);

endmodule
