// Core-side event counters and the request half of the event handshake.
module dce_event_source (
    input  logic       clk,
    input  logic       link_active,           // low while either domain is in reset
    input  logic       protocol_error,
    input  logic       sequence_error,
    input  logic       acknowledge_async,
    output logic       request,
    output logic [7:0] protocol_errors_held,
    output logic [7:0] sequence_errors_held
);

    logic       acknowledge;
    logic       start;
    logic [7:0] protocol_error_count;
    logic [7:0] sequence_error_count;

    dce_sync u_acknowledge_sync (
        .clk      (clk),
        .async_in (acknowledge_async),
        .sync_out (acknowledge)
    );

    // A new transfer waits until the previous acknowledge has fallen.
    assign start = !request && !acknowledge && (protocol_error_count != 8'd0 || sequence_error_count != 8'd0);

    // COUNTERS
    // The event of the start cycle goes into the emptied counter, so no event is lost.
    always_ff @(posedge clk) begin
        if (!link_active) begin
            protocol_error_count <= 8'd0;
        end else if (start) begin
            protocol_error_count <= {7'd0, protocol_error};
        end else if (protocol_error && protocol_error_count != 8'hFF) begin
            protocol_error_count <= protocol_error_count + 8'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (!link_active) begin
            sequence_error_count <= 8'd0;
        end else if (start) begin
            sequence_error_count <= {7'd0, sequence_error};
        end else if (sequence_error && sequence_error_count != 8'hFF) begin
            sequence_error_count <= sequence_error_count + 8'd1;
        end
    end

    // HELD COUNTS
    always_ff @(posedge clk) begin
        if (start) begin
            protocol_errors_held <= protocol_error_count;
            sequence_errors_held <= sequence_error_count;
        end
    end

    // REQUEST
    always_ff @(posedge clk) begin
        if (!link_active) begin
            request <= 1'b0;
        end else if (start) begin
            request <= 1'b1;
        end else if (acknowledge) begin
            request <= 1'b0;
        end
    end

endmodule
