// Prefix sum over one expert's 16-slot bitmap, giving each used slot its row in the batch.
module dce_receive_prefix (
    input  logic [15:0] used,
    output logic [63:0] place,       // slot s at [4s+3:4s], count of used slots below s
    output logic [3:0]  last_place,  // place of the highest used slot
    output logic        nonempty
);

    logic [1:0] sum_1 [16];
    logic [2:0] sum_2 [16];
    logic [3:0] sum_4 [16];
    logic [4:0] sum_8 [16];

    // INCLUSIVE SCAN IN FOUR LEVELS
    always_comb begin
        for (int s = 0; s < 16; s++) begin
            if (s >= 1) begin
                sum_1[s] = {1'b0, used[s]} + {1'b0, used[s - 1]};
            end else begin
                sum_1[s] = {1'b0, used[s]};
            end
        end
        for (int s = 0; s < 16; s++) begin
            if (s >= 2) begin
                sum_2[s] = {1'b0, sum_1[s]} + {1'b0, sum_1[s - 2]};
            end else begin
                sum_2[s] = {1'b0, sum_1[s]};
            end
        end
        for (int s = 0; s < 16; s++) begin
            if (s >= 4) begin
                sum_4[s] = {1'b0, sum_2[s]} + {1'b0, sum_2[s - 4]};
            end else begin
                sum_4[s] = {1'b0, sum_2[s]};
            end
        end
        for (int s = 0; s < 16; s++) begin
            if (s >= 8) begin
                sum_8[s] = {1'b0, sum_4[s]} + {1'b0, sum_4[s - 8]};
            end else begin
                sum_8[s] = {1'b0, sum_4[s]};
            end
        end
    end

    // EXCLUSIVE PLACES
    assign place[3:0] = 4'd0;

    for (genvar s = 1; s < 16; s++) begin : g_place
        assign place[4 * s +: 4] = sum_8[s - 1][3:0];
    end

    assign nonempty = |used;
    assign last_place = sum_8[15][3:0] - 4'd1;

endmodule
