// Combine unit beside a mutated copy of it, with shared inputs and compared outputs.
module combine_miter (
    input  logic         clk,
    input  logic         reset_ready_n,
    input  logic         scan_en,
    input  logic         run,
    input  logic [255:0] ret_data,
    input  logic [31:0]  ret_header,
    input  logic         ret_valid,
    input  logic         cmb_ready
);

    logic         reset_state_n;

    logic         original_idle;
    logic         original_ret_ready;
    logic [255:0] original_cmb_data;
    logic [15:0]  original_cmb_header;
    logic         original_cmb_valid;

    logic         mutant_idle;
    logic         mutant_ret_ready;
    logic [255:0] mutant_cmb_data;
    logic [15:0]  mutant_cmb_header;
    logic         mutant_cmb_valid;

    // RESET
    // The synchronizer moves the state reset one cycle behind the ready reset, both ways.
    initial begin
        reset_state_n = 1'b0;
    end

    always_ff @(posedge clk) begin
        reset_state_n <= reset_ready_n;
    end

    // UNITS
    dce_combine u_original (
        .clk           (clk),
        .reset_ready_n (reset_ready_n),
        .reset_state_n (reset_state_n),
        .scan_en       (scan_en),
        .run           (run),
        .idle          (original_idle),
        .ret_data      (ret_data),
        .ret_header    (ret_header),
        .ret_valid     (ret_valid),
        .ret_ready     (original_ret_ready),
        .cmb_data      (original_cmb_data),
        .cmb_header    (original_cmb_header),
        .cmb_valid     (original_cmb_valid),
        .cmb_ready     (cmb_ready)
    );

    dce_combine_mutant u_mutant (
        .clk           (clk),
        .reset_ready_n (reset_ready_n),
        .reset_state_n (reset_state_n),
        .scan_en       (scan_en),
        .run           (run),
        .idle          (mutant_idle),
        .ret_data      (ret_data),
        .ret_header    (ret_header),
        .ret_valid     (ret_valid),
        .ret_ready     (mutant_ret_ready),
        .cmb_data      (mutant_cmb_data),
        .cmb_header    (mutant_cmb_header),
        .cmb_valid     (mutant_cmb_valid),
        .cmb_ready     (cmb_ready)
    );

    // OUTPUTS
    // The inputs of the banks and lanes are compared by prepare.py, which cuts those units out.
    always_comb begin
        assert (original_idle == mutant_idle);
        assert (original_ret_ready == mutant_ret_ready);
        assert (original_cmb_data == mutant_cmb_data);
        assert (original_cmb_header == mutant_cmb_header);
        assert (original_cmb_valid == mutant_cmb_valid);
    end

endmodule
