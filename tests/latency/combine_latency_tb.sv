// Bench that measures the cycles from a return-in accept to the accumulator writes of its two lines.
`timescale 1ns/1ps
module combine_latency_tb;

    localparam int ISOLATED_ROWS = 96;
    localparam int STREAM_SWEEPS = 2;
    localparam int WATCHDOG_CYCLES = 400000;

    logic         clk = 1'b0;
    logic         pclk = 1'b0;
    logic         rst_n = 1'b0;
    logic         presetn = 1'b0;
    logic [255:0] ret_data = '0;
    logic [31:0]  ret_header = '0;
    logic         ret_valid = 1'b0;
    logic         ret_ready;
    logic [255:0] cmb_data;
    logic [15:0]  cmb_header;
    logic         cmb_valid;
    logic         apb_psel = 1'b0;
    logic         apb_penable = 1'b0;
    logic         apb_pwrite = 1'b0;
    logic [11:0]  apb_paddr = '0;
    logic [31:0]  apb_pwdata = '0;
    logic [31:0]  apb_prdata;
    logic         apb_pready;
    logic         apb_pslverr;
    logic         irq;
    logic         tok_ready;
    logic         dsp_valid;
    logic         rcv_ready;
    logic         exp_valid;
    logic [15:0]  scan_out;

    dce dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .pclk        (pclk),
        .presetn     (presetn),
        .tok_data    ('0),
        .tok_route   ('0),
        .tok_valid   (1'b0),
        .tok_ready   (tok_ready),
        .dsp_data    (),
        .dsp_scale   (),
        .dsp_header  (),
        .dsp_valid   (dsp_valid),
        .dsp_ready   (1'b1),
        .rcv_data    ('0),
        .rcv_scale   ('0),
        .rcv_header  ('0),
        .rcv_valid   (1'b0),
        .rcv_ready   (rcv_ready),
        .exp_data    (),
        .exp_scale   (),
        .exp_header  (),
        .exp_valid   (exp_valid),
        .exp_ready   (1'b1),
        .ret_data    (ret_data),
        .ret_header  (ret_header),
        .ret_valid   (ret_valid),
        .ret_ready   (ret_ready),
        .cmb_data    (cmb_data),
        .cmb_header  (cmb_header),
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
        .scan_in     ('0),
        .scan_out    (scan_out)
    );

    // CLOCKS
    real period_ns = 0.909;

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        forever #(period_ns / 2.0) clk = !clk;
    end

    always #2.5 pclk = !pclk;

    // CYCLE COUNT
    int cycle = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // ACCUMULATOR WRITE PROBE
    // Inputs change and are sampled at the falling edge, so an event seen there happens at the next rising edge.
    logic [7:0]      bank_write;
    logic [7:0][5:0] bank_address;

    assign bank_write[0] = dut.u_combine.u_acc_bank_0.u_ram.ce_in && dut.u_combine.u_acc_bank_0.u_ram.we_in;
    assign bank_write[1] = dut.u_combine.u_acc_bank_1.u_ram.ce_in && dut.u_combine.u_acc_bank_1.u_ram.we_in;
    assign bank_write[2] = dut.u_combine.u_acc_bank_2.u_ram.ce_in && dut.u_combine.u_acc_bank_2.u_ram.we_in;
    assign bank_write[3] = dut.u_combine.u_acc_bank_3.u_ram.ce_in && dut.u_combine.u_acc_bank_3.u_ram.we_in;
    assign bank_write[4] = dut.u_combine.u_acc_bank_4.u_ram.ce_in && dut.u_combine.u_acc_bank_4.u_ram.we_in;
    assign bank_write[5] = dut.u_combine.u_acc_bank_5.u_ram.ce_in && dut.u_combine.u_acc_bank_5.u_ram.we_in;
    assign bank_write[6] = dut.u_combine.u_acc_bank_6.u_ram.ce_in && dut.u_combine.u_acc_bank_6.u_ram.we_in;
    assign bank_write[7] = dut.u_combine.u_acc_bank_7.u_ram.ce_in && dut.u_combine.u_acc_bank_7.u_ram.we_in;
    assign bank_address[0] = dut.u_combine.u_acc_bank_0.u_ram.addr_in;
    assign bank_address[1] = dut.u_combine.u_acc_bank_1.u_ram.addr_in;
    assign bank_address[2] = dut.u_combine.u_acc_bank_2.u_ram.addr_in;
    assign bank_address[3] = dut.u_combine.u_acc_bank_3.u_ram.addr_in;
    assign bank_address[4] = dut.u_combine.u_acc_bank_4.u_ram.addr_in;
    assign bank_address[5] = dut.u_combine.u_acc_bank_5.u_ram.addr_in;
    assign bank_address[6] = dut.u_combine.u_acc_bank_6.u_ram.addr_in;
    assign bank_address[7] = dut.u_combine.u_acc_bank_7.u_ram.addr_in;

    // LINE BOOKKEEPING
    // A line is {token, beat, half}; bank = (line[2:0] + token[2:0]) mod 8 and address = {token, line[3]}.
    int accepted_at [32][16];
    bit pending [32][16];
    int lines_written = 0;
    int latency_low [2] = '{1 << 30, 1 << 30};     // by half of the beat
    int latency_high [2] = '{-1, -1};
    int failures = 0;

    function automatic void fail(input string message);
        failures++;
        if (failures <= 10) begin
            $display("LATENCY ERROR at cycle %0d: %s", cycle, message);
        end
    endfunction

    always @(negedge clk) begin
        for (int bank = 0; bank < 8; bank++) begin
            if (bank_write[bank]) begin
                automatic int token = int'(bank_address[bank][5:1]);
                automatic int line = int'({bank_address[bank][0], 3'(bank - token)});
                if (!pending[token][line]) begin
                    fail($sformatf("bank %0d writes token %0d line %0d, which no accepted beat holds", bank, token, line));
                end else begin
                    automatic int latency = cycle + 1 - accepted_at[token][line];
                    automatic int half = line % 2;
                    pending[token][line] = 1'b0;
                    lines_written++;
                    if (latency < latency_low[half]) begin
                        latency_low[half] = latency;
                    end
                    if (latency > latency_high[half]) begin
                        latency_high[half] = latency;
                    end
                end
            end
        end
    end

    // APB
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
    endtask

    // RETURN-IN DRIVER
    function automatic logic [15:0] random_bf16();
        // Exponents stay in the normal range, so no product overflows or flushes.
        return {1'($urandom), 8'(96 + $urandom_range(0, 63)), 7'($urandom)};
    endfunction

    task automatic send(input int token, input int beat, input int count);
        @(negedge clk);
        for (int element = 0; element < 16; element++) begin
            ret_data[16 * element +: 16] = random_bf16();
        end
        ret_header = {6'b0, 2'(count), 3'(beat), 5'(token), random_bf16()};
        ret_valid = 1'b1;
        while (!ret_ready) begin
            @(negedge clk);
        end
        if (pending[token][2 * beat] || pending[token][2 * beat + 1]) begin
            fail($sformatf("token %0d beat %0d sent again before its lines were written", token, beat));
        end
        accepted_at[token][2 * beat] = cycle + 1;
        accepted_at[token][2 * beat + 1] = cycle + 1;
        pending[token][2 * beat] = 1'b1;
        pending[token][2 * beat + 1] = 1'b1;
        @(negedge clk);
        ret_valid = 1'b0;
    endtask

    task automatic wait_written(input int token, input int beat);
        int waited = 0;
        while (pending[token][2 * beat] || pending[token][2 * beat + 1]) begin
            @(negedge clk);
            waited++;
            if (waited > 200) begin
                fail($sformatf("token %0d beat %0d not written after 200 cycles", token, beat));
                return;
            end
        end
    endtask

    task automatic wait_quiet(input int cycles);
        int quiet = 0;
        while (quiet < cycles) begin
            @(negedge clk);
            quiet = cmb_valid ? 0 : quiet + 1;
        end
    endtask

    // WATCHDOG
    initial begin
        repeat (WATCHDOG_CYCLES) @(posedge clk);
        $display("LATENCY FAIL: watchdog after %0d cycles", WATCHDOG_CYCLES);
        $finish;
    end

    initial begin
        int order [8];

        // RESET AND ENABLE
        repeat (10) @(posedge pclk);
        rst_n = 1'b1;
        presetn = 1'b1;
        repeat (10) @(posedge pclk);
        apb_write(12'h000, 32'h4);
        while (!ret_ready) begin
            @(negedge clk);
        end

        // ISOLATED BEATS
        // Each beat enters an empty pipeline: every row is sent whole, one beat at a time, and the next
        // beat waits until the previous lines are written and combine-out is quiet.
        for (int row = 0; row < ISOLATED_ROWS; row++) begin
            automatic int token = $urandom_range(0, 31);
            automatic int count = row % 4;
            for (int contribution = 0; contribution <= count; contribution++) begin
                for (int beat = 0; beat < 8; beat++) begin
                    order[beat] = beat;
                end
                for (int beat = 7; beat > 0; beat--) begin
                    automatic int other = $urandom_range(0, beat);
                    automatic int swap = order[beat];
                    order[beat] = order[other];
                    order[other] = swap;
                end
                for (int beat = 0; beat < 8; beat++) begin
                    send(token, order[beat], count);
                    wait_written(token, order[beat]);
                    wait_quiet(16);
                end
            end
        end
        $display("LATENCY isolated: %0d lines, first half %0d to %0d cycles, second half %0d to %0d cycles",
                 lines_written, latency_low[0], latency_high[0], latency_low[1], latency_high[1]);

        // STREAMED FIRST UPDATES
        // One beat every two cycles, the rate of eight lanes, each to a line not yet in flight
        // and not yet written, so no beat may wait at decode.
        for (int sweep = 0; sweep < STREAM_SWEEPS; sweep++) begin
            for (int beat = 0; beat < 8; beat++) begin
                for (int token = 0; token < 32; token++) begin
                    send(token, beat, 0);
                end
            end
            for (int token = 0; token < 32; token++) begin
                wait_written(token, 7);
            end
            wait_quiet(64);
        end
        $display("LATENCY with the stream: %0d lines, first half %0d to %0d cycles, second half %0d to %0d cycles",
                 lines_written, latency_low[0], latency_high[0], latency_low[1], latency_high[1]);

        // VERDICT
        for (int token = 0; token < 32; token++) begin
            for (int line = 0; line < 16; line++) begin
                if (pending[token][line]) begin
                    fail($sformatf("token %0d line %0d never written", token, line));
                end
            end
        end
        if (lines_written == 0) begin
            fail("no line was written");
        end
        // The second line of a beat takes the decode step after the first, so each half is judged alone.
        $display("FIGURE combine_latency_cycles %0d", (latency_high[0] > latency_high[1]) ? latency_high[0] : latency_high[1]);
        $display("FIGURE combine_latency_spread_cycles %0d",
                 (latency_high[0] - latency_low[0] > latency_high[1] - latency_low[1]) ? latency_high[0] - latency_low[0]
                                                                                    : latency_high[1] - latency_low[1]);
        if (failures == 0) begin
            $display("LATENCY MEASURED");
        end else begin
            $display("LATENCY FAIL: %0d errors", failures);
        end
        $finish;
    end

endmodule
