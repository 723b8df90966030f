// Two-entry skid buffer whose output word comes straight from a register.
module dce_skid_register #(
    parameter int WIDTH = 32,
    parameter int COPY_WIDTH = 8               // bits behind one copy of an enable or select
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

    logic [WIDTH-1:0]  head;
    logic [WIDTH-1:0]  spare;
    logic [1:0]        count;
    logic [1:0]        count_next;
    logic              push;
    logic              pop;
    logic              head_load;
    logic [COPIES-1:0] spare_enable;     // copies of in_ready
    logic [COPIES-1:0] head_from_spare;  // copies of count == 2

    assign push = in_valid && in_ready;
    assign pop = out_valid && out_ready;
    assign out_data = head;

    always_comb begin
        count_next = count;
        if (push && !pop) begin
            count_next = count + 2'd1;
        end else if (pop && !push) begin
            count_next = count - 2'd1;
        end
    end

    // STORAGE
    // The head is reloaded whenever it is empty or leaves, and the spare whenever ready is high,
    // valid or not, so neither the input valid nor the output word drives a select.
    assign head_load = (count == 2'd0) || pop;

    always_ff @(posedge clk) begin
        for (int i = 0; i < WIDTH; i++) begin
            if (head_load) begin
                head[i] <= head_from_spare[i / COPY_WIDTH] ? spare[i] : in_data[i];
            end
            if (spare_enable[i / COPY_WIDTH]) begin
                spare[i] <= in_data[i];
            end
        end
    end

    // COUNT
    always_ff @(posedge clk) begin
        if (!reset_state_n) begin
            count <= 2'd0;
            head_from_spare <= '0;
        end else begin
            count <= count_next;
            head_from_spare <= {COPIES{count_next == 2'd2}};
        end
    end

    // HANDSHAKE FLOPS
    always_ff @(posedge clk) begin
        if (!reset_ready_n) begin
            in_ready <= 1'b0;
            spare_enable <= '0;
            out_valid <= 1'b0;
        end else begin
            in_ready <= accept && (count_next != 2'd2);
            spare_enable <= {COPIES{accept && (count_next != 2'd2)}};
            out_valid <= (count_next != 2'd0);
        end
    end

endmodule
