// Row scales of both slot buffers, written per row and read four beats at a time.
module dce_receive_scale_array (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        write_enable,
    input  logic        write_buffer,
    input  logic [3:0]  write_slot,    // {sender, slot}
    input  logic [1:0]  write_beat,
    input  logic [63:0] write_scale,   // eight copies, one for each 16 rows
    input  logic [15:0] read_match,    // one-hot {sender, slot}
    input  logic [3:0]  read_buffer,   // copies of the buffer, one for each beat
    output logic [31:0] read_scales    // beat b at [8b+7:8b]
);

    logic [1023:0] scales;                   // row r at [8r+7:8r]
    logic [1:0][31:0] buffer_scales;         // the matching slot's scales in each buffer

    // WRITE PORT
    for (genvar row = 0; row < 128; row++) begin : g_row
        logic       row_clk;
        logic [7:0] scale;

        dce_clock_gate u_row_gate (
            .clk         (clk),
            .enable      (write_enable && ({write_buffer, write_slot, write_beat} == row)),
            .test_enable (scan_en),
            .gated_clk   (row_clk)
        );

        always_ff @(posedge row_clk) begin
            scale <= write_scale[8 * (row / 16) +: 8];
        end

        assign scales[8 * row +: 8] = scale;
    end

    // ONE-HOT READ PORT
    // The slot is selected in both buffers first and the buffer last, so the buffer copies
    // select only the 32 bits that remain.
    always_comb begin
        buffer_scales = '0;
        for (int b = 0; b < 2; b++) begin
            for (int s = 0; s < 16; s++) begin
                buffer_scales[b] = buffer_scales[b] | (scales[32 * (16 * b + s) +: 32] & {32{read_match[s]}});
            end
        end
        for (int beat = 0; beat < 4; beat++) begin
            read_scales[8 * beat +: 8] = read_buffer[beat] ? buffer_scales[1][8 * beat +: 8] : buffer_scales[0][8 * beat +: 8];
        end
    end

endmodule
