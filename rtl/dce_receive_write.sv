// Protocol check, completion flags and slot bitmaps of the receive write stage.
module dce_receive_write (
    input  logic         clk,
    input  logic         reset_ready_n,
    input  logic         reset_state_n,
    input  logic [23:0]  slot_base,
    input  logic [7:0]   active_devices,
    input  logic         beat_valid,
    input  logic [31:0]  header,
    input  logic [2:0]   row_sender,          // copy of the header's sender for the row address
    input  logic         table_buffer,        // copy of the header's buffer bit for the table writes
    input  logic [10:0]  table_fields,        // copy of header bits 19:9 for the writes to buffer 1
    input  logic [63:0]  scale,               // eight copies, one for each 16 rows
    input  logic         drain_start,
    input  logic         drain_start_buffer,
    input  logic         drain_end,
    input  logic         drain_buffer,
    output logic [1:0]   sram_write,          // one per slot buffer
    output logic [5:0]   write_row,
    output logic         row_update,          // accepted data row
    output logic         slot_update,         // accepted beat 3
    output logic         update_buffer,
    output logic [3:0]   update_slot,         // {sender, slot}
    output logic [1:0]   update_beat,
    output logic [63:0]  update_scale,
    output logic [13:0]  update_entry,        // {count, token slot} for buffer 0 and a copy for buffer 1
    output logic [127:0] used,                // bit 64 buffer + 16 expert + slot
    output logic [1:0]   complete,            // all flags in, drain not started
    output logic         oldest_complete,
    output logic         protocol_error,
    output logic         peer_release_valid,
    output logic [2:0]   peer_release_device,
    output logic         peer_release_buffer
);

    localparam logic [1:0] TYPE_DATA = 2'd0;
    localparam logic [1:0] TYPE_FLAG = 2'd1;
    localparam logic [1:0] TYPE_RELEASE = 2'd2;

    logic [1:0]  beat_type;
    logic [2:0]  sender;
    logic        slot;
    logic        buffer;
    logic [1:0]  beat;
    logic [7:0]  flags [2];
    logic [63:0] used_bits [2];
    logic        complete_bit [2];
    logic        draining [2];
    logic        buffer_busy;
    logic        flag_seen;
    logic        write_allowed;
    logic        data_accept;
    logic        flag_accept;
    logic        discard;
    logic [7:0]  flags_next;
    logic        completes;
    logic [1:0][3:0] update_mask;         // local expert mask for each buffer

    // HEADER FIELDS
    assign beat_type = header[1:0];
    assign sender = header[4:2];
    assign slot = header[5];
    assign buffer = header[6];
    assign beat = header[8:7];
    assign write_row = {slot_base[3 * row_sender +: 3], slot, beat};

    // PROTOCOL CHECK
    assign buffer_busy = complete_bit[buffer] || draining[buffer];
    assign flag_seen = flags[buffer][sender];
    assign write_allowed = !buffer_busy && !flag_seen;

    assign data_accept = beat_valid && (beat_type == TYPE_DATA) && write_allowed;
    assign flag_accept = beat_valid && (beat_type == TYPE_FLAG) && write_allowed;
    assign discard = beat_valid && (beat_type != TYPE_RELEASE) && !data_accept && !flag_accept;

    assign sram_write[0] = data_accept && !buffer;
    assign sram_write[1] = data_accept && buffer;

    // COMPLETION
    assign flags_next = flags[buffer] | (8'd1 << sender);
    assign completes = flag_accept && ((flags_next & active_devices) == active_devices);

    // TABLE UPDATE
    // Scales, slot fields and bitmaps are written at the same edge as the row.
    assign row_update = data_accept;
    assign slot_update = data_accept && (beat == 2'd3);
    assign update_buffer = table_buffer;
    assign update_slot = {sender, slot};
    assign update_beat = beat;
    assign update_scale = scale;
    assign update_entry = {table_fields[10:4], header[19:13]};
    assign update_mask = {table_fields[3:0], header[12:9]};

    // FLAGS AND BITMAPS
    for (genvar b = 0; b < 2; b++) begin : g_buffer

        always_ff @(posedge clk) begin
            if (!reset_state_n) begin
                flags[b] <= '0;
                used_bits[b] <= '0;
            end else if (drain_end && (drain_buffer == b)) begin
                flags[b] <= '0;
                used_bits[b] <= '0;
            end else begin
                if (flag_accept && (buffer == b)) begin
                    flags[b] <= flags_next;
                end
                if (slot_update && (update_buffer == b)) begin
                    for (int e = 0; e < 4; e++) begin
                        used_bits[b][{2'(e), update_slot}] <= update_mask[b][e];
                    end
                end
            end
        end

        always_ff @(posedge clk) begin
            if (!reset_state_n) begin
                complete_bit[b] <= 1'b0;
                draining[b] <= 1'b0;
            end else begin
                if (completes && (buffer == b)) begin
                    complete_bit[b] <= 1'b1;
                end else if (drain_start && (drain_start_buffer == b)) begin
                    complete_bit[b] <= 1'b0;
                end
                if (drain_start && (drain_start_buffer == b)) begin
                    draining[b] <= 1'b1;
                end else if (drain_end && (drain_buffer == b)) begin
                    draining[b] <= 1'b0;
                end
            end
        end

    end

    assign used = {used_bits[1], used_bits[0]};
    assign complete = {complete_bit[1], complete_bit[0]};

    // COMPLETION ORDER
    always_ff @(posedge clk) begin
        if (!reset_state_n) begin
            oldest_complete <= 1'b0;
        end else if (completes && !complete_bit[!buffer]) begin
            oldest_complete <= buffer;
        end
    end

    // EVENTS
    always_ff @(posedge clk) begin
        if (!reset_ready_n) begin
            protocol_error <= 1'b0;
            peer_release_valid <= 1'b0;
        end else begin
            protocol_error <= discard;
            peer_release_valid <= beat_valid && (beat_type == TYPE_RELEASE);
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_state_n) begin
            peer_release_device <= '0;
            peer_release_buffer <= 1'b0;
        end else if (beat_valid && (beat_type == TYPE_RELEASE)) begin
            peer_release_device <= sender;
            peer_release_buffer <= buffer;
        end
    end

endmodule
