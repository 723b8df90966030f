// Converts one BF16 element to FP8 E4M3 under a power-of-two block scale.
module dce_fp8_quant (
    input  logic [15:0] element,
    input  logic [7:0]  scale,    // E8M0 code of the block
    input  logic        special,  // block holds an infinity or a NaN
    input  logic        clear,    // message without data
    output logic [7:0]  result
);

    logic       sign;
    logic [7:0] exponent;
    logic [6:0] fraction;
    logic [7:0] significand;
    logic [9:0] biased;           // E4M3 exponent field before rounding, two's complement
    logic       normal;
    logic       tiny;
    logic       normal_up;
    logic [7:0] normal_code;
    logic       clip;
    logic [2:0] tiny_mantissa;
    logic       tiny_guard;
    logic       tiny_sticky;
    logic       tiny_up;
    logic [3:0] tiny_code;

    assign sign = element[15];
    assign exponent = element[14:7];
    assign fraction = element[6:0];
    assign significand = {1'b1, fraction};

    // EXPONENT AFTER SCALING
    assign biased = {2'b00, exponent} + 10'd7 - {2'b00, scale};
    assign normal = !biased[9] && (biased != 10'd0);
    assign tiny = (biased == 10'd0) || ((biased[9:2] == 8'hFF) && (biased[1:0] != 2'b00));

    // NORMAL RANGE
    assign normal_up = fraction[3] && ((fraction[2:0] != 3'b000) || fraction[4]);
    assign normal_code = {1'b0, biased[3:0], fraction[6:4]} + {7'd0, normal_up};
    assign clip = normal_code[7] || (normal_code[6:0] == 7'h7F);

    // SUBNORMAL RANGE
    // The low two bits of the biased exponent give the right shift of 1 to 4.
    always_comb begin
        case (biased[1:0])
            2'b00: begin
                tiny_mantissa = significand[7:5];
                tiny_guard = significand[4];
                tiny_sticky = significand[3:0] != 4'd0;
            end
            2'b11: begin
                tiny_mantissa = {1'b0, significand[7:6]};
                tiny_guard = significand[5];
                tiny_sticky = significand[4:0] != 5'd0;
            end
            2'b10: begin
                tiny_mantissa = {2'b00, significand[7]};
                tiny_guard = significand[6];
                tiny_sticky = significand[5:0] != 6'd0;
            end
            default: begin
                tiny_mantissa = 3'b000;
                tiny_guard = significand[7];
                tiny_sticky = significand[6:0] != 7'd0;
            end
        endcase
    end

    assign tiny_up = tiny_guard && (tiny_sticky || tiny_mantissa[0]);
    assign tiny_code = {1'b0, tiny_mantissa} + {3'd0, tiny_up};

    // RESULT
    always_comb begin
        if (special) begin
            result = 8'h7F;
        end else if (clear) begin
            result = 8'h00;
        end else if ((exponent == 8'd0) || !(normal || tiny)) begin
            result = {sign, 7'h00};
        end else if (normal && clip) begin
            result = {sign, 7'h7E};
        end else if (normal) begin
            result = {sign, normal_code[6:0]};
        end else begin
            result = {sign, 3'b000, tiny_code};
        end
    end

endmodule
