// Reset synchronizer with an asynchronous first stage and three plain stages.
module dce_reset_sync (
    input  logic clk,
    input  logic reset_in_n,
    output logic reset_ready_n,  // stage 3: readies and valids
    output logic reset_state_n   // stage 4: all other state
);

    logic first_stage;
    logic second_stage;

    // Only the first flop clears asynchronously, so every later stage and every
    // flop that it resets sees the assertion at a known clock edge.
    always_ff @(posedge clk or negedge reset_in_n) begin
        if (!reset_in_n) begin
            first_stage <= 1'b0;
        end else begin
            first_stage <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        second_stage <= first_stage;
        reset_ready_n <= second_stage;
        reset_state_n <= reset_ready_n;
    end

endmodule
