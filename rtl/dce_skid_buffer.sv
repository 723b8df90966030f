// Two-entry skid buffer with a registered ready and a registered valid.
module dce_skid_buffer #(
    parameter int WIDTH = 32,
    parameter int COPY_WIDTH = 8                // bits behind one copy of the read pointer
) (
    input  logic             clk,
    input  logic             reset_ready_n,
    input  logic             reset_state_n,
    input  logic             accept,         // ready may rise only while this is high
    input  logic             in_valid,
    output logic             in_ready,
    input  logic [WIDTH-1:0] in_data,
    output logic             out_valid,
    input  logic             out_ready,
    output logic [WIDTH-1:0] out_data
);

    localparam int COPIES = (WIDTH + COPY_WIDTH - 1) / COPY_WIDTH;

    logic [WIDTH-1:0]  entry [2];
    logic              write_pointer;
    logic [COPIES-1:0] read_pointer;         // equal copies
    logic [1:0]        count;
    logic [1:0]        count_next;
    logic              push;
    logic              pop;

    assign push = in_valid && in_ready;
    assign pop = out_valid && out_ready;

    for (genvar i = 0; i < WIDTH; i++) begin : g_out
        assign out_data[i] = read_pointer[i / COPY_WIDTH] ? entry[1][i] : entry[0][i];
    end

    always_comb begin
        count_next = count;
        if (push && !pop) begin
            count_next = count + 2'd1;
        end else if (pop && !push) begin
            count_next = count - 2'd1;
        end
    end

    // STORAGE
    // The free entry is written whenever ready is high, valid or not, so the
    // input valid does not fan out to every data flop.
    always_ff @(posedge clk) begin
        if (in_ready) begin
            entry[write_pointer] <= in_data;
        end
    end

    // POINTERS
    always_ff @(posedge clk) begin
        if (!reset_state_n) begin
            write_pointer <= 1'b0;
            read_pointer <= '0;
            count <= 2'd0;
        end else begin
            if (push) begin
                write_pointer <= !write_pointer;
            end
            if (pop) begin
                read_pointer <= ~read_pointer;
            end
            count <= count_next;
        end
    end

    // HANDSHAKE FLOPS
    always_ff @(posedge clk) begin
        if (!reset_ready_n) begin
            in_ready <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            in_ready <= accept && (count_next != 2'd2);
            out_valid <= (count_next != 2'd0);
        end
    end

endmodule
