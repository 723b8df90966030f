// Dispatch unit that quantizes token beats to FP8 and sends each chunk once with its expert mask.
module dce_dispatch (
    input  logic         clk,
    input  logic         reset_ready_n,
    input  logic         reset_state_n,
    input  logic         scan_en,
    input  logic         run,
    output logic         idle,
    input  logic [159:0] expert_map,
    input  logic [2:0]   device_id,
    input  logic [7:0]   active_devices,
    input  logic [511:0] tok_data,
    input  logic [63:0]  tok_route,
    input  logic         tok_valid,
    output logic         tok_ready,
    output logic [255:0] dsp_data,
    output logic [7:0]   dsp_scale,
    output logic [47:0]  dsp_header,
    output logic         dsp_valid,
    input  logic         dsp_ready,
    input  logic         release_request,
    input  logic         release_buffer,
    output logic         release_done,
    input  logic         peer_release_valid,
    input  logic [2:0]   peer_release_device,
    input  logic         peer_release_buffer,
    output logic         sequence_error
);

    localparam int SLICES = 32;          // token skid buffer slices of one element
    localparam int GROUPS = 8;           // converter groups of four elements
    localparam int TAG_WIDTH = 31;
    localparam int ADVANCE_COPIES = 3;

    logic                      accept;
    logic                      tag_discard;
    logic                      tag_round_end;
    logic                      tag_round_slot;
    logic                      tag_buffer;
    logic [TAG_WIDTH-1:0]      tag_in;
    logic [TAG_WIDTH-1:0]      tag_out;
    logic [511:0]              block;
    logic                      skid_valid;
    logic                      skid_ready;
    logic                      skid_pop;
    logic                      release_ready;
    logic                      release_taken;
    logic                      quiet;
    logic [ADVANCE_COPIES-1:0] advance;
    logic                      out_discard;
    logic                      out_round_end;
    logic                      out_round_slot;
    logic                      out_buffer;
    logic [1:0]                out_beat;
    logic [4:0]                out_slot;
    logic [19:0]               out_experts;
    logic                      first_beat_load;
    logic                      message;
    logic [7:0]                block_largest;
    logic                      block_special;
    logic [47:0]               header;
    logic                      stage_load;
    logic                      stage_valid;
    logic [511:0]              stage_block;
    logic [7:0]                stage_largest [GROUPS];
    logic [GROUPS-1:0]         stage_special;
    logic [GROUPS-1:0]         stage_clear;
    logic [7:0]                stage_code;
    logic [7:0]                stage_scale_largest;
    logic                      stage_scale_special;
    logic                      stage_message;
    logic [47:0]               stage_header;
    logic [255:0]              quantized;
    logic                      push;
    logic                      output_empty;

    // TOKEN-IN SEQUENCING
    dce_dispatch_sequencer u_sequencer (
        .clk                 (clk),
        .reset_state_n       (reset_state_n),
        .run                 (run),
        .active_devices      (active_devices),
        .tok_valid           (tok_valid),
        .tok_ready           (tok_ready),
        .marker              (tok_route[27]),
        .beat                (tok_route[26:25]),
        .skid_pop            (skid_pop),
        .release_taken       (release_taken),
        .release_request     (release_request),
        .peer_release_valid  (peer_release_valid),
        .peer_release_device (peer_release_device),
        .peer_release_buffer (peer_release_buffer),
        .accept              (accept),
        .discard             (tag_discard),
        .round_end           (tag_round_end),
        .round_slot          (tag_round_slot),
        .buffer              (tag_buffer),
        .release_ready       (release_ready),
        .release_done        (release_done),
        .sequence_error      (sequence_error),
        .quiet               (quiet)
    );

    // TOKEN SKID BUFFER
    // The buffer is cut into slices of one element, each with a count of its own, so that no
    // select drives more than 16 flops. Their handshake flops stay equal. The block leaves each
    // slice from a register, which keeps the skid select out of the maximum tree.
    assign tag_in = {tag_buffer, tag_round_slot, tag_round_end, tag_discard, tok_route[26:0]};

    dce_skid_register #(
        .WIDTH (16)
    ) u_tag_skid (
        .clk           (clk),
        .reset_ready_n (reset_ready_n),
        .reset_state_n (reset_state_n),
        .accept        (accept),
        .in_valid      (tok_valid),
        .in_ready      (tok_ready),
        .in_data       (tag_in[15:0]),
        .out_valid     (skid_valid),
        .out_ready     (skid_ready),
        .out_data      (tag_out[15:0])
    );

    dce_skid_register #(
        .WIDTH (TAG_WIDTH - 16)
    ) u_route_skid (
        .clk           (clk),
        .reset_ready_n (reset_ready_n),
        .reset_state_n (reset_state_n),
        .accept        (accept),
        .in_valid      (tok_valid),
        .in_ready      (),
        .in_data       (tag_in[TAG_WIDTH-1:16]),
        .out_valid     (),
        .out_ready     (skid_ready),
        .out_data      (tag_out[TAG_WIDTH-1:16])
    );

    for (genvar s = 0; s < SLICES; s++) begin : gen_slice
        dce_skid_register #(
            .WIDTH (16)
        ) u_data_skid (
            .clk           (clk),
            .reset_ready_n (reset_ready_n),
            .reset_state_n (reset_state_n),
            .accept        (accept),
            .in_valid      (tok_valid),
            .in_ready      (),
            .in_data       (tok_data[16 * s +: 16]),
            .out_valid     (),
            .out_ready     (skid_ready),
            .out_data      (block[16 * s +: 16])
        );
    end

    assign {out_buffer, out_round_slot, out_round_end, out_discard, out_beat, out_slot, out_experts} = tag_out;

    // STAGE ENTRY
    // A release waits until the beats accepted before its hole have left the skid buffer.
    assign skid_ready = advance[0] && !release_ready;
    assign skid_pop = skid_valid && skid_ready;
    assign release_taken = advance[0] && release_ready;
    assign first_beat_load = skid_pop && !out_discard && !out_round_end && (out_beat == 2'd0);
    assign message = release_ready || out_round_end;
    assign stage_load = advance[1] && (skid_valid || release_ready);

    dce_dispatch_scale u_scale (
        .block   (block),
        .largest (block_largest),
        .special (block_special)
    );

    dce_dispatch_header u_header (
        .clk             (clk),
        .expert_map      (expert_map),
        .device_id       (device_id),
        .experts         (out_experts),
        .token_slot      (out_slot),
        .beat            (out_beat),
        .round_slot      (out_round_slot),
        .buffer          (out_buffer),
        .round_end       (out_round_end),
        .release_slot    (release_ready),
        .release_buffer  (release_buffer),
        .first_beat_load (first_beat_load),
        .header          (header)
    );

    // CONVERT STAGE REGISTER
    always_ff @(posedge clk) begin
        if (!reset_ready_n) begin
            stage_valid <= 1'b0;
        end else if (advance[1]) begin
            stage_valid <= (skid_pop && !out_discard) || release_taken;
        end
    end

    // Each converter group has its own copy of the block scale, which keeps the fanout near 32.
    for (genvar g = 0; g < GROUPS; g++) begin : gen_stage_group
        logic        group_clock;
        logic [63:0] group_block;
        logic [7:0]  group_largest;
        logic        group_special;
        logic        group_clear;

        dce_clock_gate u_stage_gate (
            .clk         (clk),
            .enable      (stage_load),
            .test_enable (scan_en),
            .gated_clk   (group_clock)
        );

        always_ff @(posedge group_clock) begin
            group_block <= block[64 * g +: 64];
            group_largest <= block_largest;
            group_special <= block_special && !message;
            group_clear <= message;
        end

        assign stage_block[64 * g +: 64] = group_block;
        assign stage_largest[g] = group_largest;
        assign stage_special[g] = group_special;
        assign stage_clear[g] = group_clear;
    end

    logic header_clock;

    dce_clock_gate u_header_gate (
        .clk         (clk),
        .enable      (stage_load),
        .test_enable (scan_en),
        .gated_clk   (header_clock)
    );

    always_ff @(posedge header_clock) begin
        stage_scale_largest <= block_largest;
        stage_scale_special <= block_special;
        stage_message <= message;
        stage_header <= header;
    end

    // E8M0 CODE
    always_comb begin
        if (stage_message) begin
            stage_code = 8'h00;
        end else if (stage_scale_special) begin
            stage_code = 8'hFF;
        end else begin
            stage_code = stage_scale_largest - 8'd8;
        end
    end

    // CONVERTERS
    for (genvar i = 0; i < 32; i++) begin : gen_quant
        dce_fp8_quant u_quant (
            .element (stage_block[16 * i +: 16]),
            .largest (stage_largest[i / 4]),
            .special (stage_special[i / 4]),
            .clear   (stage_clear[i / 4]),
            .result  (quantized[8 * i +: 8])
        );
    end

    // DISPATCH-OUT
    assign push = advance[2] && stage_valid;

    dce_dispatch_output #(
        .WIDTH          (312),
        .GROUP_WIDTH    (32),
        .ADVANCE_COPIES (ADVANCE_COPIES)
    ) u_output (
        .clk           (clk),
        .reset_ready_n (reset_ready_n),
        .scan_en       (scan_en),
        .push          (push),
        .push_word     ({stage_header, stage_code, quantized}),
        .out_word      ({dsp_header, dsp_scale, dsp_data}),
        .out_valid     (dsp_valid),
        .out_ready     (dsp_ready),
        .advance       (advance),
        .empty         (output_empty)
    );

    // IDLE
    always_ff @(posedge clk) begin
        if (!reset_state_n) begin
            idle <= 1'b1;
        end else begin
            idle <= !run && !tok_ready && quiet && !release_request && !stage_valid && output_empty;
        end
    end

endmodule
