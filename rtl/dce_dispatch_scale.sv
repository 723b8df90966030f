// Block scale of 32 BF16 elements from the largest exponent field.
module dce_dispatch_scale (
    input  logic [511:0] block,
    output logic [7:0]   largest,  // largest exponent field, at least 8
    output logic         special   // an element is an infinity or a NaN
);

    logic [7:0]  exponent [32];
    logic [7:0]  tier1 [8];
    logic [7:0]  tier2 [2];
    logic [31:0] infinite;

    // Each node compares all pairs of its four inputs at once and selects the winner one-hot,
    // which is shallower than two levels of two-input nodes.
    function automatic logic [7:0] largest_of_four(logic [7:0] a, logic [7:0] b, logic [7:0] c, logic [7:0] d);
        logic a_b;
        logic a_c;
        logic a_d;
        logic b_c;
        logic b_d;
        logic c_d;
        logic [3:0] pick;
        a_b = (a >= b);
        a_c = (a >= c);
        a_d = (a >= d);
        b_c = (b >= c);
        b_d = (b >= d);
        c_d = (c >= d);
        pick[0] = a_b && a_c && a_d;
        pick[1] = !a_b && b_c && b_d;
        pick[2] = !a_c && !b_c && c_d;
        pick[3] = !a_d && !b_d && !c_d;
        return ({8{pick[0]}} & a) | ({8{pick[1]}} & b) | ({8{pick[2]}} & c) | ({8{pick[3]}} & d);
    endfunction

    // MAXIMUM TREE
    always_comb begin
        for (int i = 0; i < 32; i++) begin
            exponent[i] = block[16 * i + 7 +: 8];
            infinite[i] = (exponent[i] == 8'hFF);
        end
        for (int i = 0; i < 8; i++) begin
            tier1[i] = largest_of_four(exponent[4 * i], exponent[4 * i + 1], exponent[4 * i + 2], exponent[4 * i + 3]);
        end
        for (int i = 0; i < 2; i++) begin
            tier2[i] = largest_of_four(tier1[4 * i], tier1[4 * i + 1], tier1[4 * i + 2], tier1[4 * i + 3]);
        end
    end

    // The floor of 8 makes the E8M0 code the largest field minus 8 with no separate case below 8.
    assign largest = largest_of_four(tier2[0], tier2[1], 8'd8, 8'd0);
    assign special = (infinite != 32'd0);

endmodule
