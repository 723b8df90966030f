// Block scale of 32 BF16 elements from the largest exponent field.
module dce_dispatch_scale (
    input  logic [511:0] block,
    output logic [7:0]   scale,    // E8M0 code
    output logic         special   // an element is an infinity or a NaN
);

    logic [7:0] tier0 [32];
    logic [7:0] tier1 [16];
    logic [7:0] tier2 [8];
    logic [7:0] tier3 [4];
    logic [7:0] tier4 [2];
    logic [7:0] largest;

    // MAXIMUM TREE
    always_comb begin
        for (int i = 0; i < 32; i++) begin
            tier0[i] = block[16 * i + 7 +: 8];
        end
        for (int i = 0; i < 16; i++) begin
            tier1[i] = (tier0[2 * i] > tier0[2 * i + 1]) ? tier0[2 * i] : tier0[2 * i + 1];
        end
        for (int i = 0; i < 8; i++) begin
            tier2[i] = (tier1[2 * i] > tier1[2 * i + 1]) ? tier1[2 * i] : tier1[2 * i + 1];
        end
        for (int i = 0; i < 4; i++) begin
            tier3[i] = (tier2[2 * i] > tier2[2 * i + 1]) ? tier2[2 * i] : tier2[2 * i + 1];
        end
        for (int i = 0; i < 2; i++) begin
            tier4[i] = (tier3[2 * i] > tier3[2 * i + 1]) ? tier3[2 * i] : tier3[2 * i + 1];
        end
        largest = (tier4[0] > tier4[1]) ? tier4[0] : tier4[1];
    end

    // E8M0 CODE
    assign special = (largest == 8'hFF);
    assign scale = special ? 8'hFF : ((largest < 8'd8) ? 8'd0 : largest - 8'd8);

endmodule
