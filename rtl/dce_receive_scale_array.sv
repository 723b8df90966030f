// Row scales of both slot buffers, written per row and read four beats at a time.
module dce_receive_scale_array (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        write_enable,
    input  logic        write_buffer,
    input  logic [3:0]  write_slot,    // {sender, slot}
    input  logic [1:0]  write_beat,
    input  logic [31:0] write_scale,   // four copies, one for each 32 rows
    input  logic [31:0] read_match,    // one-hot {buffer, sender, slot}
    output logic [31:0] read_scales    // beat b at [8b+7:8b]
);

    logic [1023:0] scales;                   // row r at [8r+7:8r]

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
            scale <= write_scale[8 * (row / 32) +: 8];
        end

        assign scales[8 * row +: 8] = scale;
    end

    // ONE-HOT READ PORT
    always_comb begin
        read_scales = '0;
        for (int i = 0; i < 32; i++) begin
            read_scales = read_scales | (scales[32 * i +: 32] & {32{read_match[i]}});
        end
    end

endmodule
