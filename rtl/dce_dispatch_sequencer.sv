// Token-in order, rounds, buffer credits and release slots of the dispatch unit.
module dce_dispatch_sequencer (
    input  logic       clk,
    input  logic       reset_state_n,
    input  logic       run,
    input  logic [7:0] active_devices,
    input  logic       tok_valid,
    input  logic       tok_ready,
    input  logic       marker,
    input  logic [1:0] beat,
    input  logic       skid_pop,
    input  logic       release_taken,
    input  logic       release_request,
    input  logic       peer_release_valid,
    input  logic [2:0] peer_release_device,
    input  logic       peer_release_buffer,
    output logic       accept,
    output logic       discard,
    output logic       round_end,
    output logic       round_slot,
    output logic       buffer,
    output logic       release_ready,   // the release is next in line at the skid buffer output
    output logic       release_done,
    output logic       sequence_error,
    output logic       quiet            // at a chunk boundary with no beat or release waiting
);

    logic       transfer;
    logic       in_order;
    logic       first_beat;
    logic       opening;
    logic [1:0] expected;
    logic [1:0] expected_next;
    logic       discarding;
    logic       discarding_next;
    logic       round_open;
    logic       round_open_next;
    logic [1:0] chunk_count;
    logic [1:0] chunk_count_next;
    logic       round_buffer;
    logic       round_buffer_next;
    logic       clear_buffer;           // copy of round_buffer for the credit clear
    logic       other_buffer;           // copy of round_buffer for the credit of the other buffer
    logic [7:0] released [2];
    logic [7:0] released_next [2];
    logic       peer_valid;
    logic [2:0] peer_device;
    logic       peer_buffer;
    logic [7:0] released_kept [2];     // masks with the registered release and no clear
    logic       credit_same;
    logic       credit_other;
    logic       release_asked;
    logic       accept_held;
    logic       accept_round_end;
    logic       accept_reorder;
    logic       accept_last;
    logic       boundary;
    logic       hole;
    logic       release_wait;
    logic [1:0] ahead;                  // older beats still in the skid buffer
    logic [1:0] held;                   // beats in the skid buffer
    logic [1:0] held_next;

    // CLASSIFY THE TRANSFER
    assign transfer = tok_valid && tok_ready;
    assign in_order = !marker && (beat == expected);
    assign first_beat = in_order && (beat == 2'd0);
    assign round_end = marker && (expected == 2'd0);
    assign discard = marker ? !round_end : (!in_order || (first_beat ? (chunk_count == 2'd2) : discarding));
    assign round_slot = chunk_count[0];
    assign buffer = round_buffer;
    assign opening = transfer && !discard && !round_open;

    // ROUND STATE
    always_comb begin
        expected_next = expected;
        discarding_next = discarding;
        round_open_next = round_open;
        chunk_count_next = chunk_count;
        round_buffer_next = round_buffer;
        if (transfer) begin
            if (in_order) begin
                expected_next = expected + 2'd1;
            end else begin
                expected_next = 2'd0;
                discarding_next = 1'b0;
            end
            if (first_beat) begin
                discarding_next = discard;
            end
            if (first_beat && !discard) begin
                chunk_count_next = chunk_count + 2'd1;
                round_open_next = 1'b1;
            end
            if (round_end) begin
                round_open_next = 1'b0;
                chunk_count_next = 2'd0;
                round_buffer_next = !round_buffer;
            end
        end
    end

    // BUFFER CREDITS
    // Releases are registered first, which keeps the path from receive off the token-in accept.
    // Opening a round clears the buffer's mask and wins over a release in the same cycle,
    // which can only repeat one that was already counted.
    always_ff @(posedge clk) begin
        if (!reset_state_n) begin
            peer_valid <= 1'b0;
        end else begin
            peer_valid <= peer_release_valid;
        end
    end

    always_ff @(posedge clk) begin
        peer_device <= peer_release_device;
        peer_buffer <= peer_release_buffer;
    end

    always_comb begin
        for (int b = 0; b < 2; b++) begin
            released_kept[b] = released[b];
            if (peer_valid && (peer_buffer == 1'(b))) begin
                released_kept[b][peer_device] = 1'b1;
            end
            released_next[b] = released_kept[b];
            if (opening && (clear_buffer == 1'(b))) begin
                released_next[b] = 8'h00;
            end
        end
    end

    assign credit_same = &(released_kept[round_buffer] | ~active_devices);
    assign credit_other = &(released_kept[!other_buffer] | ~active_devices);

    // TOKEN-IN ACCEPT
    // The accept for each kind of transfer is ready from state alone, and the port's beat field
    // only selects among them, which keeps the token-in input path short.
    assign release_asked = release_request && !release_wait && !release_done;
    assign accept_held = (run || (expected != 2'd0)) && (round_open || credit_same) && !(release_asked && (expected == 2'd0));
    assign accept_round_end = run && credit_other && !release_asked;
    assign accept_reorder = run && (round_open || credit_same) && !release_asked;
    assign accept_last = run && !release_asked;

    always_comb begin
        if (!transfer) begin
            accept = accept_held;
        end else if (marker) begin
            accept = (expected == 2'd0) ? accept_round_end : accept_reorder;
        end else if (beat != expected) begin
            accept = accept_reorder;
        end else if (beat == 2'd3) begin
            accept = accept_last;
        end else begin
            accept = 1'b1;
        end
    end

    assign boundary = !transfer ? (expected == 2'd0) : (marker || (beat != expected) || (beat == 2'd3));
    assign hole = release_asked && boundary;

    // RELEASE SLOT
    assign held_next = held + {1'b0, transfer} - {1'b0, skid_pop};
    assign release_ready = release_wait && (ahead == 2'd0);
    assign quiet = (expected == 2'd0) && (held == 2'd0) && !release_wait;

    always_ff @(posedge clk) begin
        if (!reset_state_n) begin
            expected <= 2'd0;
            discarding <= 1'b0;
            round_open <= 1'b0;
            chunk_count <= 2'd0;
            round_buffer <= 1'b0;
            clear_buffer <= 1'b0;
            other_buffer <= 1'b0;
            released[0] <= 8'hFF;
            released[1] <= 8'hFF;
            release_wait <= 1'b0;
            ahead <= 2'd0;
            held <= 2'd0;
            release_done <= 1'b0;
            sequence_error <= 1'b0;
        end else begin
            expected <= expected_next;
            discarding <= discarding_next;
            round_open <= round_open_next;
            chunk_count <= chunk_count_next;
            round_buffer <= round_buffer_next;
            clear_buffer <= round_buffer_next;
            other_buffer <= round_buffer_next;
            released[0] <= released_next[0];
            released[1] <= released_next[1];
            held <= held_next;
            if (hole) begin
                release_wait <= 1'b1;
                ahead <= held_next;
            end else if (release_taken) begin
                release_wait <= 1'b0;
            end else if (release_wait && skid_pop) begin
                ahead <= ahead - 2'd1;
            end
            release_done <= release_taken;
            sequence_error <= transfer && discard;
        end
    end

endmodule
