`timescale 1ns / 1ps
// Frame, random source, checksums and 8b/10b encoding for the testbench
package ponrx_tb_pkg;

    // discard reasons, as counted per port
    localparam int REASON_CODE       = 1;
    localparam int REASON_FCS        = 2;
    localparam int REASON_RUNT       = 3;
    localparam int REASON_GIANT      = 4;
    localparam int REASON_LANE_RESET = 5;
    localparam int REASON_LLID_MISS  = 6;
    localparam int REASON_NO_BUFFER  = 7;
    localparam int REASON_DEPTH      = 8;
    localparam int REASON_CRC8       = 9;

    // Bit 0 of a fate mask means the frame may vanish without being counted
    // anywhere, which happens when a lane is cut inside the preamble.
    localparam int MASK_NONE = 1;

    // injected faults
    localparam int FAULT_NONE        = 0;
    localparam int FAULT_K_IN_FRAME  = 1;
    localparam int FAULT_BAD_CODE    = 2;
    localparam int FAULT_CRC8        = 3;
    localparam int FAULT_FCS         = 4;
    localparam int FAULT_PREAMBLE    = 5;

    // ends of an AHB transfer
    localparam int AHB_OKAY    = 0;
    localparam int AHB_ERROR   = 1;
    localparam int AHB_ABORTED = 2;
    localparam int AHB_HUNG    = 3;

    // port counter index of each reason
    function automatic int counter_of_reason(int reason);
        case (reason)
            REASON_CODE:       return 0;
            REASON_CRC8:       return 1;
            REASON_FCS:        return 2;
            REASON_RUNT:       return 3;
            REASON_GIANT:      return 4;
            REASON_LLID_MISS:  return 5;
            REASON_NO_BUFFER:  return 6;
            REASON_DEPTH:      return 7;
            REASON_LANE_RESET: return 8;
            default:           return -1;
        endcase
    endfunction

    // xorshift source, so that a run never depends on the simulator's seed
    class tb_random;
        bit [31:0] state = 32'h1234_5678;

        function new(int seed);
            state = 32'h9E37_79B9 ^ seed;
            if (state == 0)
                state = 1;
            void'(next());
            void'(next());
        endfunction

        function bit [31:0] next();
            state = state ^ (state << 13);
            state = state ^ (state >> 17);
            state = state ^ (state << 5);
            return state;
        endfunction

        function int range(int low, int high);
            return low + int'(next() % (high - low + 1));
        endfunction

        function bit chance(int percent);
            return (next() % 100) < percent;
        endfunction
    endclass

    // EPON preamble CRC-8, x^8+x^2+x+1, zero start, bits LSB first
    function automatic bit [7:0] crc8_preamble(bit [7:0] bytes[5]);
        bit [7:0] crc = 8'h00;
        for (int i = 0; i < 5; i++) begin
            crc = crc ^ bytes[i];
            for (int b = 0; b < 8; b++)
                crc = crc[0] ? ((crc >> 1) ^ 8'hE0) : (crc >> 1);
        end
        return crc;
    endfunction

    // Ethernet FCS
    function automatic bit [31:0] crc32_ethernet(byte unsigned data[$], int count);
        bit [31:0] crc = 32'hFFFF_FFFF;
        for (int i = 0; i < count; i++) begin
            crc = crc ^ {24'd0, data[i]};
            for (int b = 0; b < 8; b++)
                crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
        end
        return ~crc;
    endfunction

    // 5b/6b codes for negative running disparity, abcdei with a in bit 5
    function automatic bit [5:0] code_6b(int index);
        case (index)
            0: return 6'b100111;   1: return 6'b011101;   2: return 6'b101101;   3: return 6'b110001;
            4: return 6'b110101;   5: return 6'b101001;   6: return 6'b011001;   7: return 6'b111000;
            8: return 6'b111001;   9: return 6'b100101;  10: return 6'b010101;  11: return 6'b110100;
           12: return 6'b001101;  13: return 6'b101100;  14: return 6'b011100;  15: return 6'b010111;
           16: return 6'b011011;  17: return 6'b100011;  18: return 6'b010011;  19: return 6'b110010;
           20: return 6'b001011;  21: return 6'b101010;  22: return 6'b011010;  23: return 6'b111010;
           24: return 6'b110011;  25: return 6'b100110;  26: return 6'b010110;  27: return 6'b110110;
           28: return 6'b001110;  29: return 6'b101110;  30: return 6'b011110;  default: return 6'b101011;
        endcase
    endfunction

    // 3b/4b codes for negative running disparity, fghj with f in bit 3
    function automatic bit [3:0] code_4b(int index, bit alternate);
        case (index)
            0: return 4'b1011;
            1: return 4'b1001;
            2: return 4'b0101;
            3: return 4'b1100;
            4: return 4'b1101;
            5: return 4'b1010;
            6: return 4'b0110;
            default: return alternate ? 4'b0111 : 4'b1110;
        endcase
    endfunction

    function automatic int ones(bit [9:0] value, int width);
        int count = 0;
        for (int i = 0; i < width; i++)
            count += value[i];
        return count;
    endfunction

    // Encode one code group. The result is in transmission order, bit 0 = a
    // (first on the wire) up to bit 9 = j. disparity is 0 for negative.
    function automatic bit [9:0] encode_8b10b(bit is_k, bit [7:0] value, ref bit disparity);
        bit [5:0] six;
        bit [3:0] four;
        bit [9:0] word;
        int x = value[4:0];
        int y = value[7:5];
        bit alternate;

        if (is_k && x == 28)
            six = 6'b001111;
        else
            six = code_6b(x);
        if (disparity && (ones({4'd0, six}, 6) != 3 || six == 6'b111000))
            six = ~six;
        if (ones({4'd0, six}, 6) != 3)
            disparity = ~disparity;

        alternate = is_k ||
                    (!disparity && (x == 17 || x == 18 || x == 20)) ||
                    (disparity && (x == 11 || x == 13 || x == 14));
        four = code_4b(y, alternate);

        // K28.1, .2, .5 and .6 take the complemented balanced form after 110000
        if (is_k && x == 28 && (y == 1 || y == 2 || y == 5 || y == 6)) begin
            if (!disparity)
                four = ~four;
        end else if (disparity && (ones({6'd0, four}, 4) != 2 || four == 4'b1100)) begin
            four = ~four;
        end
        if (ones({6'd0, four}, 4) != 2)
            disparity = ~disparity;

        for (int i = 0; i < 6; i++)
            word[i] = six[5 - i];
        for (int i = 0; i < 4; i++)
            word[6 + i] = four[3 - i];
        return word;
    endfunction

    // The 6b block 111100 (or 000011) is in no table. Its 4b block makes the
    // group balanced, so the running disparity after it is the same whether a
    // decoder follows the sub-blocks or the whole group, and no comma can form
    // across its edges.
    function automatic bit [9:0] invalid_code(bit disparity);
        bit [9:0] word = disparity ? 10'b1011110000 : 10'b0100001111;
        return word;
    endfunction

    class frame_t;
        int           serial;
        int           port;
        bit [15:0]    llid;
        byte unsigned data[$];
        int           fault;
        int           fault_at;
        bit           is_report;
        bit           line_error;

        // outcome allowed by the model
        bit           may_deliver;
        bit           must_deliver;
        int           reason_mask;
        bit           match;
        bit           uncounted;
        bit           counted_in_queue;

        // observed at the pins
        bit           started;
        bit           ended;
        bit           cut;
        real          start_time;
        longint       start_edge;
        real          end_time;
        bit           delivered;
        bit           resolved;
        int           done_cycle;
        int           first_cycle;

        function new();
            serial = 0;
            port = 0;
            llid = 0;
            fault = FAULT_NONE;
            fault_at = 0;
            is_report = 0;
            line_error = 0;
            may_deliver = 0;
            must_deliver = 0;
            reason_mask = 0;
            match = 0;
            uncounted = 0;
            counted_in_queue = 0;
            started = 0;
            ended = 0;
            cut = 0;
            start_time = 0.0;
            start_edge = 0;
            end_time = 0.0;
            delivered = 0;
            resolved = 0;
            done_cycle = 0;
            first_cycle = 0;
        endfunction

        function int length();
            return data.size();
        endfunction

        // cells of 64 bytes, with the 8-byte header in the first
        function int cells();
            int stored = (data.size() > 1518) ? 1518 : data.size();
            int words = 1 + (stored + 7) / 8;
            return (words + 7) / 8;
        endfunction

        function void set_fcs();
            bit [31:0] fcs;
            int n = data.size();
            fcs = crc32_ethernet(data, n - 4);
            data[n - 4] = fcs[7:0];
            data[n - 3] = fcs[15:8];
            data[n - 2] = fcs[23:16];
            data[n - 1] = fcs[31:24];
        endfunction

        // random MAC frame of a given length, never a MAC control frame
        function void fill(tb_random source, int count);
            data.delete();
            for (int i = 0; i < count; i++)
                data.push_back(byte'(source.next()));
            if (count > 12)
                data[12] = 8'h08;
            if (count > 13)
                data[13] = 8'h00;
            set_fcs();
        endfunction

        // 64-byte MPCP REPORT
        function void fill_report(tb_random source);
            data.delete();
            for (int i = 0; i < 64; i++)
                data.push_back(byte'(source.next()));
            data[0] = 8'h01;
            data[1] = 8'h80;
            data[2] = 8'hC2;
            data[3] = 8'h00;
            data[4] = 8'h00;
            data[5] = 8'h01;
            data[12] = 8'h88;
            data[13] = 8'h08;
            data[14] = 8'h00;
            data[15] = 8'h03;
            is_report = 1;
            set_fcs();
        endfunction
    endclass

endpackage
