// Timestamp check: one lane of the top from its pins to the parser's stamp
`timescale 1ns/1ps
`default_nettype none

module timestamp_tb;

`ifdef EB_DEPTH
    localparam int    DEPTH        = `EB_DEPTH;
`else
    localparam int    DEPTH        = 16;
`endif
    // Release 4.1's entry carries the early bit, older ones have 11 bits.
`ifdef ENTRY_BITS
    localparam int    ENTRY        = `ENTRY_BITS;
`else
    localparam int    ENTRY        = 11;
`endif
    localparam real   INPUT_DELAY  = 3.2;
    localparam real   TIME_DELAY   = 4.4;
    localparam real   BIT_NS       = 0.8;
    localparam real   LIMIT_NS     = 16.0;
    localparam int    FILL_TOP     = DEPTH - 3;

    // Each fill lasts 16 frames. Bursts start near half fill, so the early
    // ones climb to FILL_TOP and the late ones fall to 1 and underflow.
    localparam int    FRAMES_EARLY = (DEPTH / 2 - 1) * 16 + 24;
    localparam int    FRAMES_LATE  = (DEPTH / 2 + 2) * 16 + 10;
    localparam int    STEP_PAIR    = (FILL_TOP + 8) / 2;
    localparam int    GAP_PAIRS    = STEP_PAIR + DEPTH / 4 + 4;

    // clocks and resets
    logic core_clk = 1'b0;
    logic rx_clk = 1'b0;
    logic core_rst_n = 1'b0;
    logic rx_lock = 1'b0;
    logic rx_sigdet = 1'b0;
    logic [9:0]  rx_code = 10'd0;
    logic [31:0] mpcp_time = 32'd0;
    real  rx_adjust = 0.0;

    always #4 core_clk = ~core_clk;

    // The first rx_clk edge at 1.3 ns puts the swept phases on a 0.5 ns
    // grid. +rx_start_ns moves that grid, so several runs sample finer.
    real  rx_start = 1.3;

    initial begin
        void'($value$plusargs("rx_start_ns=%f", rx_start));
        #(rx_start);
        forever begin
            rx_clk = 1'b1;
            #4;
            rx_clk = 1'b0;
            #(4.0 + rx_adjust);
            rx_adjust = 0.0;
        end
    end

    // clocks at the units
    // With the layout's latencies each unit runs on its clock pin delayed by
    // its figure: the lane front end by rx_clk at its input register, the
    // buffer's write side by the Gray pointer's arrival at the first
    // synchronizer stage, the synchronizer, read side and parser by core_clk
    // at that stage, and the time base by core_clk at its register. Without
    // them every unit takes its clock pin.
    bit   layout = 1'b0;
    real  rx_latency = 0.0;
    real  gray_arrival = 0.0;
    real  core_latency = 0.0;
    real  time_latency = 0.0;
    logic rx_clk_lane_late = 1'b0;
    logic rx_clk_buffer_late = 1'b0;
    logic core_clk_sync_late = 1'b0;
    logic core_clk_time_late = 1'b0;

    always @(rx_clk) begin
        rx_clk_lane_late <= #(rx_latency) rx_clk;
        rx_clk_buffer_late <= #(gray_arrival) rx_clk;
    end

    always @(core_clk) begin
        core_clk_sync_late <= #(core_latency) core_clk;
        core_clk_time_late <= #(time_latency) core_clk;
    end

    wire rx_clk_lane = layout ? rx_clk_lane_late : rx_clk;
    wire rx_clk_buffer = layout ? rx_clk_buffer_late : rx_clk;
    wire core_clk_sync = layout ? core_clk_sync_late : core_clk;
    wire core_clk_time = layout ? core_clk_time_late : core_clk;

    // lane path as in the top, without the clock muxes
    wire core_rst_sync_n;
    wire rx_core_rst_n;
    wire rx_lane_rst_n;
    wire wr_valid;
    wire [ENTRY-1:0] wr_entry;
    wire in_sync;
    wire lane_up;
    wire rd_valid;
    wire [ENTRY-1:0] rd_entry;
    wire [5:0] rd_fill;
    wire rd_slip;
    wire drained;
    wire [31:0] time_q;
    wire time_phase;
    wire pk_start;
    wire [15:0] pk_llid;
    wire [31:0] pk_stamp;
    wire pk_valid;
    wire [63:0] pk_data;
    wire pk_end;
    wire [10:0] pk_len;
    wire [2:0] pk_error;
    wire pk_report;
    wire ev_crc8;

    ponrx_reset_sync u_core_rst_sync (
        .clk       (core_clk_sync),
        .rst_n_in  (core_rst_n),
        .test_mode (1'b0),
        .rst_n_out (core_rst_sync_n)
    );

    ponrx_time_base u_time_base (
        .clk        (core_clk_time),
        .rst_n      (core_rst_sync_n),
        .mpcp_time  (mpcp_time),
        .time_q     (time_q),
        .time_phase (time_phase)
    );

    ponrx_reset_sync u_rx_core_rst_sync (
        .clk       (rx_clk_lane),
        .rst_n_in  (core_rst_n),
        .test_mode (1'b0),
        .rst_n_out (rx_core_rst_n)
    );

    ponrx_reset_sync u_rx_lane_rst_sync (
        .clk       (rx_clk_lane),
        .rst_n_in  (core_rst_n & rx_lock),
        .test_mode (1'b0),
        .rst_n_out (rx_lane_rst_n)
    );

`ifdef TS_EARLY
    ponrx_lane_rx #(
        .TS_EARLY (`TS_EARLY)
    ) u_lane_rx (
`else
    ponrx_lane_rx u_lane_rx (
`endif
        .clk          (rx_clk_lane),
        .rst_n        (rx_lane_rst_n),
        .code_in      (rx_code),
        .sigdet_async (rx_sigdet),
        .wr_valid     (wr_valid),
        .wr_entry     (wr_entry),
`ifdef TS_EARLY
        .wr_rst_n     (rx_core_rst_n),
        .lock_async   (rx_lock),
        .lock_clk     (~rx_clk_lane),
`endif
        .in_sync      (in_sync)
    );

    ponrx_sync u_lane_up_sync (
        .clk   (core_clk_sync),
        .rst_n (core_rst_sync_n),
        .d     (rx_lane_rst_n),
        .q     (lane_up)
    );

    // A unit whose clock comes later than that of the unit feeding it would
    // take the new zero-delay outputs at the same edge. With the latencies
    // those outputs are held back until 0.5 ns after the later clock, as the
    // layout's clock-to-output and wire delays do on these paths, which
    // sign-off times within one cycle.
    real         lane_to_buffer = 0.0;
    real         time_to_parser = 0.0;
    logic        buffer_rst_late_n = 1'b0;
    logic        wr_valid_late = 1'b0;
    logic [ENTRY-1:0] wr_entry_late = '0;
    logic [31:0] time_q_late = 32'd0;
    logic        time_phase_late = 1'b0;

    always @(rx_core_rst_n, wr_valid, wr_entry)
        {buffer_rst_late_n, wr_valid_late, wr_entry_late} <= #(lane_to_buffer) {rx_core_rst_n, wr_valid, wr_entry};

    always @(time_q, time_phase)
        {time_q_late, time_phase_late} <= #(time_to_parser) {time_q, time_phase};

    wire        buffer_rst_n = layout ? buffer_rst_late_n : rx_core_rst_n;
    wire        buffer_wr_valid = layout ? wr_valid_late : wr_valid;
    wire [ENTRY-1:0] buffer_wr_entry = layout ? wr_entry_late : wr_entry;
    wire [31:0] parser_time_q = layout ? time_q_late : time_q;
    wire        parser_time_phase = layout ? time_phase_late : time_phase;

    ponrx_elastic_buf #(
        .DEPTH (DEPTH)
    ) u_elastic_buf (
        .wr_clk   (rx_clk_buffer),
        .wr_rst_n (buffer_rst_n),
        .wr_valid (buffer_wr_valid),
        .wr_entry (buffer_wr_entry),
        .rd_clk   (core_clk_sync),
        .rd_rst_n (core_rst_sync_n),
        .lane_up  (lane_up),
        .rd_valid (rd_valid),
        .rd_entry (rd_entry),
        .rd_fill  (rd_fill),
        .rd_slip  (rd_slip),
        .drained  (drained)
    );

`ifdef TS_OFFSET
    ponrx_port_parser #(
        .TS_OFFSET (`TS_OFFSET)
    ) u_parser (
`else
    ponrx_port_parser u_parser (
`endif
        .clk        (core_clk_sync),
        .rst_n      (core_rst_sync_n),
        .rd_valid   (rd_valid),
        .rd_entry   (rd_entry),
        .rd_fill    (rd_fill),
        .rd_slip    (rd_slip),
        .drained    (drained),
        .lane_up    (lane_up),
        .time_q     (parser_time_q),
        .time_phase (parser_time_phase),
        .pk_start   (pk_start),
        .pk_llid    (pk_llid),
        .pk_stamp   (pk_stamp),
        .pk_valid   (pk_valid),
        .pk_data    (pk_data),
        .pk_end     (pk_end),
        .pk_len     (pk_len),
        .pk_error   (pk_error),
        .pk_report  (pk_report),
        .ev_crc8    (ev_crc8)
    );

    // random numbers
    logic [31:0] rand_state = 32'h2545F491;

    function automatic logic [31:0] random32();
        rand_state = rand_state ^ (rand_state << 13);
        rand_state = rand_state ^ (rand_state >> 17);
        rand_state = rand_state ^ (rand_state << 5);
        return rand_state;
    endfunction

    // 8b/10b encoder, IEEE 802.3 clause 36 tables in the RD- column, a and
    // f leftmost
    function automatic logic [5:0] code6(int x);
        case (x)
            0:  return 6'b100111;
            1:  return 6'b011101;
            2:  return 6'b101101;
            3:  return 6'b110001;
            4:  return 6'b110101;
            5:  return 6'b101001;
            6:  return 6'b011001;
            7:  return 6'b111000;
            8:  return 6'b111001;
            9:  return 6'b100101;
            10: return 6'b010101;
            11: return 6'b110100;
            12: return 6'b001101;
            13: return 6'b101100;
            14: return 6'b011100;
            15: return 6'b010111;
            16: return 6'b011011;
            17: return 6'b100011;
            18: return 6'b010011;
            19: return 6'b110010;
            20: return 6'b001011;
            21: return 6'b101010;
            22: return 6'b011010;
            23: return 6'b111010;
            24: return 6'b110011;
            25: return 6'b100110;
            26: return 6'b010110;
            27: return 6'b110110;
            28: return 6'b001110;
            29: return 6'b101110;
            30: return 6'b011110;
            default: return 6'b101011;
        endcase
    endfunction

    function automatic logic [3:0] code4(int y, bit alternate);
        case (y)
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

    function automatic int ones(logic [5:0] value);
        int count = 0;
        for (int i = 0; i < 6; i++)
            count += value[i];
        return count;
    endfunction

    // returns {a..j} with a in bit 9
    function automatic logic [9:0] encode(logic [7:0] value, bit k, inout bit disparity);
        int         x = value[4:0];
        int         y = value[7:5];
        logic [5:0] six;
        logic [3:0] four;
        bit         alternate;

        // K28.5 is the only K28 sent, and its fghj differs from D.x.5
        if (k && value == 8'hBC) begin
            encode = disparity ? 10'b1100000101 : 10'b0011111010;
            disparity = ~disparity;
            return encode;
        end

        six = code6(x);
        if (disparity && (ones(six) != 3 || x == 7))
            six = ~six;
        if (ones(six) != 3)
            disparity = ~disparity;

        alternate = k || (!disparity && (x == 17 || x == 18 || x == 20)) ||
                    (disparity && (x == 11 || x == 13 || x == 14));
        four = code4(y, alternate);
        if (disparity && (ones({2'b00, four}) != 2 || y == 3))
            four = ~four;
        if (ones({2'b00, four}) != 2)
            disparity = ~disparity;
        return {six, four};
    endfunction

    // serial stream: symbols {step[1:0], marked, frame[15:0], k, value[7:0]}
    logic [27:0] symbols[$];
    bit          stream[$];
    longint      bits_pushed = 0;
    longint      bits_sent = 0;
    bit          disparity = 1'b0;
    longint      mark_bit[$];
    int          mark_frame[$];

    task automatic push_symbol(logic [7:0] value, bit k, int frame = -1, int step = 0);
        symbols.push_back({2'(step), frame >= 0, 16'(frame < 0 ? 0 : frame), k, value});
    endtask

    task automatic encode_next();
        logic [27:0] symbol;
        logic [9:0]  code;
        if (symbols.size() == 0) begin
            push_symbol(8'hBC, 1'b1);
            push_symbol(8'h50, 1'b0);
        end
        symbol = symbols.pop_front();
        if (symbol[25]) begin
            mark_bit.push_back(bits_pushed);
            mark_frame.push_back(int'(symbol[24:9]));
        end
        if (symbol[27:26] == 2'd1)
            rx_adjust = -0.5;
        else if (symbol[27:26] == 2'd2)
            rx_adjust = 0.5;
        code = encode(symbol[7:0], symbol[8], disparity);
        for (int i = 9; i >= 0; i--)
            stream.push_back(code[i]);
        bits_pushed += 10;
    endtask

    // arrival of each /S/
    // The first bit of /S/ reaches the pins at L + d + 0.8k, with L the
    // rx_clk edge that its word is sent with, d the input delay (0 to
    // INPUT_DELAY) and k the bit offset. The bench drives every word at the
    // latest d. The stamp does not depend on d while setup and hold are met
    // at both ends of the input delay, and the error falls linearly with d,
    // so each frame is judged at d = 0 and d = INPUT_DELAY. The capture
    // reading (capture edge less INPUT_DELAY) is later than any legal
    // arrival and is printed only for comparison.
    real arrival_first[int];
    real arrival_capture[int];
    int  arrival_offset[int];
    real arrival_phase[int];
    int  pending_frame = -1;
    int  pending_offset = 0;
    real pending_launch = 0.0;
    int  frames_sent = 0;

    always @(posedge rx_clk) begin
        logic [9:0] word;
        real        edge_time;
        edge_time = $realtime;

        // the word captured at this edge
        if (pending_frame >= 0) begin
            arrival_first[pending_frame] = pending_launch + BIT_NS * pending_offset;
            arrival_capture[pending_frame] = edge_time - INPUT_DELAY + BIT_NS * pending_offset;
            arrival_offset[pending_frame] = pending_offset;
            arrival_phase[pending_frame] = edge_time - 4.0 - 8.0 * $floor((edge_time - 4.0) / 8.0);
            pending_frame = -1;
        end

        // the word launched now
        while (stream.size() < 10)
            encode_next();
        for (int i = 0; i < 10; i++)
            word[i] = stream.pop_front();
        if (mark_bit.size() != 0 && mark_bit[0] < bits_sent + 10) begin
            pending_frame = mark_frame.pop_front();
            pending_offset = int'(mark_bit.pop_front() - bits_sent);
            pending_launch = edge_time;
        end
        bits_sent += 10;
        #(INPUT_DELAY);
        rx_code = word;
    end

    // time base
    // A value counts from the core_clk edge at the block's registers, the
    // edge that the chip launches it from, and reaches the pins TIME_DELAY
    // later. With the layout's latencies that edge is the pin edge plus
    // core_clk's mean arrival at the registers.
    longint time_value = 64'h00000000FFFFF000;
    real    time_anchor = 0.0;
    real    core_mean = 0.0;
    int     time_parity = 0;
    int     core_cycle = 0;
    bit     time_hold = 1'b0;

    always @(posedge core_clk) begin
        core_cycle++;
        if ((core_cycle % 2) == time_parity && !time_hold) begin
            time_value++;
            time_anchor = $realtime + core_mean;
            #(core_mean + TIME_DELAY);
            mpcp_time = time_value[31:0];
        end
        time_hold = 1'b0;
    end

    // MPCP time in ns at a moment after the last parity change
    function automatic real tau_at(real moment);
        return 16.0 * real'(time_value) + (moment - time_anchor);
    endfunction

    // errors against the arrival
    // Candidate stamps are recomputed from the time and fill taken with /S/
    // for other values of TS_OFFSET and TS_EARLY. TS_EARLY runs to 9, since
    // 10 equals TS_OFFSET one higher.
    localparam int OFFSETS = 17;
    localparam int EARLIES = 10;

    logic [32:0] seen_half;
    logic [5:0]  seen_fill;
    int          offset_low;
    int          top_early;
    real         worst = 0.0;
    int          worst_frame = -1;
    int          worst_fill = 0;
    real         worst_delay = 0.0;
    real         first_low = 1.0e9;
    real         first_high = -1.0e9;
    real         last_low = 1.0e9;
    real         last_high = -1.0e9;
    real         capture_low = 1.0e9;
    real         capture_high = -1.0e9;
    real         candidate_low[OFFSETS][EARLIES];
    real         candidate_high[OFFSETS][EARLIES];
    int          candidate_match[OFFSETS][EARLIES];
    int          stamped = 0;
    int          frames_good = 0;
    int          failures = 0;
    int          coverage[2][10][64][16];
    int          fill_count[64];

    function automatic real stamp_error(logic [31:0] stamp, real moment);
        real         tau = tau_at(moment);
        real         quantum = $floor(tau / 16.0);
        longint      whole = longint'(quantum);
        logic [31:0] difference = stamp - whole[31:0];
        return 16.0 * real'($signed(difference)) - (tau - 16.0 * quantum);
    endfunction

    function automatic real magnitude(real value);
        return value < 0.0 ? -value : value;
    endfunction

    always @(posedge core_clk_sync) begin
        if (rd_valid && rd_entry[9:0] == 10'h1FB) begin
            seen_half = {parser_time_q, parser_time_phase};
            seen_fill = rd_fill;
        end
    end

    always @(posedge core_clk_sync) begin
        real         error_first;
        real         error_last;
        real         error;
        int          frame;
        int          bin;
        logic [32:0] half;
        if (pk_start) begin
            frame = int'(pk_llid);
            if (!arrival_first.exists(frame)) begin
                $display("CHECK FAIL frame %0d stamped with no arrival recorded", frame);
                failures++;
            end else begin
                stamped++;

                // both ends of the input delay
                error_first = stamp_error(pk_stamp, arrival_first[frame]);
                error_last = stamp_error(pk_stamp, arrival_first[frame] + INPUT_DELAY);
                first_low = error_first < first_low ? error_first : first_low;
                first_high = error_first > first_high ? error_first : first_high;
                last_low = error_last < last_low ? error_last : last_low;
                last_high = error_last > last_high ? error_last : last_high;
                if (magnitude(error_first) > worst || magnitude(error_last) > worst) begin
                    worst = magnitude(error_first) > magnitude(error_last) ? magnitude(error_first) : magnitude(error_last);
                    worst_delay = magnitude(error_first) > magnitude(error_last) ? 0.0 : INPUT_DELAY;
                    worst_frame = frame;
                    worst_fill = seen_fill;
                end

                error = stamp_error(pk_stamp, arrival_capture[frame]);
                capture_low = error < capture_low ? error : capture_low;
                capture_high = error > capture_high ? error : capture_high;

                // the same frame under other constants
                for (int c = 0; c < OFFSETS; c++)
                    for (int t = 0; t < EARLIES; t++) begin
                        half = seen_half - 33'(seen_fill) - 33'(offset_low + c) + 33'd1
                               - 33'(arrival_offset[frame] < t);
                        error = stamp_error(half[32:1], arrival_first[frame]);
                        if (error > candidate_high[c][t])
                            candidate_high[c][t] = error;
                        error = stamp_error(half[32:1], arrival_first[frame] + INPUT_DELAY);
                        if (error < candidate_low[c][t])
                            candidate_low[c][t] = error;
                        if (half[32:1] == pk_stamp)
                            candidate_match[c][t]++;
                    end

                bin = int'($floor(arrival_phase[frame] * 2.0));
                coverage[time_parity][arrival_offset[frame]][seen_fill][bin]++;
                fill_count[seen_fill]++;
            end
        end
        if (pk_end) begin
            if (pk_error == 3'd0)
                frames_good++;
            else
                $display("note: frame %0d ended with error %0d", int'(pk_llid), pk_error);
        end
    end

    // frames
    function automatic logic [7:0] crc8_preamble(logic [15:0] llid);
        logic [7:0] bytes[5];
        logic [7:0] register_value = 8'd0;
        bit         feedback;
        bytes[0] = 8'hD5;
        bytes[1] = 8'h55;
        bytes[2] = 8'h55;
        bytes[3] = llid[15:8];
        bytes[4] = llid[7:0];
        for (int n = 0; n < 5; n++)
            for (int i = 0; i < 8; i++) begin
                feedback = bytes[n][i] ^ register_value[7];
                register_value = {register_value[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
            end
        for (int i = 0; i < 8; i++)
            crc8_preamble[i] = register_value[7-i];
    endfunction

    task automatic send_frame(int step);
        logic [7:0]  body[64];
        logic [31:0] fcs = 32'hFFFFFFFF;
        bit          feedback;
        int          frame = frames_sent;
        frames_sent++;
        for (int n = 0; n < 60; n++)
            body[n] = random32() & 8'hFF;
        for (int n = 0; n < 60; n++)
            for (int i = 0; i < 8; i++) begin
                feedback = body[n][i] ^ fcs[31];
                fcs = {fcs[30:0], 1'b0} ^ (feedback ? 32'h04C11DB7 : 32'h0);
            end
        for (int i = 0; i < 32; i++)
            body[60 + i / 8][i % 8] = ~fcs[31 - i];

        push_symbol(8'hFB, 1'b1, frame);
        push_symbol(8'h55, 1'b0);
        push_symbol(8'hD5, 1'b0);
        push_symbol(8'h55, 1'b0);
        push_symbol(8'h55, 1'b0);
        push_symbol(8'(frame >> 8), 1'b0);
        push_symbol(8'(frame), 1'b0);
        push_symbol(crc8_preamble(16'(frame)), 1'b0);
        for (int n = 0; n < 64; n++)
            push_symbol(body[n], 1'b0);
        push_symbol(8'hFD, 1'b1);
        push_symbol(8'hF7, 1'b1);

        // The read side trails the pins by the fill and about 7 more code
        // groups, so the clock moves only once the frame has been read, and
        // a slip that the move causes falls between frames.
        for (int i = 0; i < GAP_PAIRS; i++) begin
            push_symbol(8'hBC, 1'b1, -1, (i == STEP_PAIR) ? step : 0);
            push_symbol(8'h50, 1'b0);
        end
    endtask

    task automatic wait_stream();
        while (symbols.size() != 0)
            @(posedge rx_clk);
        repeat (4) @(posedge rx_clk);
    endtask

    // One burst at bit offset k. Between two frames the rx clock moves by
    // 0.5 ns, early (step 1) or late (step 2) through the whole burst, so the
    // frames pass every rx phase, and each 8 ns of movement changes the fill
    // by one entry. Early bursts climb from half fill to the recentre limit,
    // late ones fall to 1 and underflow, and the sweep is run once with
    // mpcp_time stepping on odd and once on even core cycles.
    task automatic run_burst(int k, int step, int frames);
        int pad;
        wait_stream();
        pad = int'((k - bits_pushed % 10 + 10) % 10);
        for (int i = 0; i < pad; i++)
            stream.push_back(random32() & 1);
        bits_pushed += pad;
        for (int i = 0; i < 8; i++) begin
            push_symbol(8'hBC, 1'b1);
            push_symbol(8'h50, 1'b0);
        end
        wait_stream();
        rx_sigdet = 1'b1;
        rx_lock = 1'b1;
        for (int i = 0; i < 24; i++) begin
            push_symbol(8'hBC, 1'b1);
            push_symbol(8'h50, 1'b0);
        end
        for (int f = 0; f < frames; f++)
            send_frame(step);
        wait_stream();
        repeat (40) @(posedge rx_clk);
        rx_lock = 1'b0;
        rx_sigdet = 1'b0;
        repeat (60) @(posedge core_clk);
    endtask

    initial begin
        int   missing;
        int   best_offset;
        int   best_early;
        int   used_offset;
        int   used_early;
        int   seed;
        int   latencies_given;
        real  candidate_worst;
        real  best_worst;
        if ($value$plusargs("seed=%d", seed))
            rand_state = rand_state ^ 32'(seed);

        // clock latencies, all five or none
        latencies_given = $value$plusargs("rx_latency_ns=%f", rx_latency) +
                          $value$plusargs("gray_arrival_ns=%f", gray_arrival) +
                          $value$plusargs("core_latency_ns=%f", core_latency) +
                          $value$plusargs("time_latency_ns=%f", time_latency) +
                          $value$plusargs("core_mean_ns=%f", core_mean);
        if (latencies_given != 0) begin
            if (latencies_given != 5)
                $fatal(1, "CHECK FAIL give all of +rx_latency_ns, +gray_arrival_ns, +core_latency_ns, +time_latency_ns and +core_mean_ns");
            if (rx_latency < 0.0 || gray_arrival < 0.0 || core_latency < 0.0 || time_latency < 0.0 || core_mean < 0.0)
                $fatal(1, "CHECK FAIL a clock latency is negative");
            // the time base must still change within one core cycle
            if (core_mean + TIME_DELAY >= 8.0)
                $fatal(1, "CHECK FAIL core_clk mean arrival %0.3f ns leaves mpcp_time no room in the cycle", core_mean);
            layout = 1'b1;
            lane_to_buffer = (gray_arrival > rx_latency ? gray_arrival - rx_latency : 0.0) + 0.5;
            time_to_parser = (core_latency > time_latency ? core_latency - time_latency : 0.0) + 0.5;
            $display("clock latencies: rx_clk %0.3f ns, Gray pointer %0.3f ns, core_clk %0.3f ns, time base %0.3f ns, core_clk mean %0.3f ns",
                     rx_latency, gray_arrival, core_latency, time_latency, core_mean);
        end else begin
            $display("clock latencies: ideal clocks");
        end
        offset_low = int'(u_parser.TS_OFFSET) - (OFFSETS - 1) / 2;
`ifdef TS_EARLY
        top_early = int'(u_lane_rx.TS_EARLY);
`else
        top_early = 0;
`endif
        for (int c = 0; c < OFFSETS; c++)
            for (int t = 0; t < EARLIES; t++) begin
                candidate_low[c][t] = 1.0e9;
                candidate_high[c][t] = -1.0e9;
                candidate_match[c][t] = 0;
            end
        repeat (20) @(posedge core_clk);
        core_rst_n = 1'b1;
        repeat (10) @(posedge core_clk);

        for (int pass = 0; pass < 2; pass++) begin
            for (int k = 0; k < 10; k++) begin
                run_burst(k, 1, FRAMES_EARLY);
                run_burst(k, 2, FRAMES_LATE);
            end
            // mpcp_time holds one more cycle, so it steps on the other parity
            @(posedge core_clk);
            time_hold = 1'b1;
            time_parity = 1 - time_parity;
            repeat (10) @(posedge core_clk);
        end
        repeat (100) @(posedge core_clk);

        // candidates
        used_offset = -1;
        used_early = -1;
        best_offset = 0;
        best_early = 0;
        best_worst = 1.0e9;
        for (int c = 0; c < OFFSETS; c++)
            for (int t = 0; t < EARLIES; t++) begin
                candidate_worst = magnitude(candidate_low[c][t]) > magnitude(candidate_high[c][t]) ?
                                  magnitude(candidate_low[c][t]) : magnitude(candidate_high[c][t]);
                if (candidate_match[c][t] == stamped) begin
                    used_offset = offset_low + c;
                    used_early = t;
                end
                if (candidate_worst < best_worst) begin
                    best_worst = candidate_worst;
                    best_offset = offset_low + c;
                    best_early = t;
                end
            end
        for (int t = 0; t < EARLIES; t++)
            $display("TS_EARLY %0d: error window %0.2f to %0.2f ns, worst %0.2f ns at TS_OFFSET %0d", t,
                     candidate_low[OFFSETS / 2][t], candidate_high[OFFSETS / 2][t],
                     magnitude(candidate_low[OFFSETS / 2][t]) > magnitude(candidate_high[OFFSETS / 2][t]) ?
                     magnitude(candidate_low[OFFSETS / 2][t]) : magnitude(candidate_high[OFFSETS / 2][t]),
                     offset_low + OFFSETS / 2);
        for (int c = 0; c < OFFSETS; c++)
            $display("TS_OFFSET %0d: error window %0.2f to %0.2f ns, worst %0.2f ns at TS_EARLY %0d", offset_low + c,
                     candidate_low[c][top_early], candidate_high[c][top_early],
                     magnitude(candidate_low[c][top_early]) > magnitude(candidate_high[c][top_early]) ?
                     magnitude(candidate_low[c][top_early]) : magnitude(candidate_high[c][top_early]), top_early);

        // results
        $display("frames sent %0d, stamped %0d, good %0d", frames_sent, stamped, frames_good);
        $display("stamps follow TS_OFFSET %0d and TS_EARLY %0d, the best is TS_OFFSET %0d and TS_EARLY %0d",
                 used_offset, used_early, best_offset, best_early);
        $display("error window %0.2f to %0.2f ns with the word at the pins at its launch edge", first_low, first_high);
        $display("error window %0.2f to %0.2f ns with the word at the pins %0.1f ns after its launch edge",
                 last_low, last_high, INPUT_DELAY);
        $display("error window %0.2f to %0.2f ns over the launch window", last_low, first_high);
        $display("capture reading: error window %0.2f to %0.2f ns, worst %0.2f ns", capture_low, capture_high,
                 magnitude(capture_low) > magnitude(capture_high) ? magnitude(capture_low) : magnitude(capture_high));
        if (worst_frame >= 0)
            $display("worst case: frame %0d at bit offset %0d, rx phase %0.2f ns, fill %0d, input delay %0.1f ns",
                     worst_frame, arrival_offset[worst_frame], arrival_phase[worst_frame], worst_fill, worst_delay);
        for (int f = 0; f < 64; f++)
            if (fill_count[f] != 0)
                $display("fill %0d: %0d frames", f, fill_count[f]);

        // every offset meets every fill from 1 to the recentre limit at every phase
        missing = 0;
        for (int p = 0; p < 2; p++)
            for (int k = 0; k < 10; k++)
                for (int f = 1; f <= FILL_TOP; f++)
                    for (int b = 0; b < 16; b++)
                        if (coverage[p][k][f][b] == 0) begin
                            if (missing < 10)
                                $display("CHECK FAIL no frame at time parity %0d offset %0d fill %0d phase %0.1f ns",
                                         p, k, f, b * 0.5);
                            missing++;
                        end
        $display("cases: 2 time parities, 10 bit offsets, fills 1 to %0d, 16 phases, %0d not reached",
                 FILL_TOP, missing);
        if (missing != 0) begin
            $display("CHECK FAIL %0d of %0d cases were not reached", missing, 2 * 10 * FILL_TOP * 16);
            failures++;
        end
        if (stamped != frames_sent || frames_good != frames_sent) begin
            $display("CHECK FAIL %0d frames sent, %0d stamped, %0d good", frames_sent, stamped, frames_good);
            failures++;
        end
        if (used_offset != int'(u_parser.TS_OFFSET) || used_early != top_early) begin
            $display("CHECK FAIL the stamps do not follow TS_OFFSET %0d and TS_EARLY %0d", int'(u_parser.TS_OFFSET),
                     top_early);
            failures++;
        end

        $display("FIGURE timestamp_worst_error_ns %0.2f", worst);
        if (worst > LIMIT_NS) begin
            $display("CHECK FAIL worst error %0.2f ns is above %0.1f ns", worst, LIMIT_NS);
            failures++;
        end
        if (failures != 0)
            $fatal(1, "CHECK FAIL timestamp");
        $display("CHECK PASS timestamp");
        $finish;
    end

    initial begin
        #50ms;
        $fatal(1, "CHECK FAIL timestamp: watchdog");
    end

endmodule

`default_nettype wire
