// Combine readout beside a mutated copy of it, both reset by the core reset synchronizer.
module readout_reset_miter #(
    parameter bit VALID_BEATS_ONLY = 1'b0          // compare combine-out data only in valid beats
) (
    input  logic              clk,
    input  logic              reset_in_n,          // rst_n at the rising edge
    input  logic              reset_pulse,         // rst_n fell and rose again since the edge before
    input  logic              scan_en,
    input  logic              finish_valid,
    input  logic [4:0]        finish_token,
    input  logic [15:0]       start_line_valid,
    input  logic [7:0]        bank_busy,
    input  logic [7:0][255:0] bank_read_data,
    input  logic              cmb_ready
);

    logic              reset_ready_n;
    logic              reset_state_n;

    logic              original_start;
    logic [4:0]        original_start_token;
    logic [7:0]        original_read_request;
    logic [5:0]        original_read_address;
    logic              original_row_done;
    logic [31:0]       original_row_done_select;
    logic [255:0]      original_cmb_data;
    logic [15:0]       original_cmb_header;
    logic              original_cmb_valid;
    logic              original_empty;

    logic              mutant_start;
    logic [4:0]        mutant_start_token;
    logic [7:0]        mutant_read_request;
    logic [5:0]        mutant_read_address;
    logic              mutant_row_done;
    logic [31:0]       mutant_row_done_select;
    logic [255:0]      mutant_cmb_data;
    logic [15:0]       mutant_cmb_header;
    logic              mutant_cmb_valid;
    logic              mutant_empty;

    // RESET
    // reset_pulse is wired to the first stage by prepare.py, because no port of the synchronizer reaches it.
    dce_reset_sync u_reset (
        .clk           (clk),
        .reset_in_n    (reset_in_n),
        .reset_ready_n (reset_ready_n),
        .reset_state_n (reset_state_n)
    );

    // FUNCTIONAL MODE
    always_comb begin
        assume (!scan_en);
    end

    // UNITS
    dce_combine_readout u_original (
        .clk              (clk),
        .reset_ready_n    (reset_ready_n),
        .reset_state_n    (reset_state_n),
        .scan_en          (scan_en),
        .finish_valid     (finish_valid),
        .finish_token     (finish_token),
        .start            (original_start),
        .start_token      (original_start_token),
        .start_line_valid (start_line_valid),
        .bank_busy        (bank_busy),
        .read_request     (original_read_request),
        .read_address     (original_read_address),
        .bank_read_data   (bank_read_data),
        .row_done         (original_row_done),
        .row_done_select  (original_row_done_select),
        .cmb_data         (original_cmb_data),
        .cmb_header       (original_cmb_header),
        .cmb_valid        (original_cmb_valid),
        .cmb_ready        (cmb_ready),
        .empty            (original_empty)
    );

    dce_combine_readout_mutant u_mutant (
        .clk              (clk),
        .reset_ready_n    (reset_ready_n),
        .reset_state_n    (reset_state_n),
        .scan_en          (scan_en),
        .finish_valid     (finish_valid),
        .finish_token     (finish_token),
        .start            (mutant_start),
        .start_token      (mutant_start_token),
        .start_line_valid (start_line_valid),
        .bank_busy        (bank_busy),
        .read_request     (mutant_read_request),
        .read_address     (mutant_read_address),
        .bank_read_data   (bank_read_data),
        .row_done         (mutant_row_done),
        .row_done_select  (mutant_row_done_select),
        .cmb_data         (mutant_cmb_data),
        .cmb_header       (mutant_cmb_header),
        .cmb_valid        (mutant_cmb_valid),
        .cmb_ready        (cmb_ready),
        .empty            (mutant_empty)
    );

    // OUTPUTS
    always_comb begin
        assert (original_start == mutant_start);
        assert (original_start_token == mutant_start_token);
        assert (original_read_request == mutant_read_request);
        assert (original_read_address == mutant_read_address);
        assert (original_row_done == mutant_row_done);
        assert (original_row_done_select == mutant_row_done_select);
        if (!VALID_BEATS_ONLY || original_cmb_valid) begin
            assert (original_cmb_data == mutant_cmb_data);
            assert (original_cmb_header == mutant_cmb_header);
        end
        assert (original_cmb_valid == mutant_cmb_valid);
        assert (original_empty == mutant_empty);
    end

endmodule
