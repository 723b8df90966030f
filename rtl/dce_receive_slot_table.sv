// Token slot and contribution count of every slot of both slot buffers.
module dce_receive_slot_table (
    input  logic        clk,
    input  logic        write_enable,
    input  logic        write_buffer,
    input  logic [3:0]  write_slot,    // {sender, slot}
    input  logic [6:0]  write_entry,   // {count, token slot}
    input  logic [31:0] read_match,    // one-hot {buffer, sender, slot}
    output logic [6:0]  read_entry
);

    logic [6:0] entries [32];

    // WRITE PORT
    always_ff @(posedge clk) begin
        if (write_enable) begin
            entries[{write_buffer, write_slot}] <= write_entry;
        end
    end

    // ONE-HOT READ PORT
    always_comb begin
        read_entry = '0;
        for (int i = 0; i < 32; i++) begin
            read_entry = read_entry | (entries[i] & {7{read_match[i]}});
        end
    end

endmodule
