// Exact FP32 product of a BF16 element and a BF16 gate in two stages, flushed and saturated at the FP32 range.
module dce_bf16_product (
    input  logic        clk,        // stage register clock, gated by the caller
    input  logic [15:0] element,
    input  logic [15:0] gate,
    output logic [31:0] product     // stage 2, combinational from the stage register
);

    // STAGE 1
    logic       sign;
    logic [7:0] element_exponent;
    logic [7:0] gate_exponent;
    logic       element_zero;
    logic       element_infinity;
    logic       element_nan;
    logic       gate_zero;
    logic       gate_infinity;
    logic       gate_nan;
    logic [9:0] exponent_sum;       // biased exponent for a significand below 2, two's complement

    // STAGE REGISTER
    logic        held_sign;
    logic [15:0] held_significand;
    logic [7:0]  held_exponent;
    logic        held_nan;
    logic        held_infinity;
    logic        held_zero;
    logic        held_overflow_low;
    logic        held_overflow_high;
    logic        held_underflow_low;
    logic        held_underflow_high;

    // STAGE 2
    logic        carry;
    logic [22:0] fraction;
    logic [7:0]  exponent;
    logic        overflow;
    logic        underflow;

    // CLASSIFY
    // Subnormal inputs count as zeros of their sign.
    assign sign = element[15] ^ gate[15];
    assign element_exponent = element[14:7];
    assign gate_exponent = gate[14:7];
    assign element_zero = (element_exponent == 8'h00);
    assign element_infinity = (element_exponent == 8'hFF) && (element[6:0] == 7'h00);
    assign element_nan = (element_exponent == 8'hFF) && (element[6:0] != 7'h00);
    assign gate_zero = (gate_exponent == 8'h00);
    assign gate_infinity = (gate_exponent == 8'hFF) && (gate[6:0] == 7'h00);
    assign gate_nan = (gate_exponent == 8'hFF) && (gate[6:0] != 7'h00);

    // EXPONENT RANGE
    // Both outcomes of the significand's carry are checked here, beside the multiplier.
    assign exponent_sum = {2'b00, element_exponent} + {2'b00, gate_exponent} - 10'd127;

    always_ff @(posedge clk) begin
        held_sign <= sign;
        held_significand <= {1'b1, element[6:0]} * {1'b1, gate[6:0]};
        held_exponent <= exponent_sum[7:0];
        held_nan <= element_nan || gate_nan || (element_infinity && gate_zero) || (element_zero && gate_infinity);
        held_infinity <= element_infinity || gate_infinity;
        held_zero <= element_zero || gate_zero;
        held_overflow_low <= !exponent_sum[9] && (exponent_sum[8:0] >= 9'd255);
        held_overflow_high <= !exponent_sum[9] && (exponent_sum[8:0] >= 9'd254);
        held_underflow_low <= exponent_sum[9] || (exponent_sum[8:0] == 9'd0);
        held_underflow_high <= exponent_sum[9];
    end

    // NORMALIZE
    assign carry = held_significand[15];
    assign fraction = carry ? {held_significand[14:0], 8'h00} : {held_significand[13:0], 9'h000};
    assign exponent = held_exponent + {7'h00, carry};
    assign overflow = carry ? held_overflow_high : held_overflow_low;
    assign underflow = carry ? held_underflow_high : held_underflow_low;

    // RESULT
    always_comb begin
        if (held_nan) begin
            product = 32'h7FC0_0000;
        end else if (held_infinity || (!held_zero && overflow)) begin
            product = {held_sign, 8'hFF, 23'h000000};
        end else if (held_zero || underflow) begin
            product = {held_sign, 31'h0000_0000};
        end else begin
            product = {held_sign, exponent, fraction};
        end
    end

endmodule
