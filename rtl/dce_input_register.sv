// Input register of a port whose consumer takes a beat in every cycle, with a registered ready.
module dce_input_register #(
    parameter int WIDTH = 32
) (
    input  logic             clk,
    input  logic             reset_ready_n,
    input  logic             accept,         // ready follows this one cycle later
    input  logic             in_valid,
    output logic             in_ready,
    input  logic [WIDTH-1:0] in_data,
    output logic             out_valid,
    output logic [WIDTH-1:0] out_data
);

    // HANDSHAKE FLOPS
    always_ff @(posedge clk) begin
        if (!reset_ready_n) begin
            in_ready <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            in_ready <= accept;
            out_valid <= in_valid && in_ready;
        end
    end

    // The word is loaded in every cycle, valid or not, so no enable fans out to it.
    always_ff @(posedge clk) begin
        out_data <= in_data;
    end

endmodule
