// Converts one BF16 element to FP8 E4M3 under a power-of-two block scale.
module dce_fp8_quant (
    input  logic [15:0] element,
    input  logic [7:0]  largest,  // largest exponent field of the block, at least 8
    input  logic        special,  // block holds an infinity or a NaN
    input  logic        clear,    // message without data
    output logic [7:0]  result
);

    logic       sign;
    logic [7:0] exponent;
    logic [6:0] fraction;
    logic [7:0] significand;
    logic [7:0] distance;         // largest minus this exponent field
    logic [3:0] field;            // E4M3 exponent field of a normal result before rounding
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
    // The scale is 2^(largest - 135), so the E4M3 field is 15 - distance: normal up to a
    // distance of 14, subnormal from 15 to 18, and zero beyond.
    assign distance = largest - exponent;
    assign field = ~distance[3:0];
    assign normal = (distance[7:4] == 4'd0) && (distance[3:0] != 4'hF);
    assign tiny = (distance == 8'd15) || ((distance[7:4] == 4'd1) && (distance[3:2] == 2'b00) && (distance[1:0] != 2'b11));

    // NORMAL RANGE
    assign normal_up = fraction[3] && ((fraction[2:0] != 3'b000) || fraction[4]);
    assign normal_code = {1'b0, field, fraction[6:4]} + {7'd0, normal_up};
    assign clip = normal_code[7] || (normal_code[6:0] == 7'h7F);

    // SUBNORMAL RANGE
    // The low two bits of the distance give the right shift of 1 to 4.
    always_comb begin
        case (distance[1:0])
            2'b11: begin
                tiny_mantissa = significand[7:5];
                tiny_guard = significand[4];
                tiny_sticky = significand[3:0] != 4'd0;
            end
            2'b00: begin
                tiny_mantissa = {1'b0, significand[7:6]};
                tiny_guard = significand[5];
                tiny_sticky = significand[4:0] != 5'd0;
            end
            2'b01: begin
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
