// Token slot and contribution count of every slot of both slot buffers.
module dce_receive_slot_table (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        write_enable,
    input  logic        write_buffer,
    input  logic [3:0]  write_slot,    // {sender, slot}
    input  logic [13:0] write_entry,   // {count, token slot} for buffer 0 and a copy for buffer 1
    input  logic [15:0] read_match,    // one-hot {sender, slot}
    input  logic        read_buffer,
    output logic [6:0]  read_entry
);

    logic [223:0] entries;                   // entry i at [7i+6:7i]
    logic [1:0][6:0] buffer_entries;         // the matching slot's entry in each buffer

    // WRITE PORT
    for (genvar i = 0; i < 32; i++) begin : g_entry
        logic       entry_clk;
        logic [6:0] entry;

        dce_clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (write_enable && ({write_buffer, write_slot} == i)),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry <= write_entry[7 * (i / 16) +: 7];
        end

        assign entries[7 * i +: 7] = entry;
    end

    // ONE-HOT READ PORT
    always_comb begin
        buffer_entries = '0;
        for (int b = 0; b < 2; b++) begin
            for (int s = 0; s < 16; s++) begin
                buffer_entries[b] = buffer_entries[b] | (entries[7 * (16 * b + s) +: 7] & {7{read_match[s]}});
            end
        end
        read_entry = read_buffer ? buffer_entries[1] : buffer_entries[0];
    end

endmodule
