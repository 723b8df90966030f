// Receive unit: lands remote rows in two ping-pong slot buffers and drains them as expert batches.
module dce_receive (
    input  logic         clk,
    input  logic         reset_ready_n,
    input  logic         reset_state_n,
    input  logic         scan_en,
    input  logic         run,
    output logic         idle,
    input  logic [23:0]  slot_base,
    input  logic [7:0]   active_devices,
    input  logic [255:0] rcv_data,
    input  logic [7:0]   rcv_scale,
    input  logic [31:0]  rcv_header,
    input  logic         rcv_valid,
    output logic         rcv_ready,
    output logic [255:0] exp_data,
    output logic [7:0]   exp_scale,
    output logic [15:0]  exp_header,
    output logic         exp_valid,
    input  logic         exp_ready,
    output logic         release_request,
    output logic         release_buffer,
    input  logic         release_done,
    output logic         peer_release_valid,
    output logic [2:0]   peer_release_device,
    output logic         peer_release_buffer,
    output logic         protocol_error
);

    localparam int WIDTH = 367;               // data, scale, header and the copies for the table writes and row address
    localparam int SLICES = 12;
    localparam int HEADER_SLICE = 8;          // bits 287:256, the scale and the header's low bits

    logic         beat_valid;
    logic [WIDTH-1:0] beat_in;
    logic [WIDTH-1:0] beat;
    logic [255:0] beat_data;
    logic [63:0]  beat_scale;
    logic         beat_table_buffer;
    logic [10:0]  beat_table_fields;
    logic [31:0]  beat_header;
    logic [2:0]   beat_row_sender;
    logic [1:0]   sram_write;
    logic [5:0]   write_row;
    logic         row_update;
    logic         slot_update;
    logic         update_buffer;
    logic [3:0]   update_slot;
    logic [1:0]   update_beat;
    logic [63:0]  update_scale;
    logic [13:0]  update_entry;
    logic [127:0] used;
    logic [1:0]   complete;
    logic         oldest_complete;
    logic         drain_start;
    logic         drain_start_buffer;
    logic         drain_end;
    logic         drain_buffer;
    logic [15:0]  read_match;
    logic [4:0]   read_match_buffer;
    logic [6:0]   table_entry;
    logic [31:0]  table_scales;
    logic [1:0]   read_select;
    logic [1:0]   read_enable;
    logic [5:0]   read_row;
    logic         read_valid;
    logic [7:0]   read_scale;
    logic [14:0]  read_header;
    logic [31:0]  read_buffer;
    logic         drain_busy;
    logic [1:0]   held_beats;
    logic [5:0]   sram_address [2];
    logic [255:0] read_data [2];

    // RECEIVE-IN REGISTER
    // The write stage never stalls, so one register stage with a registered ready takes the place
    // of a skid buffer. It is cut into slices of 32 bits, whose handshake flops stay equal, and the
    // header slice gives them.
    // The scale is held eight times, because each copy is written to 16 rows of the scale array.
    // The buffer bit has a copy for the table writes, and the mask, token slot and count have one
    // for the writes to buffer 1. The sender has a copy for the row address.
    assign beat_in = {rcv_header[4:2], rcv_header[19:9], rcv_header[6], {7{rcv_scale}}, rcv_header, rcv_scale, rcv_data};

    for (genvar s = 0; s < SLICES; s++) begin : g_receive_in
        localparam int LOW = 32 * s;
        localparam int SIZE = (WIDTH - LOW < 32) ? WIDTH - LOW : 32;

        logic slice_ready;
        logic slice_valid;

        dce_input_register #(
            .WIDTH (SIZE)
        ) u_receive_in (
            .clk           (clk),
            .reset_ready_n (reset_ready_n),
            .accept        (run),
            .in_valid      (rcv_valid),
            .in_ready      (slice_ready),
            .in_data       (beat_in[LOW +: SIZE]),
            .out_valid     (slice_valid),
            .out_data      (beat[LOW +: SIZE])
        );

        if (s == HEADER_SLICE) begin : g_handshake
            assign rcv_ready = slice_ready;
            assign beat_valid = slice_valid;
        end
    end

    assign beat_data = beat[255:0];
    assign beat_scale = {beat[351:296], beat[263:256]};
    assign beat_table_buffer = beat[352];
    assign beat_table_fields = beat[363:353];
    assign beat_header = beat[295:264];
    assign beat_row_sender = beat[366:364];

    // WRITE STAGE
    dce_receive_write u_write (
        .clk                 (clk),
        .reset_ready_n       (reset_ready_n),
        .reset_state_n       (reset_state_n),
        .slot_base           (slot_base),
        .active_devices      (active_devices),
        .beat_valid          (beat_valid),
        .header              (beat_header),
        .row_sender          (beat_row_sender),
        .table_buffer        (beat_table_buffer),
        .table_fields        (beat_table_fields),
        .scale               (beat_scale),
        .drain_start         (drain_start),
        .drain_start_buffer  (drain_start_buffer),
        .drain_end           (drain_end),
        .drain_buffer        (drain_buffer),
        .sram_write          (sram_write),
        .write_row           (write_row),
        .row_update          (row_update),
        .slot_update         (slot_update),
        .update_buffer       (update_buffer),
        .update_slot         (update_slot),
        .update_beat         (update_beat),
        .update_scale        (update_scale),
        .update_entry        (update_entry),
        .used                (used),
        .complete            (complete),
        .oldest_complete     (oldest_complete),
        .protocol_error      (protocol_error),
        .peer_release_valid  (peer_release_valid),
        .peer_release_device (peer_release_device),
        .peer_release_buffer (peer_release_buffer)
    );

    // SCALES AND SLOT TABLE
    dce_receive_scale_array u_scale_array (
        .clk          (clk),
        .scan_en      (scan_en),
        .write_enable (row_update),
        .write_buffer (update_buffer),
        .write_slot   (update_slot),
        .write_beat   (update_beat),
        .write_scale  (update_scale),
        .read_match   (read_match),
        .read_buffer  (read_match_buffer[3:0]),
        .read_scales  (table_scales)
    );

    dce_receive_slot_table u_slot_table (
        .clk          (clk),
        .scan_en      (scan_en),
        .write_enable (slot_update),
        .write_buffer (update_buffer),
        .write_slot   (update_slot),
        .write_entry  (update_entry),
        .read_match   (read_match),
        .read_buffer  (read_match_buffer[4]),
        .read_entry   (table_entry)
    );

    // DRAIN
    dce_receive_drain u_drain (
        .clk                (clk),
        .reset_ready_n      (reset_ready_n),
        .reset_state_n      (reset_state_n),
        .scan_en            (scan_en),
        .slot_base          (slot_base),
        .used               (used),
        .complete           (complete),
        .oldest_complete    (oldest_complete),
        .held_beats         (held_beats),
        .table_entry        (table_entry),
        .table_scales       (table_scales),
        .drain_start        (drain_start),
        .drain_start_buffer (drain_start_buffer),
        .drain_end          (drain_end),
        .drain_buffer       (drain_buffer),
        .read_match         (read_match),
        .read_match_buffer  (read_match_buffer),
        .read_select        (read_select),
        .read_enable        (read_enable),
        .read_row           (read_row),
        .read_valid         (read_valid),
        .read_scale         (read_scale),
        .read_header        (read_header),
        .read_buffer        (read_buffer),
        .drain_busy         (drain_busy),
        .release_request    (release_request),
        .release_buffer     (release_buffer),
        .release_done       (release_done)
    );

    // SLOT BUFFERS
    // Only the draining buffer is read, and writes to it are discarded, so each
    // macro sees either the write stage or the drain in any cycle.
    assign sram_address[0] = read_select[0] ? read_row : write_row;
    assign sram_address[1] = read_select[1] ? read_row : write_row;

    dce_sram_64x256 u_slot_buffer_0 (
        .clk        (clk),
        .enable     (sram_write[0] || read_enable[0]),
        .write      (sram_write[0]),
        .address    (sram_address[0]),
        .write_data (beat_data),
        .read_data  (read_data[0])
    );

    dce_sram_64x256 u_slot_buffer_1 (
        .clk        (clk),
        .enable     (sram_write[1] || read_enable[1]),
        .write      (sram_write[1]),
        .address    (sram_address[1]),
        .write_data (beat_data),
        .read_data  (read_data[1])
    );

    // EXPERT-OUT
    dce_receive_output u_output (
        .clk           (clk),
        .reset_ready_n (reset_ready_n),
        .reset_state_n (reset_state_n),
        .scan_en       (scan_en),
        .read_valid    (read_valid),
        .read_buffer   (read_buffer),
        .read_data_0   (read_data[0]),
        .read_data_1   (read_data[1]),
        .read_scale    (read_scale),
        .read_header   (read_header),
        .held_beats    (held_beats),
        .exp_data      (exp_data),
        .exp_scale     (exp_scale),
        .exp_header    (exp_header),
        .exp_valid     (exp_valid),
        .exp_ready     (exp_ready)
    );

    // IDLE
    always_ff @(posedge clk) begin
        if (!reset_state_n) begin
            idle <= 1'b1;
        end else begin
            idle <= !run && !(rcv_valid && rcv_ready) && !beat_valid && (complete == 2'b00) && !drain_busy && !read_valid && (held_beats == 2'd0);
        end
    end

endmodule
