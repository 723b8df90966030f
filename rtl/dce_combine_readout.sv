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
    output logic [31:0]          row_done_select,    // one-hot token of that row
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
    logic [31:0] done_select;      // one-hot copy of token for the row done report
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
    logic [31:0][7:0] read_bank_select;  // one copy for each byte of the line, zero for a line never written
    logic [7:0][31:0] line_element;
    logic [127:0]    rounded_line;

    // OUTPUT REGISTERS
    logic         line_low;              // the read stage holds the first line of a beat
    logic         line_high;
    logic         beat_sent;
    logic         output_free;           // the output register is empty or sends at this edge
    logic         output_from_line;
    logic         output_from_pending;
    logic         output_load;
    logic         output_clk;
    logic         pending_low_clk;
    logic         pending_high_clk;
    logic         pending_full;          // the pending register holds a whole beat
    logic [127:0] pending_low;
    logic [127:0] pending_high;
    logic [7:0]   pending_header;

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
    assign row_done_select = done_select;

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
            done_select <= 32'd1 << start_token;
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
            for (int part = 0; part < 32; part++) begin
                read_bank_select[part] <= line_has_data ? (8'd1 << bank) : 8'd0;
            end
        end
    end

    always_comb begin
        for (int element = 0; element < 8; element++) begin
            line_element[element] = 32'h0000_0000;
            for (int k = 0; k < 8; k++) begin
                for (int part = 0; part < 4; part++) begin
                    line_element[element][8*part +: 8] = line_element[element][8*part +: 8]
                        | ({8{read_bank_select[4*element+part][k]}} & bank_read_data[k][32*element + 8*part +: 8]);
                end
            end
            rounded_line[16*element +: 16] = round_bf16(line_element[element]);
        end
    end

    // OUTPUT REGISTERS
    // A beat goes to the output register when its second line arrives, or waits in the pending register
    // while the output register is full. The credit of four lines keeps the pending register from overflowing.
    assign line_low = read_valid && !read_line[0];
    assign line_high = read_valid && read_line[0];
    assign beat_sent = cmb_valid && cmb_ready;
    assign output_free = !cmb_valid || cmb_ready;
    assign output_from_pending = output_free && pending_full;
    assign output_from_line = output_free && !pending_full && line_high;
    assign output_load = output_from_pending || output_from_line;

    dce_clock_gate u_pending_low_gate (
        .clk         (clk),
        .enable      (line_low),
        .test_enable (scan_en),
        .gated_clk   (pending_low_clk)
    );

    always_ff @(posedge pending_low_clk) begin
        pending_low <= rounded_line;
    end

    dce_clock_gate u_pending_high_gate (
        .clk         (clk),
        .enable      (line_high && !output_from_line),
        .test_enable (scan_en),
        .gated_clk   (pending_high_clk)
    );

    always_ff @(posedge pending_high_clk) begin
        pending_high <= rounded_line;
    end

    always_ff @(posedge clk) begin
        if (line_high) begin
            pending_header <= {read_line[3:1], read_token};
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_state_n) begin
            pending_full <= 1'b0;
        end else if (line_high && !output_from_line) begin
            pending_full <= 1'b1;
        end else if (output_from_pending) begin
            pending_full <= 1'b0;
        end
    end

    dce_clock_gate u_output_gate (
        .clk         (clk),
        .enable      (output_load),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk) begin
        cmb_data[127:0] <= pending_low;
        cmb_data[255:128] <= output_from_line ? rounded_line : pending_high;
        cmb_header <= {8'h00, output_from_line ? {read_line[3:1], read_token} : pending_header};
    end

    always_ff @(posedge clk) begin
        if (!reset_ready_n) begin
            cmb_valid <= 1'b0;
        end else if (output_load) begin
            cmb_valid <= 1'b1;
        end else if (beat_sent) begin
            cmb_valid <= 1'b0;
        end
    end

    assign empty = !active && (queue_count == 6'd0) && (outstanding == 3'd0);

endmodule
