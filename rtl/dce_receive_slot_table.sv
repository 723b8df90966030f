// Token slot and contribution count of every slot of both slot buffers.
module dce_receive_slot_table (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        write_enable,
    input  logic        write_buffer,
    input  logic [3:0]  write_slot,    // {sender, slot}
    input  logic [6:0]  write_entry,   // {count, token slot}
    input  logic [31:0] read_match,    // one-hot {buffer, sender, slot}
    output logic [6:0]  read_entry
);

    logic [223:0] entries;                   // entry i at [7i+6:7i]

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
            entry <= write_entry;
        end

        assign entries[7 * i +: 7] = entry;
    end

    // ONE-HOT READ PORT
    always_comb begin
        read_entry = '0;
        for (int i = 0; i < 32; i++) begin
            read_entry = read_entry | (entries[7 * i +: 7] & {7{read_match[i]}});
        end
    end

endmodule
