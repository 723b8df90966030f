// Three-stage FP32 adder with round to nearest even, flushed subnormals and a canonical NaN.
module dce_fp32_add (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        align_enable,   // stage 1 result is captured at this edge
    input  logic        sum_enable,     // stage 2 result is captured at this edge
    input  logic [31:0] addend_a,
    input  logic [31:0] addend_b,
    output logic [31:0] sum             // stage 3, combinational from the stage 2 register
);

    // STAGE 1 OPERANDS
    logic        a_sign;
    logic        b_sign;
    logic [7:0]  a_exponent;
    logic [7:0]  b_exponent;
    logic        a_zero;
    logic        b_zero;
    logic        a_infinity;
    logic        b_infinity;
    logic        a_nan;
    logic        b_nan;
    logic [30:0] a_magnitude;
    logic [30:0] b_magnitude;
    logic        a_larger;
    logic [7:0]  a_minus_b;
    logic [7:0]  b_minus_a;
    logic [7:0]  exponent_difference;

    // STAGE 1 REGISTER
    logic        align_clk;
    logic        align_sign;
    logic [7:0]  align_exponent;
    logic [23:0] align_large;
    logic [23:0] align_small;
    logic [2:0][4:0] align_shift;      // copies of the shift, each for a third of the kept bits
    logic [4:0]  align_sticky_shift;   // copy of the shift for the sticky bits
    logic        align_subtract;
    logic        align_nan;
    logic        align_infinity;
    logic        align_infinity_sign;
    logic        align_zero_sign;

    // STAGE 2
    logic [2:0][54:0] shifted_small;
    logic [54:0] shifted_sticky;
    logic [25:0] shifted_kept;
    logic [27:0] large_term;
    logic [27:0] small_term;
    logic [27:0] raw_sum;
    logic [4:0]  leading_zeros;

    // STAGE 2 REGISTER
    logic        sum_clk;
    logic        sum_sign;
    logic [7:0]  sum_exponent;
    logic [27:0] sum_value;
    logic [4:0]  sum_leading_zeros;
    logic [3:0][4:0] sum_shift;        // copies of the leading zeros, each for a quarter of the shifter
    logic        sum_zero;
    logic        sum_nan;
    logic        sum_infinity;
    logic        sum_infinity_sign;
    logic        sum_zero_sign;

    // STAGE 3
    logic [3:0][27:0] normalized_part;
    logic [27:0] normalized;
    logic        round_up;
    logic [24:0] rounded;
    logic [9:0]  exponent_normalized;
    logic [9:0]  exponent_carried;        // exponent when rounding carries out
    logic        overflow_normalized;
    logic        overflow_carried;
    logic        round_carry;
    logic [9:0]  exponent_final;
    logic        overflow;
    logic        underflow;

    // UNPACK
    assign a_sign = addend_a[31];
    assign b_sign = addend_b[31];
    assign a_exponent = addend_a[30:23];
    assign b_exponent = addend_b[30:23];
    assign a_zero = (a_exponent == 8'h00);
    assign b_zero = (b_exponent == 8'h00);
    assign a_infinity = (a_exponent == 8'hFF) && (addend_a[22:0] == 23'h000000);
    assign b_infinity = (b_exponent == 8'hFF) && (addend_b[22:0] == 23'h000000);
    assign a_nan = (a_exponent == 8'hFF) && (addend_a[22:0] != 23'h000000);
    assign b_nan = (b_exponent == 8'hFF) && (addend_b[22:0] != 23'h000000);

    // A subnormal operand compares and adds as a zero.
    assign a_magnitude = a_zero ? 31'h0000_0000 : addend_a[30:0];
    assign b_magnitude = b_zero ? 31'h0000_0000 : addend_b[30:0];

    // ORDER BY MAGNITUDE
    assign a_larger = (a_magnitude >= b_magnitude);
    assign a_minus_b = a_exponent - b_exponent;
    assign b_minus_a = b_exponent - a_exponent;
    assign exponent_difference = a_larger ? a_minus_b : b_minus_a;

    dce_clock_gate u_align_gate (
        .clk         (clk),
        .enable      (align_enable),
        .test_enable (scan_en),
        .gated_clk   (align_clk)
    );

    always_ff @(posedge align_clk) begin
        align_sign <= a_larger ? a_sign : b_sign;
        align_exponent <= a_larger ? a_exponent : b_exponent;
        align_large <= a_larger ? {!a_zero, a_magnitude[22:0]} : {!b_zero, b_magnitude[22:0]};
        align_small <= a_larger ? {!b_zero, b_magnitude[22:0]} : {!a_zero, a_magnitude[22:0]};
        align_shift <= {3{(exponent_difference > 8'd31) ? 5'd31 : exponent_difference[4:0]}};
        align_sticky_shift <= (exponent_difference > 8'd31) ? 5'd31 : exponent_difference[4:0];
        align_subtract <= a_sign ^ b_sign;
        align_nan <= a_nan || b_nan || (a_infinity && b_infinity && (a_sign != b_sign));
        align_infinity <= a_infinity || b_infinity;
        align_infinity_sign <= a_infinity ? a_sign : b_sign;
        align_zero_sign <= a_zero && b_zero && a_sign && b_sign;
    end

    // ALIGN
    // The small significand is shifted inside 55 bits so that no bit is lost before the sticky OR.
    // The kept bits and the sticky bits have copies of the shift of their own, which keeps the fanout
    // of each near 30 select inputs.
    for (genvar part = 0; part < 3; part++) begin : g_kept
        assign shifted_small[part] = {align_small, 31'h0000_0000} >> align_shift[part];
    end

    assign shifted_kept = {shifted_small[2][54:47], shifted_small[1][46:38], shifted_small[0][37:29]};
    assign shifted_sticky = {align_small, 31'h0000_0000} >> align_sticky_shift;
    assign large_term = {1'b0, align_large, 3'b000};
    assign small_term = {1'b0, shifted_kept, |shifted_sticky[28:0]};

    // ADD OR SUBTRACT
    // The larger magnitude is on the left, so the difference is never negative.
    assign raw_sum = align_subtract ? (large_term - small_term) : (large_term + small_term);

    // LEADING ZEROS
    always_comb begin
        leading_zeros = 5'd0;
        for (int i = 0; i < 28; i++) begin
            if (raw_sum[i]) begin
                leading_zeros = 5'(27 - i);
            end
        end
    end

    dce_clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (sum_enable),
        .test_enable (scan_en),
        .gated_clk   (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
        sum_sign <= align_sign;
        sum_exponent <= align_exponent;
        sum_value <= raw_sum;
        sum_leading_zeros <= leading_zeros;
        sum_shift <= {4{leading_zeros}};
        sum_zero <= (raw_sum == 28'h000_0000);
        sum_nan <= align_nan;
        sum_infinity <= align_infinity;
        sum_infinity_sign <= align_infinity_sign;
        sum_zero_sign <= align_zero_sign;
    end

    // NORMALIZE
    for (genvar part = 0; part < 4; part++) begin : g_normalize
        assign normalized_part[part] = sum_value << sum_shift[part];
        assign normalized[7 * part +: 7] = normalized_part[part][7 * part +: 7];
    end
    assign exponent_normalized = {2'b00, sum_exponent} + 10'd1 - {5'b00000, sum_leading_zeros};

    // ROUND TO NEAREST EVEN
    assign round_up = normalized[3] && (normalized[4] || (normalized[2:0] != 3'b000));
    assign rounded = {1'b0, normalized[27:4]} + {24'h000000, round_up};

    // Both exponents and their overflow are formed beside the rounding adder, and its carry
    // only selects among them, which keeps the exponent adder off the end of the path.
    assign round_carry = round_up && (normalized[27:4] == 24'hFF_FFFF);
    assign exponent_carried = exponent_normalized + 10'd1;
    assign overflow_normalized = !exponent_normalized[9] && (exponent_normalized[8:0] >= 9'd255);
    assign overflow_carried = !exponent_carried[9] && (exponent_carried[8:0] >= 9'd255);
    assign exponent_final = round_carry ? exponent_carried : exponent_normalized;

    // A tiny result only comes from cancellation, which is exact, so it is flushed before rounding.
    assign overflow = round_carry ? overflow_carried : overflow_normalized;
    assign underflow = exponent_normalized[9] || (exponent_normalized[8:0] == 9'd0);

    // RESULT
    always_comb begin
        if (sum_nan) begin
            sum = 32'h7FC0_0000;
        end else if (sum_infinity) begin
            sum = {sum_infinity_sign, 8'hFF, 23'h000000};
        end else if (sum_zero) begin
            sum = {sum_zero_sign, 31'h0000_0000};
        end else if (underflow) begin
            sum = {sum_sign, 31'h0000_0000};
        end else if (overflow) begin
            sum = {sum_sign, 8'hFF, 23'h000000};
        end else begin
            sum = {sum_sign, exponent_final[7:0], rounded[22:0]};
        end
    end

endmodule
