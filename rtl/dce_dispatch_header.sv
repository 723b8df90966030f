// Dispatch-out header of a chunk beat, a round end or a buffer release.
module dce_dispatch_header (
    input  logic         clk,
    input  logic [159:0] expert_map,
    input  logic [2:0]   device_id,
    input  logic [19:0]  experts,         // logical experts of beat 0
    input  logic [4:0]   token_slot,
    input  logic [1:0]   beat,
    input  logic         round_slot,
    input  logic         buffer,
    input  logic         round_end,
    input  logic         release_slot,    // the stage takes a buffer release
    input  logic         release_buffer,
    input  logic         first_beat_load, // beat 0 of a kept chunk leaves the skid buffer
    output logic [47:0]  header
);

    logic [4:0]  map_entry [32];
    logic [4:0]  physical [4];
    logic [31:0] mask;
    logic        second_new;
    logic        third_new;
    logic        fourth_new;
    logic [1:0]  extra;                   // distinct physical experts minus one
    logic [31:0] held_mask;
    logic [4:0]  held_slot;
    logic [1:0]  held_extra;
    logic        held_round_slot;
    logic [31:0] chunk_mask;
    logic [4:0]  chunk_slot;
    logic [1:0]  chunk_extra;
    logic        chunk_round_slot;

    // EXPERT MAP LOOKUP
    always_comb begin
        for (int k = 0; k < 32; k++) begin
            map_entry[k] = expert_map[5 * k +: 5];
        end
        for (int e = 0; e < 4; e++) begin
            physical[e] = map_entry[experts[5 * e +: 5]];
        end
    end

    always_comb begin
        mask = 32'd0;
        for (int e = 0; e < 4; e++) begin
            mask[physical[e]] = 1'b1;
        end
    end

    // CONTRIBUTION COUNT
    // Counting distinct lookups equals the mask's popcount and avoids a 32-bit adder tree.
    assign second_new = (physical[1] != physical[0]);
    assign third_new = (physical[2] != physical[0]) && (physical[2] != physical[1]);
    assign fourth_new = (physical[3] != physical[0]) && (physical[3] != physical[1]) && (physical[3] != physical[2]);
    assign extra = {1'b0, second_new} + {1'b0, third_new} + {1'b0, fourth_new};

    // CHUNK FIELDS FROM BEAT 0
    always_ff @(posedge clk) begin
        if (first_beat_load) begin
            held_mask <= mask;
            held_slot <= token_slot;
            held_extra <= extra;
            held_round_slot <= round_slot;
        end
    end

    assign chunk_mask = (beat == 2'd0) ? mask : held_mask;
    assign chunk_slot = (beat == 2'd0) ? token_slot : held_slot;
    assign chunk_extra = (beat == 2'd0) ? extra : held_extra;
    assign chunk_round_slot = (beat == 2'd0) ? round_slot : held_round_slot;

    // HEADER LAYOUT
    always_comb begin
        if (release_slot) begin
            header = {device_id, 2'd0, 1'b0, release_buffer, 2'd0, 5'd0, 32'd0, 2'd2};
        end else if (round_end) begin
            header = {device_id, 2'd0, 1'b0, buffer, 2'd0, 5'd0, 32'd0, 2'd1};
        end else begin
            header = {device_id, chunk_extra, chunk_round_slot, buffer, beat, chunk_slot, chunk_mask, 2'd0};
        end
    end

endmodule
