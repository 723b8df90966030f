// Row scales of both slot buffers, written per row and read four beats at a time.
module dce_receive_scale_array (
    input  logic        clk,
    input  logic        write_enable,
    input  logic        write_buffer,
    input  logic [3:0]  write_slot,    // {sender, slot}
    input  logic [1:0]  write_beat,
    input  logic [7:0]  write_scale,
    input  logic [31:0] read_match,    // one-hot {buffer, sender, slot}
    output logic [31:0] read_scales    // beat b at [8b+7:8b]
);

    logic [31:0] scales [32];

    // WRITE PORT
    always_ff @(posedge clk) begin
        if (write_enable) begin
            scales[{write_buffer, write_slot}][8 * write_beat +: 8] <= write_scale;
        end
    end

    // ONE-HOT READ PORT
    always_comb begin
        read_scales = '0;
        for (int i = 0; i < 32; i++) begin
            read_scales = read_scales | (scales[i] & {32{read_match[i]}});
        end
    end

endmodule
