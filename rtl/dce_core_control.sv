// Core-side engine enables, configuration copies and idle report.
module dce_core_control (
    input  logic         clk,
    input  logic         reset_state_n,

    // FROM THE APB REGISTERS
    input  logic [2:0]   enable_async,            // dispatch, receive, combine
    input  logic [159:0] expert_map_async,
    input  logic [2:0]   device_id_async,
    input  logic [7:0]   active_devices_async,
    input  logic [23:0]  slot_base_async,
    output logic [2:0]   idle_report,

    // TO AND FROM THE ENGINES
    input  logic [2:0]   engine_idle,
    output logic [2:0]   run,
    output logic [159:0] dispatch_expert_map,
    output logic [2:0]   dispatch_device_id,
    output logic [7:0]   dispatch_active_devices,
    output logic [23:0]  receive_slot_base,
    output logic [7:0]   receive_active_devices
);

    logic [2:0] enable;
    logic [2:0] armed;
    logic [1:0] start;                        // dispatch, receive

    // ENABLE SYNCHRONIZER
    dce_sync #(
        .WIDTH (3)
    ) u_enable_sync (
        .clk      (clk),
        .async_in (enable_async),
        .sync_out (enable)
    );

    // ARMING AND RUN
    // After a core reset an engine starts only on a fresh rising enable, so an enable
    // left set across the reset does not restart traffic by itself.
    always_ff @(posedge clk) begin
        if (!reset_state_n) begin
            armed <= 3'b000;
            run <= 3'b000;
        end else begin
            armed <= armed | ~enable;
            run <= enable & armed;
        end
    end

    assign start = enable[1:0] & armed[1:0] & ~run[1:0];

    // CONFIGURATION COPIES
    // The APB side refuses map writes while the enable is set, so the source
    // registers are static when a start loads them.
    always_ff @(posedge clk) begin
        if (!reset_state_n) begin
            for (int e = 0; e < 32; e++) begin
                dispatch_expert_map[5*e +: 5] <= 5'(e);
            end
            dispatch_device_id <= 3'd0;
            dispatch_active_devices <= 8'hFF;
        end else if (start[0]) begin
            dispatch_expert_map <= expert_map_async;
            dispatch_device_id <= device_id_async;
            dispatch_active_devices <= active_devices_async;
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_state_n) begin
            receive_slot_base <= 24'hFAC688;
            receive_active_devices <= 8'hFF;
        end else if (start[1]) begin
            receive_slot_base <= slot_base_async;
            receive_active_devices <= active_devices_async;
        end
    end

    // IDLE REPORT
    // An engine reports idle only once it has stopped with its enable seen low, and
    // reports busy while the core is in reset.
    always_ff @(posedge clk) begin
        if (!reset_state_n) begin
            idle_report <= 3'b000;
        end else begin
            idle_report <= engine_idle & ~enable & ~run;
        end
    end

endmodule
