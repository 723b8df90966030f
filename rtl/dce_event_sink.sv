// APB-side acknowledge half of the event handshake.
module dce_event_sink (
    input  logic       pclk,
    input  logic       link_active,           // low while either domain is in reset
    input  logic       request_async,
    input  logic [7:0] protocol_errors_held,
    input  logic [7:0] sequence_errors_held,
    output logic       acknowledge,
    output logic       event_valid,
    output logic [7:0] protocol_errors,
    output logic [7:0] sequence_errors
);

    logic request;
    logic take;

    dce_sync u_request_sync (
        .clk      (pclk),
        .async_in (request_async),
        .sync_out (request)
    );

    assign take = request && !acknowledge;

    // HANDSHAKE
    always_ff @(posedge pclk) begin
        if (!link_active) begin
            acknowledge <= 1'b0;
            event_valid <= 1'b0;
        end else begin
            event_valid <= take;
            if (take) begin
                acknowledge <= 1'b1;
            end else if (!request) begin
                acknowledge <= 1'b0;
            end
        end
    end

    // CAPTURED COUNTS
    // The held counts have been stable since the request rose, two pclk edges before.
    always_ff @(posedge pclk) begin
        if (take) begin
            protocol_errors <= protocol_errors_held;
            sequence_errors <= sequence_errors_held;
        end
    end

endmodule
