// Combine readout beside a mutated copy of it, with shared inputs and compared outputs.
module readout_miter #(
    parameter int SHORT_RESETS = 0,                // ready resets of a single cycle that may occur
    parameter bit VALID_BEATS_ONLY = 1'b0          // compare combine-out data only in valid beats
) (
    input  logic              clk,
    input  logic              reset_ready_n,
    input  logic              scan_en,
    input  logic              finish_valid,
    input  logic [4:0]        finish_token,
    input  logic [15:0]       start_line_valid,
    input  logic [7:0]        bank_busy,
    input  logic [7:0][255:0] bank_read_data,
    input  logic              cmb_ready
);

    logic              reset_state_n;
    logic              reset_older_n;              // the ready reset two cycles back
    logic              reset_short;
    logic [1:0]        short_resets;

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
    // The synchronizer moves the state reset one cycle behind the ready reset, both ways.
    // An rst_n pulse that falls and rises between two clk edges gives a ready reset of one cycle.
    initial begin
        reset_state_n = 1'b0;
        reset_older_n = 1'b1;
        short_resets = 2'd0;
    end

    assign reset_short = reset_older_n && !reset_state_n && reset_ready_n;

    always_ff @(posedge clk) begin
        reset_state_n <= reset_ready_n;
        reset_older_n <= reset_state_n;
        if (reset_short && (short_resets != 2'd3)) begin
            short_resets <= short_resets + 2'd1;
        end
    end

    always_comb begin
        if (reset_short) begin
            assume (short_resets < 2'(SHORT_RESETS));
        end
    end

    // FUNCTIONAL MODE
    // With scan_en high the output clock gate opens and shows the pending header, which the
    // mutant loads at other cycles. The interface holds scan_en at 0 outside scan shift.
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
