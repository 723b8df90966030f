// Readout of finished rows from the accumulator banks, rounded to BF16 and sent on combine-out.
module dce_combine_readout (
    input  logic                 clk,
    input  logic                 reset_ready_n,
    input  logic                 reset_state_n,
    input  logic                 scan_en,
    input  logic                 finish_valid,       // a row's last line is written
    input  logic [4:0]           finish_token,
    output logic                 start,              // the next finished row starts to leave
    output logic [4:0]           start_token,
    input  logic [15:0]          start_line_valid,   // line-valid bits of start_token
    input  logic [7:0]           bank_busy,          // written or read by the lanes at the coming edge
    output logic [7:0]           read_request,       // one-hot, granted only where the bank is not busy
    output logic [5:0]           read_address,
    input  logic [7:0][255:0]    bank_read_data,
    output logic                 row_done,           // the row's last line is read
    output logic [4:0]           row_done_token,
    output logic [255:0]         cmb_data,
    output logic [15:0]          cmb_header,
    output logic                 cmb_valid,
    input  logic                 cmb_ready,
    output logic                 empty
);

    // FINISHED ROW QUEUE
    logic [4:0] queue [32];
    logic [4:0] queue_write_pointer;
    logic [4:0] queue_read_pointer;
    logic [5:0] queue_count;

    // ISSUE
    logic        active;
    logic [4:0]  token;
    logic [3:0]  line;
    logic [15:0] line_valid;
    logic [2:0]  bank;
    logic        line_has_data;
    logic        credit;
    logic        issue;
    logic [2:0]  outstanding;      // lines issued and not yet sent on combine-out

    // READ STAGE
    logic            read_valid;
    logic [3:0]      read_line;
    logic [4:0]      read_token;
    logic [7:0][7:0] read_bank_select;   // one copy for each element group, zero for a line never written
    logic [7:0][31:0] line_element;
    logic [127:0]    rounded_line;

    // OUTPUT QUEUE
    logic [1:0][1:0][127:0] entry_data;
    logic [1:0][7:0]        entry_header;
    logic [1:0][1:0]        entry_clk;
    logic                   entry_write_pointer;
    logic                   entry_read_pointer;
    logic [1:0]             entry_count;
    logic [1:0]             entry_count_next;
    logic                   beat_complete;
    logic                   beat_sent;

    // ROUND TO BF16
    function automatic logic [15:0] round_bf16(input logic [31:0] value);
        logic round_up;
        if ((value[30:23] == 8'hFF) && (value[22:0] != 23'h000000)) begin
            return 16'h7FC0;
        end
        round_up = value[15] && (value[16] || (value[14:0] != 15'h0000));
        return {value[31], value[30:16] + {14'h0000, round_up}};
    endfunction

    // QUEUE
    assign start = !active && (queue_count != 6'd0);
    assign start_token = queue[queue_read_pointer];

    always_ff @(posedge clk) begin
        if (finish_valid) begin
            queue[queue_write_pointer] <= finish_token;
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_state_n) begin
            queue_write_pointer <= 5'd0;
            queue_read_pointer <= 5'd0;
            queue_count <= 6'd0;
        end else begin
            if (finish_valid) begin
                queue_write_pointer <= queue_write_pointer + 5'd1;
            end
            if (start) begin
                queue_read_pointer <= queue_read_pointer + 5'd1;
            end
            queue_count <= queue_count + {5'd0, finish_valid} - {5'd0, start};
        end
    end

    // LINE ISSUE
    // Lines leave in order, each at a cycle where its bank is neither written nor read by the lanes.
    assign bank = line[2:0] + token[2:0];
    assign line_has_data = line_valid[line];
    assign credit = (outstanding != 3'd4);
    assign issue = active && credit && (!line_has_data || !bank_busy[bank]);
    assign read_address = {token, line[3]};
    assign row_done = issue && (line == 4'd15);
    assign row_done_token = token;

    always_comb begin
        for (int k = 0; k < 8; k++) begin
            read_request[k] = active && credit && line_has_data && (bank == 3'(k));
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_state_n) begin
            active <= 1'b0;
            line <= 4'd0;
        end else if (start) begin
            active <= 1'b1;
            line <= 4'd0;
        end else if (issue) begin
            active <= (line != 4'd15);
            line <= line + 4'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            token <= start_token;
            line_valid <= start_line_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_state_n) begin
            outstanding <= 3'd0;
        end else begin
            outstanding <= outstanding + {2'd0, issue} - {beat_sent, 1'b0};
        end
    end

    // READ STAGE
    always_ff @(posedge clk) begin
        if (!reset_state_n) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= issue;
        end
    end

    always_ff @(posedge clk) begin
        if (issue) begin
            read_line <= line;
            read_token <= token;
            for (int group = 0; group < 8; group++) begin
                read_bank_select[group] <= line_has_data ? (8'd1 << bank) : 8'd0;
            end
        end
    end

    always_comb begin
        for (int element = 0; element < 8; element++) begin
            line_element[element] = 32'h0000_0000;
            for (int k = 0; k < 8; k++) begin
                line_element[element] = line_element[element] | ({32{read_bank_select[element][k]}} & bank_read_data[k][32*element +: 32]);
            end
            rounded_line[16*element +: 16] = round_bf16(line_element[element]);
        end
    end

    // OUTPUT QUEUE
    // Each entry half has its own gated clock; an odd line completes the beat.
    assign beat_complete = read_valid && read_line[0];
    assign beat_sent = cmb_valid && cmb_ready;

    generate
        for (genvar entry = 0; entry < 2; entry++) begin : g_entry
            for (genvar half = 0; half < 2; half++) begin : g_half

                logic [127:0] stored_line;

                dce_clock_gate u_entry_gate (
                    .clk         (clk),
                    .enable      (read_valid && (entry_write_pointer == 1'(entry)) && (read_line[0] == 1'(half))),
                    .test_enable (scan_en),
                    .gated_clk   (entry_clk[entry][half])
                );

                always_ff @(posedge entry_clk[entry][half]) begin
                    stored_line <= rounded_line;
                end

                assign entry_data[entry][half] = stored_line;

            end
        end
    endgenerate

    always_ff @(posedge clk) begin
        if (beat_complete) begin
            entry_header[entry_write_pointer] <= {read_line[3:1], read_token};
        end
    end

    assign entry_count_next = entry_count + {1'b0, beat_complete} - {1'b0, beat_sent};

    always_ff @(posedge clk) begin
        if (!reset_state_n) begin
            entry_write_pointer <= 1'b0;
            entry_read_pointer <= 1'b0;
            entry_count <= 2'd0;
        end else begin
            if (beat_complete) begin
                entry_write_pointer <= !entry_write_pointer;
            end
            if (beat_sent) begin
                entry_read_pointer <= !entry_read_pointer;
            end
            entry_count <= entry_count_next;
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_ready_n) begin
            cmb_valid <= 1'b0;
        end else begin
            cmb_valid <= (entry_count_next != 2'd0);
        end
    end

    assign cmb_data = entry_data[entry_read_pointer];
    assign cmb_header = {8'h00, entry_header[entry_read_pointer]};

    assign empty = !active && (queue_count == 6'd0) && (outstanding == 3'd0);

endmodule
