// Event handshake and reset views between the core and APB domains.
module dce_event_crossing (
    input  logic       clk,
    input  logic       core_reset_state_n,
    input  logic       protocol_error,
    input  logic       sequence_error,
    input  logic       pclk,
    input  logic       apb_reset_state_n,
    output logic       event_valid,
    output logic [7:0] protocol_errors,
    output logic [7:0] sequence_errors,
    output logic       core_in_reset      // pclk domain
);

    logic       core_reset_notice_n;
    logic       core_reset_view_n;
    logic       core_reset_echo_n;
    logic       apb_reset_notice_n;
    logic       apb_reset_view_n;
    logic       apb_reset_echo_n;
    logic       core_link_active;
    logic       apb_link_active;
    logic       request;
    logic       acknowledge;
    logic [7:0] protocol_errors_held;
    logic [7:0] sequence_errors_held;

    // RESET NOTICES
    // A reset is passed to the other domain as a notice that stays low until its echo
    // has come back low. A reset pulse shorter than a period of the other clock is then
    // still seen there, and neither side leaves idle while the other may still show a
    // request or acknowledge from before the reset, which would count an event twice.
    always_ff @(posedge clk) begin
        if (!core_reset_state_n) begin
            core_reset_notice_n <= 1'b0;
        end else if (!core_reset_echo_n) begin
            core_reset_notice_n <= 1'b1;
        end
    end

    always_ff @(posedge pclk) begin
        if (!apb_reset_state_n) begin
            apb_reset_notice_n <= 1'b0;
        end else if (!apb_reset_echo_n) begin
            apb_reset_notice_n <= 1'b1;
        end
    end

    // RESET VIEWS AND ECHOES
    dce_sync u_core_reset_sync (
        .clk      (pclk),
        .async_in (core_reset_notice_n),
        .sync_out (core_reset_view_n)
    );

    dce_sync u_core_reset_echo (
        .clk      (clk),
        .async_in (core_reset_view_n),
        .sync_out (core_reset_echo_n)
    );

    dce_sync u_apb_reset_sync (
        .clk      (clk),
        .async_in (apb_reset_notice_n),
        .sync_out (apb_reset_view_n)
    );

    dce_sync u_apb_reset_echo (
        .clk      (pclk),
        .async_in (apb_reset_view_n),
        .sync_out (apb_reset_echo_n)
    );

    assign core_link_active = core_reset_state_n && core_reset_notice_n && core_reset_echo_n && apb_reset_view_n;
    assign apb_link_active = apb_reset_state_n && apb_reset_notice_n && apb_reset_echo_n && core_reset_view_n;
    assign core_in_reset = !core_reset_view_n;

    // HANDSHAKE
    dce_event_source u_source (
        .clk                  (clk),
        .link_active          (core_link_active),
        .protocol_error       (protocol_error),
        .sequence_error       (sequence_error),
        .acknowledge_async    (acknowledge),
        .request              (request),
        .protocol_errors_held (protocol_errors_held),
        .sequence_errors_held (sequence_errors_held)
    );

    dce_event_sink u_sink (
        .pclk                 (pclk),
        .link_active          (apb_link_active),
        .request_async        (request),
        .protocol_errors_held (protocol_errors_held),
        .sequence_errors_held (sequence_errors_held),
        .acknowledge          (acknowledge),
        .event_valid          (event_valid),
        .protocol_errors      (protocol_errors),
        .sequence_errors      (sequence_errors)
    );

endmodule
