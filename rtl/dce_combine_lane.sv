// One combine lane: a gate product added to its accumulator element.
module dce_combine_lane #(
    parameter int PASSES = 1,                         // lane passes per accumulator line
    localparam int STEPS = 2 * PASSES,                // decode steps per return beat
    localparam int STEP_BITS = $clog2(STEPS)
) (
    input  logic                             clk,
    input  logic                             reset_state_n,
    input  logic                             scan_en,
    input  logic [STEPS-1:0][31:0]           product_choice,      // this lane's product at each decode step
    input  logic                             issue,               // an op leaves decode
    input  logic [7:0]                       bank_select_next,    // one-hot read bank, zero for a first update
    input  logic                             read_valid,
    input  logic                             add_valid,
    input  logic                             hold_result,         // the write stage holds a first pass
    input  logic [7:0][PASSES-1:0][31:0]     bank_element,        // this lane's elements of each bank's read data
    output logic [PASSES-1:0][31:0]          line_element         // this lane's elements of the line to write
);

    logic [3:0][STEP_BITS-1:0] step;              // copies of the decode step, each selects 8 product bits

    logic                 product_clk;
    logic [31:0]          read_product;
    logic [3:0][7:0]      read_bank_select;        // copies, each selects 8 bits of every bank's element
    logic [31:0]          read_operand;
    logic [31:0]          bank_operand;
    logic [31:0]          sum;

    // STEP COPIES
    // The copies count the issues themselves, so the decode step drives none of them.
    always_ff @(posedge clk) begin
        if (!reset_state_n) begin
            step <= '0;
        end else if (issue) begin
            step <= {4{(step[0] == STEP_BITS'(STEPS - 1)) ? STEP_BITS'(0) : step[0] + STEP_BITS'(1)}};
        end
    end

    dce_clock_gate u_product_gate (
        .clk         (clk),
        .enable      (issue),
        .test_enable (scan_en),
        .gated_clk   (product_clk)
    );

    always_ff @(posedge product_clk) begin
        for (int group = 0; group < 4; group++) begin
            read_product[8 * group +: 8] <= product_choice[step[group]][8 * group +: 8];
        end
        read_bank_select <= {4{bank_select_next}};
    end

    // ACCUMULATOR OPERAND
    // A first update has no bank selected, so the operand is +0.
    always_comb begin
        bank_operand = 32'h0000_0000;
        for (int bank = 0; bank < 8; bank++) begin
            for (int group = 0; group < 4; group++) begin
                bank_operand[8 * group +: 8] = bank_operand[8 * group +: 8] | ({8{read_bank_select[group][bank]}} & bank_element[bank][0][8 * group +: 8]);
            end
        end
    end

    generate
        if (PASSES == 1) begin : g_one_pass

            assign read_operand = bank_operand;

        end else begin : g_two_passes

            logic        read_second_pass;
            logic        hold_clk;
            logic [31:0] read_hold;
            logic [31:0] bank_operand_high;

            always_ff @(posedge product_clk) begin
                read_second_pass <= step[0][0];
            end

            // The bank's read data is gone a cycle later, so the second half is held for the second pass.
            always_comb begin
                bank_operand_high = 32'h0000_0000;
                for (int bank = 0; bank < 8; bank++) begin
                    for (int group = 0; group < 4; group++) begin
                        bank_operand_high[8 * group +: 8] = bank_operand_high[8 * group +: 8] | ({8{read_bank_select[group][bank]}} & bank_element[bank][1][8 * group +: 8]);
                    end
                end
            end

            dce_clock_gate u_hold_gate (
                .clk         (clk),
                .enable      (read_valid && !read_second_pass),
                .test_enable (scan_en),
                .gated_clk   (hold_clk)
            );

            always_ff @(posedge hold_clk) begin
                read_hold <= bank_operand_high;
            end

            assign read_operand = read_second_pass ? read_hold : bank_operand;

        end
    endgenerate

    // ADDER
    dce_fp32_add u_add (
        .clk          (clk),
        .scan_en      (scan_en),
        .align_enable (read_valid),
        .sum_enable   (add_valid),
        .addend_a     (read_operand),
        .addend_b     (read_product),
        .sum          (sum)
    );

    // LINE ELEMENTS
    generate
        if (PASSES == 1) begin : g_one_result

            assign line_element[0] = sum;

        end else begin : g_two_results

            logic        result_clk;
            logic [31:0] result_hold;

            dce_clock_gate u_result_gate (
                .clk         (clk),
                .enable      (hold_result),
                .test_enable (scan_en),
                .gated_clk   (result_clk)
            );

            always_ff @(posedge result_clk) begin
                result_hold <= sum;
            end

            assign line_element[0] = result_hold;
            assign line_element[1] = sum;

        end
    endgenerate

endmodule
