// Dispatch and combine engine of one compute quadrant.
module dce #(
    parameter int COMBINE_LANES = 8
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         pclk,
    input  logic         presetn,

    // TOKEN-IN
    input  logic [511:0] tok_data,
    input  logic [63:0]  tok_route,
    input  logic         tok_valid,
    output logic         tok_ready,

    // DISPATCH-OUT
    output logic [255:0] dsp_data,
    output logic [7:0]   dsp_scale,
    output logic [47:0]  dsp_header,
    output logic         dsp_valid,
    input  logic         dsp_ready,

    // RECEIVE-IN
    input  logic [255:0] rcv_data,
    input  logic [7:0]   rcv_scale,
    input  logic [31:0]  rcv_header,
    input  logic         rcv_valid,
    output logic         rcv_ready,

    // EXPERT-OUT
    output logic [255:0] exp_data,
    output logic [7:0]   exp_scale,
    output logic [15:0]  exp_header,
    output logic         exp_valid,
    input  logic         exp_ready,

    // RETURN-IN
    input  logic [255:0] ret_data,
    input  logic [31:0]  ret_header,
    input  logic         ret_valid,
    output logic         ret_ready,

    // COMBINE-OUT
    output logic [255:0] cmb_data,
    output logic [15:0]  cmb_header,
    output logic         cmb_valid,
    input  logic         cmb_ready,

    // APB
    input  logic         apb_psel,
    input  logic         apb_penable,
    input  logic         apb_pwrite,
    input  logic [11:0]  apb_paddr,
    input  logic [31:0]  apb_pwdata,
    output logic [31:0]  apb_prdata,
    output logic         apb_pready,
    output logic         apb_pslverr,
    output logic         irq,

    // SCAN
    input  logic         scan_en,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out
);

    logic         core_reset_ready_n;
    logic         core_reset_state_n;
    logic         apb_reset_state_n;

    logic [2:0]   enable;
    logic [159:0] expert_map;
    logic [2:0]   device_id;
    logic [7:0]   active_devices;
    logic [23:0]  slot_base;
    logic [2:0]   idle_report;

    logic [2:0]   run;
    logic [2:0]   engine_idle;
    logic [159:0] dispatch_expert_map;
    logic [2:0]   dispatch_device_id;
    logic [7:0]   dispatch_active_devices;
    logic [23:0]  receive_slot_base;
    logic [7:0]   receive_active_devices;

    logic         release_request;
    logic         release_buffer;
    logic         release_done;
    logic         peer_release_valid;
    logic [2:0]   peer_release_device;
    logic         peer_release_buffer;
    logic         protocol_error;
    logic         sequence_error;

    logic         event_valid;
    logic [7:0]   event_protocol_errors;
    logic [7:0]   event_sequence_errors;
    logic         core_in_reset;

    // The scan chains are stitched after placement.
    assign scan_out = 16'h0000;

    // RESET SYNCHRONIZERS
    dce_reset_sync u_core_reset (
        .clk           (clk),
        .reset_in_n    (rst_n),
        .reset_ready_n (core_reset_ready_n),
        .reset_state_n (core_reset_state_n)
    );

    dce_reset_sync u_apb_reset (
        .clk           (pclk),
        .reset_in_n    (presetn),
        .reset_ready_n (),
        .reset_state_n (apb_reset_state_n)
    );

    // CONFIGURATION
    dce_apb_regs u_apb_regs (
        .pclk                  (pclk),
        .reset_state_n         (apb_reset_state_n),
        .apb_psel              (apb_psel),
        .apb_penable           (apb_penable),
        .apb_pwrite            (apb_pwrite),
        .apb_paddr             (apb_paddr),
        .apb_pwdata            (apb_pwdata),
        .apb_prdata            (apb_prdata),
        .apb_pready            (apb_pready),
        .apb_pslverr           (apb_pslverr),
        .irq                   (irq),
        .enable                (enable),
        .expert_map            (expert_map),
        .device_id             (device_id),
        .active_devices        (active_devices),
        .slot_base             (slot_base),
        .idle_async            (idle_report),
        .event_valid           (event_valid),
        .event_protocol_errors (event_protocol_errors),
        .event_sequence_errors (event_sequence_errors),
        .core_in_reset         (core_in_reset)
    );

    dce_core_control u_core_control (
        .clk                     (clk),
        .reset_state_n           (core_reset_state_n),
        .enable_async            (enable),
        .expert_map_async        (expert_map),
        .device_id_async         (device_id),
        .active_devices_async    (active_devices),
        .slot_base_async         (slot_base),
        .idle_report             (idle_report),
        .engine_idle             (engine_idle),
        .run                     (run),
        .dispatch_expert_map     (dispatch_expert_map),
        .dispatch_device_id      (dispatch_device_id),
        .dispatch_active_devices (dispatch_active_devices),
        .receive_slot_base       (receive_slot_base),
        .receive_active_devices  (receive_active_devices)
    );

    dce_event_crossing u_event_crossing (
        .clk                (clk),
        .core_reset_state_n (core_reset_state_n),
        .protocol_error     (protocol_error),
        .sequence_error     (sequence_error),
        .pclk               (pclk),
        .apb_reset_state_n  (apb_reset_state_n),
        .event_valid        (event_valid),
        .protocol_errors    (event_protocol_errors),
        .sequence_errors    (event_sequence_errors),
        .core_in_reset      (core_in_reset)
    );

    // ENGINES
    dce_dispatch u_dispatch (
        .clk                 (clk),
        .reset_ready_n       (core_reset_ready_n),
        .reset_state_n       (core_reset_state_n),
        .scan_en             (scan_en),
        .run                 (run[0]),
        .idle                (engine_idle[0]),
        .expert_map          (dispatch_expert_map),
        .device_id           (dispatch_device_id),
        .active_devices      (dispatch_active_devices),
        .tok_data            (tok_data),
        .tok_route           (tok_route),
        .tok_valid           (tok_valid),
        .tok_ready           (tok_ready),
        .dsp_data            (dsp_data),
        .dsp_scale           (dsp_scale),
        .dsp_header          (dsp_header),
        .dsp_valid           (dsp_valid),
        .dsp_ready           (dsp_ready),
        .release_request     (release_request),
        .release_buffer      (release_buffer),
        .release_done        (release_done),
        .peer_release_valid  (peer_release_valid),
        .peer_release_device (peer_release_device),
        .peer_release_buffer (peer_release_buffer),
        .sequence_error      (sequence_error)
    );

    dce_receive u_receive (
        .clk                 (clk),
        .reset_ready_n       (core_reset_ready_n),
        .reset_state_n       (core_reset_state_n),
        .scan_en             (scan_en),
        .run                 (run[1]),
        .idle                (engine_idle[1]),
        .slot_base           (receive_slot_base),
        .active_devices      (receive_active_devices),
        .rcv_data            (rcv_data),
        .rcv_scale           (rcv_scale),
        .rcv_header          (rcv_header),
        .rcv_valid           (rcv_valid),
        .rcv_ready           (rcv_ready),
        .exp_data            (exp_data),
        .exp_scale           (exp_scale),
        .exp_header          (exp_header),
        .exp_valid           (exp_valid),
        .exp_ready           (exp_ready),
        .release_request     (release_request),
        .release_buffer      (release_buffer),
        .release_done        (release_done),
        .peer_release_valid  (peer_release_valid),
        .peer_release_device (peer_release_device),
        .peer_release_buffer (peer_release_buffer),
        .protocol_error      (protocol_error)
    );

    dce_combine #(
        .COMBINE_LANES (COMBINE_LANES)
    ) u_combine (
        .clk           (clk),
        .reset_ready_n (core_reset_ready_n),
        .reset_state_n (core_reset_state_n),
        .scan_en       (scan_en),
        .run           (run[2]),
        .idle          (engine_idle[2]),
        .ret_data      (ret_data),
        .ret_header    (ret_header),
        .ret_valid     (ret_valid),
        .ret_ready     (ret_ready),
        .cmb_data      (cmb_data),
        .cmb_header    (cmb_header),
        .cmb_valid     (cmb_valid),
        .cmb_ready     (cmb_ready)
    );

endmodule
