// Scoreboard models of the dispatch and combine engine for the top-level testbench.
package dce_tb_pkg;

    localparam logic [31:0] FP32_NAN = 32'h7FC0_0000;
    localparam logic [15:0] BF16_NAN = 16'h7FC0;

    // PSEUDO-RANDOM NUMBERS
    class Random;
        logic [63:0] state;

        function new(logic [63:0] seed);
            state = seed ^ 64'h9E37_79B9_7F4A_7C15;
            if (state == 64'd0) begin
                state = 64'd1;
            end
        endfunction

        function logic [31:0] next();
            state = state ^ (state << 13);
            state = state ^ (state >> 7);
            state = state ^ (state << 17);
            return state[63:32];
        endfunction

        function int below(int limit);
            return int'(next() % limit);
        endfunction

        function bit chance(int percent);
            return below(100) < percent;
        endfunction

        function logic [255:0] bits256();
            logic [255:0] value;
            for (int i = 0; i < 8; i++) begin
                value[32*i +: 32] = next();
            end
            return value;
        endfunction
    endclass

    // QUANTIZER
    function automatic logic [7:0] block_scale(logic [511:0] block);
        logic [7:0] largest;
        largest = 8'd0;
        for (int i = 0; i < 32; i++) begin
            if (block[16*i+7 +: 8] == 8'hFF) begin
                return 8'hFF;
            end
            if (block[16*i+7 +: 8] > largest) begin
                largest = block[16*i+7 +: 8];
            end
        end
        if (largest < 8'd8) begin
            return 8'h00;
        end
        return largest - 8'd8;
    endfunction

    function automatic logic [7:0] quantize_element(logic [15:0] element, logic [7:0] scale);
        logic       sign;
        logic [7:0] field;
        logic [7:0] significand;
        logic [3:0] kept;
        logic       round_up;
        int         power;
        int         exponent;
        int         shift;
        sign = element[15];
        field = element[14:7];
        significand = {1'b1, element[6:0]};
        if (field == 8'd0) begin
            return {sign, 7'd0};
        end
        power = int'(field) - int'(scale);

        // normal range of E4M3
        if (power >= -6) begin
            exponent = power + 7;
            kept = {1'b0, significand[6:4]};
            round_up = significand[3] && (significand[2:0] != 3'd0 || significand[4]);
            kept = kept + 4'(round_up);
            if (kept == 4'd8) begin
                kept = 4'd0;
                exponent = exponent + 1;
            end
            if (exponent > 15 || (exponent == 15 && kept == 4'd7)) begin
                return {sign, 7'h7E};
            end
            return {sign, 4'(exponent), kept[2:0]};
        end

        // subnormal steps of 2^-9
        shift = -(power + 2);
        if (shift >= 9) begin
            return {sign, 7'd0};
        end
        kept = 4'(significand >> shift);
        round_up = significand[shift-1] && ((significand & ((8'd1 << (shift - 1)) - 8'd1)) != 8'd0 || kept[0]);
        kept = kept + 4'(round_up);
        return {sign, 3'd0, kept};
    endfunction

    function automatic logic [263:0] quantize_block(logic [511:0] block);
        logic [7:0]   scale;
        logic [255:0] codes;
        scale = block_scale(block);
        for (int i = 0; i < 32; i++) begin
            codes[8*i +: 8] = (scale == 8'hFF) ? 8'h7F : quantize_element(block[16*i +: 16], scale);
        end
        return {scale, codes};
    endfunction

    // FP32 ARITHMETIC
    function automatic logic [31:0] bf16_multiply(logic [15:0] data, logic [15:0] gate);
        logic        sign;
        logic        data_zero;
        logic        gate_zero;
        logic        data_infinite;
        logic        gate_infinite;
        logic [15:0] product;
        logic [22:0] fraction;
        int          exponent;
        sign = data[15] ^ gate[15];
        data_zero = data[14:7] == 8'd0;
        gate_zero = gate[14:7] == 8'd0;
        data_infinite = data[14:7] == 8'hFF;
        gate_infinite = gate[14:7] == 8'hFF;
        if ((data_infinite && data[6:0] != 7'd0) || (gate_infinite && gate[6:0] != 7'd0)) begin
            return FP32_NAN;
        end
        if (data_infinite || gate_infinite) begin
            return (data_zero || gate_zero) ? FP32_NAN : {sign, 8'hFF, 23'd0};
        end
        if (data_zero || gate_zero) begin
            return {sign, 31'd0};
        end
        product = {8'd0, 1'b1, data[6:0]} * {8'd0, 1'b1, gate[6:0]};
        exponent = int'(data[14:7]) + int'(gate[14:7]) - 127;
        if (product[15]) begin
            exponent = exponent + 1;
            fraction = {product[14:0], 8'd0};
        end else begin
            fraction = {product[13:0], 9'd0};
        end
        if (exponent >= 255) begin
            return {sign, 8'hFF, 23'd0};
        end
        if (exponent <= 0) begin
            return {sign, 31'd0};
        end
        return {sign, 8'(exponent), fraction};
    endfunction

    // Alignment keeps 40 bits below the mantissa and ORs whatever shifts out into the lowest one.
    function automatic logic [31:0] fp32_add(logic [31:0] first, logic [31:0] second);
        logic [31:0] larger;
        logic [31:0] smaller;
        logic [65:0] larger_bits;
        logic [65:0] smaller_bits;
        logic [65:0] total;
        logic [65:0] normalized;
        logic [24:0] kept;
        logic        sticky;
        int          difference;
        int          leading;
        int          exponent;
        if ((first[30:23] == 8'hFF && first[22:0] != 0) || (second[30:23] == 8'hFF && second[22:0] != 0)) begin
            return FP32_NAN;
        end
        if (first[30:23] == 8'hFF && second[30:23] == 8'hFF) begin
            return (first[31] != second[31]) ? FP32_NAN : first;
        end
        if (first[30:23] == 8'hFF) begin
            return first;
        end
        if (second[30:23] == 8'hFF) begin
            return second;
        end
        if (first[30:23] == 8'd0 && second[30:23] == 8'd0) begin
            return {first[31] & second[31], 31'd0};
        end
        if (first[30:23] == 8'd0) begin
            return second;
        end
        if (second[30:23] == 8'd0) begin
            return first;
        end

        // align
        if (first[30:0] >= second[30:0]) begin
            larger = first;
            smaller = second;
        end else begin
            larger = second;
            smaller = first;
        end
        difference = int'(larger[30:23]) - int'(smaller[30:23]);
        larger_bits = {3'b001, larger[22:0], 40'd0};
        smaller_bits = {3'b001, smaller[22:0], 40'd0};
        if (difference >= 66) begin
            smaller_bits = 66'd1;
        end else begin
            sticky = (smaller_bits & ((66'd1 << difference) - 66'd1)) != 66'd0;
            smaller_bits = (smaller_bits >> difference) | 66'(sticky);
        end

        // add and normalize
        total = (larger[31] == smaller[31]) ? larger_bits + smaller_bits : larger_bits - smaller_bits;
        if (total == 66'd0) begin
            return 32'd0;
        end
        leading = 0;
        for (int i = 0; i < 66; i++) begin
            if (total[i]) begin
                leading = i;
            end
        end
        exponent = int'(larger[30:23]) + leading - 63;
        normalized = total << (65 - leading);

        // round to nearest even
        kept = {1'b0, normalized[65:42]};
        if (normalized[41] && (normalized[40:0] != 41'd0 || kept[0])) begin
            kept = kept + 25'd1;
        end
        if (kept[24]) begin
            kept = kept >> 1;
            exponent = exponent + 1;
        end
        if (exponent >= 255) begin
            return {larger[31], 8'hFF, 23'd0};
        end
        if (exponent <= 0) begin
            return {larger[31], 31'd0};
        end
        return {larger[31], 8'(exponent), kept[22:0]};
    endfunction

    function automatic logic [15:0] bf16_round(logic [31:0] value);
        logic [15:0] upper;
        if (value[30:23] == 8'hFF && value[22:0] != 23'd0) begin
            return BF16_NAN;
        end
        upper = value[31:16];
        if (value[15] && (value[14:0] != 15'd0 || upper[0])) begin
            upper = upper + 16'd1;
        end
        return upper;
    endfunction

    // DISPATCH
    typedef struct {
        logic [311:0] message;   // header, scale, data
        bit           opens;
        logic         buffer;
        longint       accepted;
    } dispatch_entry_t;

    class DispatchModel;
        logic [4:0]      expert_map [32];
        logic [2:0]      device;
        logic [7:0]      active;
        int              round_number;
        int              chunks;
        int              expected_beat;
        bit              discarding;
        logic [31:0]     mask;
        logic [4:0]      token;
        int              slot;
        int              errors;
        logic [7:0]      released [2];
        dispatch_entry_t expected [$];

        function new();
            for (int i = 0; i < 32; i++) begin
                expert_map[i] = 5'(i);
            end
            device = 3'd0;
            active = 8'hFF;
            errors = 0;
            reset();
        endfunction

        function void reset();
            round_number = 0;
            chunks = 0;
            expected_beat = 0;
            discarding = 1'b0;
            released[0] = 8'hFF;
            released[1] = 8'hFF;
            expected.delete();
        endfunction

        function void load(logic [31:0] device_register, logic [31:0] map_registers [8]);
            device = device_register[2:0];
            active = device_register[15:8];
            for (int i = 0; i < 32; i++) begin
                expert_map[i] = map_registers[i / 4][8*(i%4) +: 5];
            end
        endfunction

        function logic [31:0] expert_mask(logic [19:0] experts);
            logic [31:0] result;
            result = 32'd0;
            for (int i = 0; i < 4; i++) begin
                result[expert_map[experts[5*i +: 5]]] = 1'b1;
            end
            return result;
        endfunction

        function void release_buffer(logic [2:0] from_device, logic buffer);
            released[buffer][from_device] = 1'b1;
        endfunction

        // Returns 1 when the beat leaves as a message, which is then queued.
        function bit accept(logic [511:0] data, logic [63:0] route, longint cycle);
            dispatch_entry_t entry;
            logic [47:0]     header;
            logic [1:0]      beat;
            int              count;
            beat = route[26:25];
            entry.buffer = 1'(round_number % 2);
            entry.accepted = cycle;
            entry.opens = 1'b0;
            if (route[27]) begin
                entry.opens = chunks == 0;
                round_number = round_number + 1;
                chunks = 0;
                expected_beat = 0;
                header = 48'd1;
                header[41] = entry.buffer;
                header[47:45] = device;
                entry.message = {header, 8'd0, 256'd0};
                expected.push_back(entry);
                return 1'b1;
            end
            if (int'(beat) != expected_beat) begin
                errors = errors + 1;
                expected_beat = 0;
                discarding = 1'b0;
                return 1'b0;
            end
            if (beat == 2'd0) begin
                if (chunks == 2) begin
                    discarding = 1'b1;
                end else begin
                    entry.opens = chunks == 0;
                    mask = expert_mask(route[19:0]);
                    token = route[24:20];
                    slot = chunks;
                    chunks = chunks + 1;
                end
            end
            expected_beat = (int'(beat) + 1) % 4;
            if (discarding) begin
                errors = errors + 1;
                if (beat == 2'd3) begin
                    discarding = 1'b0;
                end
                return 1'b0;
            end
            count = $countones(mask);
            header = {device, 2'(count - 1), 1'(slot), entry.buffer, beat, token, mask, 2'd0};
            entry.message = {header, quantize_block(data)};
            expected.push_back(entry);
            return 1'b1;
        endfunction
    endclass

    // RECEIVE
    class ReceiveModel;
        logic [7:0]   active;
        logic [23:0]  slot_base;
        logic [263:0] rows [2][64];      // scale, data
        logic [6:0]   slot_fields [2][16]; // count field, token
        logic [3:0]   used [2][16];
        logic [7:0]   flags [2];
        bit           draining [2];
        int           errors;
        logic [279:0] expected [$];      // header, scale, data
        int           releases [$];

        function new();
            active = 8'hFF;
            slot_base = 24'hFAC688;
            errors = 0;
            reset();
        endfunction

        function void reset();
            for (int b = 0; b < 2; b++) begin
                free(b);
                for (int i = 0; i < 64; i++) begin
                    rows[b][i] = 264'd0;
                end
                for (int i = 0; i < 16; i++) begin
                    slot_fields[b][i] = 7'd0;
                end
            end
            expected.delete();
            releases.delete();
        endfunction

        function void free(int buffer);
            flags[buffer] = 8'd0;
            draining[buffer] = 1'b0;
            for (int i = 0; i < 16; i++) begin
                used[buffer][i] = 4'd0;
            end
        endfunction

        function logic [5:0] address(logic [2:0] sender, logic slot, logic [1:0] beat);
            return {slot_base[3*sender +: 3], slot, beat};
        endfunction

        // Returns the releasing device and buffer of a release as {1, device, buffer}, else 0.
        function logic [4:0] write(logic [31:0] header, logic [7:0] scale, logic [255:0] data);
            logic [1:0] kind;
            logic [2:0] sender;
            logic       slot;
            logic       buffer;
            logic [1:0] beat;
            kind = header[1:0];
            sender = header[4:2];
            slot = header[5];
            buffer = header[6];
            beat = header[8:7];
            if (kind == 2'd2) begin
                return {1'b1, sender, buffer};
            end
            if (kind == 2'd3 || draining[buffer] || flags[buffer][sender]) begin
                errors = errors + 1;
                return 5'd0;
            end
            if (kind == 2'd1) begin
                flags[buffer][sender] = 1'b1;
                if ((flags[buffer] & active) == active) begin
                    draining[buffer] = 1'b1;
                    drain(buffer);
                    releases.push_back(int'(buffer));
                end
                return 5'd0;
            end
            rows[buffer][address(sender, slot, beat)] = {scale, data};
            slot_fields[buffer][{sender, slot}] = {header[19:18], header[17:13]};
            if (beat == 2'd3) begin
                used[buffer][{sender, slot}] = header[12:9];
            end
            return 5'd0;
        endfunction

        function void drain(logic buffer);
            int          last_slot;
            logic [15:0] header;
            for (int expert = 0; expert < 4; expert++) begin
                last_slot = -1;
                for (int i = 0; i < 16; i++) begin
                    if (used[buffer][i][expert]) begin
                        last_slot = i;
                    end
                end
                for (int i = 0; i < 16; i++) begin
                    if (used[buffer][i][expert]) begin
                        for (int beat = 0; beat < 4; beat++) begin
                            header = 16'd0;
                            header[1:0] = 2'(expert);
                            header[4:2] = 3'(i / 2);
                            header[6:5] = 2'(beat);
                            header[11:7] = slot_fields[buffer][i][4:0];
                            header[13:12] = slot_fields[buffer][i][6:5];
                            header[14] = (i == last_slot) && (beat == 3);
                            expected.push_back({header, rows[buffer][address(3'(i / 2), 1'(i % 2), 2'(beat))]});
                        end
                    end
                end
            end
        endfunction
    endclass

    // COMBINE
    class CombineModel;
        logic [31:0]  sums [32][128];
        int           count [32];
        int           beats [32];
        logic [271:0] expected [$];  // header, data

        function new();
            reset();
        endfunction

        function void reset();
            for (int t = 0; t < 32; t++) begin
                beats[t] = 0;
                count[t] = 0;
            end
            expected.delete();
        endfunction

        function void accept(logic [31:0] header, logic [255:0] data);
            logic [4:0]   token;
            logic [2:0]   beat;
            logic [255:0] packed_row;
            int           element;
            token = header[20:16];
            beat = header[23:21];
            if (beats[token] == 0) begin
                count[token] = int'(header[25:24]) + 1;
                for (int i = 0; i < 128; i++) begin
                    sums[token][i] = 32'd0;
                end
            end
            for (int i = 0; i < 16; i++) begin
                element = 16 * int'(beat) + i;
                sums[token][element] = fp32_add(sums[token][element], bf16_multiply(data[16*i +: 16], header[15:0]));
            end
            beats[token] = beats[token] + 1;
            if (beats[token] == 8 * count[token]) begin
                beats[token] = 0;
                for (int out_beat = 0; out_beat < 8; out_beat++) begin
                    for (int i = 0; i < 16; i++) begin
                        packed_row[16*i +: 16] = bf16_round(sums[token][16*out_beat + i]);
                    end
                    expected.push_back({8'd0, 3'(out_beat), token, packed_row});
                end
            end
        endfunction
    endclass

endpackage
