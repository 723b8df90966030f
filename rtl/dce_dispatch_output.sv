// Dispatch-out register with one spare entry for the beat in flight during a stall.
module dce_dispatch_output #(
    parameter int WIDTH = 312,
    parameter int GROUP_WIDTH = 32,             // bits behind one clock gate
    parameter int SELECT_WIDTH = 8,             // bits behind one copy of the head select
    parameter int ADVANCE_COPIES = 3
) (
    input  logic                      clk,
    input  logic                      reset_ready_n,
    input  logic                      scan_en,
    input  logic                      push,
    input  logic [WIDTH-1:0]          push_word,
    output logic [WIDTH-1:0]          out_word,
    output logic                      out_valid,
    input  logic                      out_ready,
    output logic [ADVANCE_COPIES-1:0] advance,  // equal copies of the pipeline advance
    output logic                      empty
);

    localparam int GROUPS = (WIDTH + GROUP_WIDTH - 1) / GROUP_WIDTH;
    localparam int SELECTS = (WIDTH + SELECT_WIDTH - 1) / SELECT_WIDTH;

    logic              head_free;
    logic              head_load;
    logic              spare_valid;
    logic [SELECTS-1:0] spare_select;           // copies of spare_valid for the head multiplexers
    logic              out_valid_next;
    logic              spare_valid_next;

    // HANDSHAKE
    assign head_free = !out_valid || out_ready;
    assign head_load = head_free && (spare_valid || push);
    assign empty = !out_valid && !spare_valid;

    always_comb begin
        if (head_free) begin
            out_valid_next = spare_valid || push;
            spare_valid_next = spare_valid && push;
        end else begin
            out_valid_next = 1'b1;
            spare_valid_next = spare_valid || push;
        end
    end

    // The advance is registered, so it stops the pipeline one beat late; the spare entry takes that beat.
    always_ff @(posedge clk) begin
        if (!reset_ready_n) begin
            out_valid <= 1'b0;
            spare_valid <= 1'b0;
            spare_select <= '0;
            advance <= '0;
        end else begin
            out_valid <= out_valid_next;
            spare_valid <= spare_valid_next;
            spare_select <= {SELECTS{spare_valid_next}};
            advance <= {ADVANCE_COPIES{!(out_valid_next && spare_valid_next)}};
        end
    end

    // HEAD AND SPARE WORDS
    for (genvar g = 0; g < GROUPS; g++) begin : gen_group
        localparam int LOW = g * GROUP_WIDTH;
        localparam int SIZE = (WIDTH - LOW < GROUP_WIDTH) ? WIDTH - LOW : GROUP_WIDTH;

        logic            head_clock;
        logic            spare_clock;
        logic [SIZE-1:0] head_part;
        logic [SIZE-1:0] spare_part;

        dce_clock_gate u_head_gate (
            .clk         (clk),
            .enable      (head_load),
            .test_enable (scan_en),
            .gated_clk   (head_clock)
        );

        dce_clock_gate u_spare_gate (
            .clk         (clk),
            .enable      (push),
            .test_enable (scan_en),
            .gated_clk   (spare_clock)
        );

        always_ff @(posedge head_clock) begin
            for (int i = 0; i < SIZE; i++) begin
                head_part[i] <= spare_select[(LOW + i) / SELECT_WIDTH] ? spare_part[i] : push_word[LOW + i];
            end
        end

        always_ff @(posedge spare_clock) begin
            spare_part <= push_word[LOW +: SIZE];
        end

        assign out_word[LOW +: SIZE] = head_part;
    end

endmodule
