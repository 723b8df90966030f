// Scan shift test of the netlist through every chain.
`timescale 1ns/10ps
module scan_shift_tb;

    localparam int CHAINS = 16;
    localparam int CHECKED_BITS = 200;
    localparam int MAX_LENGTH = 8192;

    logic              clk = 1'b0;
    logic              pclk = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    logic [CHAINS-1:0] scan_out;

    dce u_dut (
        .clk      (clk),
        .pclk     (pclk),
        .rst_n    (1'b1),
        .presetn  (1'b1),
        .scan_en  (1'b1),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

    int    chain_length [CHAINS];
    string chain_domain [CHAINS];
    bit    pattern [CHAINS][];
    logic  observed [CHAINS][];

    // CHAIN DESCRIPTION
    task automatic read_chains(input string path);
        int    file;
        int    index;
        int    length;
        int    found;
        string line;
        string domain;

        file = $fopen(path, "r");
        if (file == 0) begin
            $fatal(1, "cannot open chain description %s", path);
        end
        found = 0;
        while ($fgets(line, file)) begin
            if ($sscanf(line, "chain %d %s %d", index, domain, length) == 3) begin
                if (index < 0 || index >= CHAINS || length < 1 || length > MAX_LENGTH) begin
                    $fatal(1, "bad chain line: %s", line);
                end
                chain_length[index] = length;
                chain_domain[index] = domain;
                found++;
            end
        end
        $fclose(file);
        if (found != CHAINS) begin
            $fatal(1, "%0d chains described, %0d expected", found, CHAINS);
        end
    endtask

    // Shortest length at which the output follows the input, with either polarity, or 0
    function automatic int measured_length(input int chain, input int cycles, output bit inverting);
        for (int delay = 1; delay < cycles - CHECKED_BITS / 2; delay++) begin
            for (int inverted = 0; inverted < 2; inverted++) begin
                bit aligned = 1'b1;
                for (int cycle = delay - 1; cycle < cycles && aligned; cycle++) begin
                    if (observed[chain][cycle] !== (pattern[chain][cycle - delay + 1] ^ inverted[0])) begin
                        aligned = 1'b0;
                    end
                end
                if (aligned) begin
                    inverting = inverted[0];
                    return delay;
                end
            end
        end
        return 0;
    endfunction

    initial begin
        string chain_file;
        int    longest;
        int    cycles;
        int    failures;
        int    seed;

        if (!$value$plusargs("chains=%s", chain_file)) begin
            $fatal(1, "no +chains=FILE");
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        read_chains(chain_file);

        longest = 0;
        foreach (chain_length[chain]) begin
            longest = chain_length[chain] > longest ? chain_length[chain] : longest;
        end
        cycles = longest + CHECKED_BITS;

        void'($urandom(seed));
        foreach (pattern[chain]) begin
            pattern[chain] = new[cycles];
            observed[chain] = new[cycles];
            for (int cycle = 0; cycle < cycles; cycle++) begin
                pattern[chain][cycle] = $urandom_range(1);
            end
        end

        // SHIFT AT 100 MHZ
        // Inputs change and outputs are read while both clocks are low.
        for (int cycle = 0; cycle < cycles; cycle++) begin
            foreach (pattern[chain]) begin
                scan_in[chain] = pattern[chain][cycle];
            end
            #4;
            clk = 1'b1;
            pclk = 1'b1;
            #5;
            clk = 1'b0;
            pclk = 1'b0;
            #1;
            foreach (observed[chain]) begin
                observed[chain][cycle] = scan_out[chain];
            end
        end

        // CHECK EVERY CHAIN
        // After edge e the last flop holds the bit sent L-1 edges earlier, inverted once per flop.
        failures = 0;
        foreach (chain_length[chain]) begin
            automatic int length = chain_length[chain];
            automatic int unknown = 0;
            automatic int wrong = 0;
            automatic int first_bad = -1;
            for (int cycle = length - 1; cycle < cycles; cycle++) begin
                automatic logic expected = pattern[chain][cycle - length + 1] ^ length[0];
                if ($isunknown(observed[chain][cycle])) begin
                    unknown++;
                end else if (observed[chain][cycle] !== expected) begin
                    wrong++;
                end
                if (first_bad < 0 && observed[chain][cycle] !== expected) begin
                    first_bad = cycle;
                end
            end
            if (unknown == 0 && wrong == 0) begin
                $display("SCAN chain %2d %s length %5d inverting %0d: pass, %0d bits checked", chain, chain_domain[chain],
                         length, length[0], cycles - length + 1);
            end else begin
                automatic bit inverting;
                automatic int measured = measured_length(chain, cycles, inverting);
                automatic string finding = measured == 0 ? "no length fits" :
                                 $sformatf("it behaves as length %0d, %s", measured, inverting ? "inverting" : "non-inverting");
                failures++;
                $error("SCAN chain %2d %s length %5d: %0d unknown and %0d wrong bits from cycle %0d, %s", chain,
                       chain_domain[chain], length, unknown, wrong, first_bad, finding);
            end
        end

        if (failures == 0) begin
            $display("SCAN PASS: %0d chains, %0d shift cycles", CHAINS, cycles);
        end else begin
            $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
        end
        $finish;
    end

endmodule
