// Exact FP32 product of a BF16 element and a BF16 gate, flushed and saturated at the FP32 range.
module dce_bf16_product (
    input  logic [15:0] element,
    input  logic [15:0] gate,
    output logic [31:0] product
);

    logic       sign;
    logic [7:0] element_exponent;
    logic [7:0] gate_exponent;
    logic       element_zero;
    logic       element_infinity;
    logic       element_nan;
    logic       gate_zero;
    logic       gate_infinity;
    logic       gate_nan;
    logic       result_nan;
    logic       result_infinity;
    logic       result_zero;

    logic [15:0] significand;
    logic [22:0] fraction;
    logic [9:0]  exponent_low;   // biased exponent for a significand below 2
    logic [9:0]  exponent_high;
    logic [9:0]  exponent;
    logic        overflow;
    logic        underflow;

    // CLASSIFY
    assign sign = element[15] ^ gate[15];
    assign element_exponent = element[14:7];
    assign gate_exponent = gate[14:7];

    // Subnormal inputs count as zeros of their sign.
    assign element_zero = (element_exponent == 8'h00);
    assign element_infinity = (element_exponent == 8'hFF) && (element[6:0] == 7'h00);
    assign element_nan = (element_exponent == 8'hFF) && (element[6:0] != 7'h00);
    assign gate_zero = (gate_exponent == 8'h00);
    assign gate_infinity = (gate_exponent == 8'hFF) && (gate[6:0] == 7'h00);
    assign gate_nan = (gate_exponent == 8'hFF) && (gate[6:0] != 7'h00);

    assign result_nan = element_nan || gate_nan || (element_infinity && gate_zero) || (element_zero && gate_infinity);
    assign result_infinity = element_infinity || gate_infinity;
    assign result_zero = element_zero || gate_zero;

    // SIGNIFICAND PRODUCT
    assign significand = {1'b1, element[6:0]} * {1'b1, gate[6:0]};
    assign fraction = significand[15] ? {significand[14:0], 8'h00} : {significand[13:0], 9'h000};

    // EXPONENT
    assign exponent_low = {2'b00, element_exponent} + {2'b00, gate_exponent} - 10'd127;
    assign exponent_high = {2'b00, element_exponent} + {2'b00, gate_exponent} - 10'd126;
    assign exponent = significand[15] ? exponent_high : exponent_low;
    assign overflow = !exponent[9] && (exponent[8:0] >= 9'd255);
    assign underflow = exponent[9] || (exponent[8:0] == 9'd0);

    // RESULT
    always_comb begin
        if (result_nan) begin
            product = 32'h7FC0_0000;
        end else if (result_infinity || (!result_zero && overflow)) begin
            product = {sign, 8'hFF, 23'h000000};
        end else if (result_zero || underflow) begin
            product = {sign, 31'h0000_0000};
        end else begin
            product = {sign, exponent[7:0], fraction};
        end
    end

endmodule
