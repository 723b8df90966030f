// Four-state check that no control output of the block is unknown after reset.
`timescale 1ps/1ps
module dce_xcheck_tb;

    parameter int CORE_PERIOD = 909;         // ps
    localparam int CORE_HALF_PERIOD = (CORE_PERIOD + 1) / 2;
    localparam int APB_HALF_PERIOD = 2500;
    localparam int SETTLE_CYCLES = 8;        // reset synchronizer depth and margin

    logic clk = 1'b0;
    logic pclk = 1'b0;
    logic rst_n = 1'b0;
    logic presetn = 1'b0;

    logic         tok_ready;
    logic         dsp_valid;
    logic         rcv_ready;
    logic         exp_valid;
    logic         ret_ready;
    logic         cmb_valid;
    logic         apb_psel = 1'b0;
    logic         apb_penable = 1'b0;
    logic         apb_pwrite = 1'bx;
    logic [11:0]  apb_paddr = 'x;
    logic [31:0]  apb_pwdata = 'x;
    logic [31:0]  apb_prdata;
    logic         apb_pready;
    logic         apb_pslverr;
    logic         irq;
    logic [15:0]  scan_out;

    // Data inputs stay unknown, so a control output that depends on them shows it.
    dce u_dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .pclk        (pclk),
        .presetn     (presetn),
        .tok_data    ('x),
        .tok_route   ('x),
        .tok_valid   (1'b0),
        .tok_ready   (tok_ready),
        .dsp_data    (),
        .dsp_scale   (),
        .dsp_header  (),
        .dsp_valid   (dsp_valid),
        .dsp_ready   (1'b1),
        .rcv_data    ('x),
        .rcv_scale   ('x),
        .rcv_header  ('x),
        .rcv_valid   (1'b0),
        .rcv_ready   (rcv_ready),
        .exp_data    (),
        .exp_scale   (),
        .exp_header  (),
        .exp_valid   (exp_valid),
        .exp_ready   (1'b1),
        .ret_data    ('x),
        .ret_header  ('x),
        .ret_valid   (1'b0),
        .ret_ready   (ret_ready),
        .cmb_data    (),
        .cmb_header  (),
        .cmb_valid   (cmb_valid),
        .cmb_ready   (1'b1),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_paddr   (apb_paddr),
        .apb_pwdata  (apb_pwdata),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .irq         (irq),
        .scan_en     (1'b0),
        .scan_in     ('x),
        .scan_out    (scan_out)
    );

    always #CORE_HALF_PERIOD clk = !clk;
    always #APB_HALF_PERIOD pclk = !pclk;

    // CHECKS
    // Each domain is checked from SETTLE_CYCLES of its own clock into its reset until the end.
    bit core_checked = 1'b0;
    bit apb_checked = 1'b0;
    int core_samples = 0;
    int apb_samples = 0;
    int failures = 0;

    always @(negedge clk) begin
        if (core_checked) begin
            core_samples++;
            if ($isunknown({tok_ready, dsp_valid, rcv_ready, exp_valid, ret_ready, cmb_valid})) begin
                failures++;
                if (failures <= 10) begin
                    $error("XCHECK at %0t ps: tok_ready %b dsp_valid %b rcv_ready %b exp_valid %b ret_ready %b cmb_valid %b",
                           $time, tok_ready, dsp_valid, rcv_ready, exp_valid, ret_ready, cmb_valid);
                end
            end
        end
    end

    always @(negedge pclk) begin
        if (apb_checked) begin
            apb_samples++;
            if ($isunknown({apb_pready, apb_pslverr, irq})) begin
                failures++;
                if (failures <= 10) begin
                    $error("XCHECK at %0t ps: apb_pready %b apb_pslverr %b irq %b", $time, apb_pready, apb_pslverr, irq);
                end
            end
        end
    end

    task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
        @(posedge pclk);
        apb_psel <= 1'b1;
        apb_pwrite <= 1'b1;
        apb_paddr <= address;
        apb_pwdata <= data;
        @(posedge pclk);
        apb_penable <= 1'b1;
        @(posedge pclk);
        apb_psel <= 1'b0;
        apb_penable <= 1'b0;
        apb_pwrite <= 1'bx;
        apb_paddr <= 'x;
        apb_pwdata <= 'x;
    endtask

    task automatic apb_read(input logic [11:0] address);
        @(posedge pclk);
        apb_psel <= 1'b1;
        apb_pwrite <= 1'b0;
        apb_paddr <= address;
        @(posedge pclk);
        apb_penable <= 1'b1;
        @(posedge pclk);
        apb_psel <= 1'b0;
        apb_penable <= 1'b0;
        apb_pwrite <= 1'bx;
        apb_paddr <= 'x;
    endtask

    initial begin
        // RESET BOTH DOMAINS
        fork
            begin
                repeat (SETTLE_CYCLES) @(posedge clk);
                core_checked = 1'b1;
            end
            begin
                repeat (SETTLE_CYCLES) @(posedge pclk);
                apb_checked = 1'b1;
            end
        join
        #1234;
        rst_n = 1'b1;
        #777;
        presetn = 1'b1;

        // IDLE, THEN ENGINES ON
        repeat (20) @(posedge pclk);
        apb_read(12'h004);
        apb_write(12'h00C, 32'h7);
        apb_write(12'h000, 32'h7);
        apb_read(12'hFFC);
        repeat (200) @(posedge clk);

        // CORE RESET ALONE
        rst_n = 1'b0;
        repeat (SETTLE_CYCLES) @(posedge clk);
        rst_n = 1'b1;
        repeat (100) @(posedge clk);

        // APB RESET ALONE
        presetn = 1'b0;
        repeat (SETTLE_CYCLES) @(posedge pclk);
        presetn = 1'b1;
        repeat (20) @(posedge pclk);

        if (core_samples == 0 || apb_samples == 0) begin
            $error("XCHECK: nothing was sampled");
        end else if (failures == 0) begin
            $display("XCHECK PASS: %0d core and %0d APB samples, no control output unknown", core_samples, apb_samples);
        end else begin
            $display("XCHECK FAIL: %0d samples with an unknown control output", failures);
        end
        $finish;
    end

endmodule
