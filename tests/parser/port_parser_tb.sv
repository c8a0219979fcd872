// Unit testbench of ponrx_port_parser, driven at the level of buffer entries
`timescale 1ns/1ps
`default_nettype none

module port_parser_tb;

    localparam int TS_OFFSET = 10;

    // Release 4.1's entry carries the early bit in bit 11, older ones have
    // 11 bits.
`ifdef ENTRY_BITS
    localparam int ENTRY = `ENTRY_BITS;
`else
    localparam int ENTRY = 11;
`endif

    localparam logic [7:0] SYM_S  = 8'hFB;
    localparam logic [7:0] SYM_T  = 8'hFD;
    localparam logic [7:0] SYM_R  = 8'hF7;
    localparam logic [7:0] SYM_K  = 8'hBC;
    localparam logic [7:0] SYM_D  = 8'h50;

    // kinds of fault put into a frame
    localparam int FAULT_NONE   = 0;
    localparam int FAULT_CODE   = 1;
    localparam int FAULT_KCHAR  = 2;
    localparam int FAULT_SLIP   = 3;
    localparam int FAULT_BURST  = 4;
    localparam int FAULT_LANE   = 5;
    localparam int FAULT_LATE   = 6;

    // kinds of preamble
    localparam int PRE_GOOD     = 0;
    localparam int PRE_CRC8     = 1;
    localparam int PRE_SLD      = 2;
    localparam int PRE_FIRST    = 3;
    localparam int PRE_CODE     = 4;
    localparam int PRE_LANE     = 5;

    // expected events
    localparam int EV_START = 0;
    localparam int EV_WORD  = 1;
    localparam int EV_END   = 2;
    localparam int EV_CRC8  = 3;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #4 clk = ~clk;

    // buffer side, driven 1 ns after each edge
    logic        rd_valid = 1'b0;
    logic [ENTRY-1:0] rd_entry = '0;
    logic [5:0]  rd_fill = 6'd0;
    logic        rd_slip = 1'b0;
    logic        drained = 1'b0;
    logic        lane_up = 1'b1;

    // time base in half quanta, started close to the wrap
    logic [32:0] half_count;
    wire  [31:0] time_q = half_count[32:1];
    wire         time_phase = half_count[0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            half_count <= 33'h1FFFFFC00;
        else
            half_count <= half_count + 33'd1;
    end

    wire        pk_start;
    wire [15:0] pk_llid;
    wire [31:0] pk_stamp;
    wire        pk_valid;
    wire [63:0] pk_data;
    wire        pk_end;
    wire [10:0] pk_len;
    wire [2:0]  pk_error;
    wire        pk_report;
    wire        ev_crc8;

    ponrx_port_parser #(
        .TS_OFFSET (TS_OFFSET)
    ) dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .rd_valid   (rd_valid),
        .rd_entry   (rd_entry),
        .rd_fill    (rd_fill),
        .rd_slip    (rd_slip),
        .drained    (drained),
        .lane_up    (lane_up),
        .time_q     (time_q),
        .time_phase (time_phase),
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

    // random numbers, the same in every simulator
    logic [31:0] rand_state = 32'h1234_5678;

    function automatic logic [31:0] random32();
        rand_state = rand_state ^ (rand_state << 13);
        rand_state = rand_state ^ (rand_state >> 17);
        rand_state = rand_state ^ (rand_state << 5);
        return rand_state;
    endfunction

    function automatic int random_range(int low, int high);
        return low + int'(random32() % (high - low + 1));
    endfunction

    // IEEE 802.3 CRCs in their serial form, MSB-first register fed with
    // each byte LSB first
    function automatic logic [7:0] reverse8(logic [7:0] value);
        logic [7:0] result;
        for (int i = 0; i < 8; i++)
            result[i] = value[7-i];
        return result;
    endfunction

    function automatic logic [7:0] preamble_crc8(logic [7:0] bytes[5]);
        logic [7:0] register_value = 8'd0;
        logic       feedback;
        for (int n = 0; n < 5; n++)
            for (int i = 0; i < 8; i++) begin
                feedback = bytes[n][i] ^ register_value[7];
                register_value = {register_value[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
            end
        return reverse8(register_value);
    endfunction

    function automatic logic [31:0] fcs_register(ref logic [7:0] bytes[$], input int length);
        logic [31:0] register_value = 32'hFFFFFFFF;
        logic        feedback;
        for (int n = 0; n < length; n++)
            for (int i = 0; i < 8; i++) begin
                feedback = bytes[n][i] ^ register_value[31];
                register_value = {register_value[30:0], 1'b0} ^ (feedback ? 32'h04C11DB7 : 32'h0);
            end
        return register_value;
    endfunction

    // stimulus, one word per core cycle:
    // {stamped, lane_up, drained, slip, valid, fill[5:0], early, entry[10:0]}
    logic [22:0] stimulus[$];
    logic        lane_level = 1'b1;

    task automatic push_cycle(logic valid, logic slip, logic burst, logic code_error,
                              logic k, logic [7:0] value, logic stamped = 1'b0,
                              logic drain = 1'b0, logic early = 1'b0);
        logic [5:0] fill = 6'(random_range(1, 20));
        stimulus.push_back({stamped, lane_level, drain, slip, valid, fill, early, burst, code_error, k, value});
    endtask

    task automatic push_data(logic [7:0] value);
        push_cycle(1'b1, 1'b0, 1'b0, 1'b0, 1'b0, value);
    endtask

    task automatic push_k(logic [7:0] value);
        push_cycle(1'b1, 1'b0, 1'b0, 1'b0, 1'b1, value);
    endtask

    task automatic push_idles(int pairs);
        for (int i = 0; i < pairs; i++) begin
            push_k(SYM_K);
            push_data(SYM_D);
        end
    endtask

    // lane lost: nothing more is read, then the buffer reports drained
    task automatic push_lane_loss();
        lane_level = 1'b0;
        for (int i = 0; i < 4; i++)
            push_cycle(1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 8'd0);
        for (int i = 0; i < 6; i++)
            push_cycle(1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 8'd0, 1'b0, 1'b1);
        lane_level = 1'b1;
        for (int i = 0; i < 4; i++)
            push_cycle(1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 8'd0);
    endtask

    // expected events: {kind, len/llid, error, report} and words
    int          expect_kind[$];
    logic [63:0] expect_value[$];
    logic [31:0] expect_stamp[$];

    task automatic expect_event(int kind, logic [63:0] value);
        expect_kind.push_back(kind);
        expect_value.push_back(value);
    endtask

    // frame counters for the summary
    int frames_sent = 0;
    int errors = 0;

    // One frame on the lane. body holds DA..FCS. A fault is placed before
    // body byte fault_at and closes the frame there.
    task automatic send_frame(ref logic [7:0] body[$], input logic [15:0] llid,
                              input int preamble_kind, input int fault_kind,
                              input int fault_at, input int gap_pairs);
        logic [7:0] crc_input[5];
        logic [7:0] crc8;
        int         length;
        int         closed_at;
        int         packed_bytes;
        logic [2:0] error_code;
        logic       report;
        logic [63:0] word;
        logic       started;

        crc_input[0] = 8'hD5;
        crc_input[1] = 8'h55;
        crc_input[2] = 8'h55;
        crc_input[3] = llid[15:8];
        crc_input[4] = llid[7:0];
        crc8 = preamble_crc8(crc_input);
        started = (preamble_kind == PRE_GOOD);
        frames_sent++;

        // preamble, with /S/ early on every other frame
        push_cycle(1'b1, 1'b0, 1'b0, 1'b0, 1'b1, SYM_S, started, 1'b0, frames_sent[0]);
        push_data(preamble_kind == PRE_FIRST ? 8'h54 : 8'h55);
        push_data(preamble_kind == PRE_SLD ? 8'hD4 : 8'hD5);
        if (preamble_kind == PRE_CODE)
            push_cycle(1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 8'h55);
        else
            push_data(8'h55);
        if (preamble_kind == PRE_LANE) begin
            push_lane_loss();
            return;
        end
        push_data(8'h55);
        push_data(llid[15:8]);
        push_data(llid[7:0]);
        push_data(preamble_kind == PRE_CRC8 ? crc8 ^ 8'h10 : crc8);

        // body
        length = body.size();
        closed_at = (fault_kind == FAULT_NONE || fault_kind == FAULT_LATE) ? length : fault_at;
        for (int n = 0; n < length; n++) begin
            if (n == fault_at) begin
                case (fault_kind)
                    FAULT_CODE:  push_cycle(1'b1, 1'b0, 1'b0, 1'b1, 1'b0, body[n]);
                    FAULT_KCHAR: push_k(SYM_K);
                    FAULT_SLIP:  push_cycle(1'b1, 1'b1, 1'b0, 1'b0, 1'b0, body[n]);
                    FAULT_BURST: push_cycle(1'b1, 1'b0, 1'b1, 1'b0, 1'b1, SYM_K);
                    FAULT_LANE:  break;
                    FAULT_LATE:  lane_level = 1'b0;
                    default:     ;
                endcase
            end
            push_data(body[n]);
        end
        if (fault_kind == FAULT_LANE) begin
            push_lane_loss();
        end else begin
            push_k(SYM_T);
            push_k(SYM_R);
            if (fault_kind == FAULT_LATE)
                push_lane_loss();
            push_idles(gap_pairs);
        end

        // expected outcome
        if (!started) begin
            if (preamble_kind != PRE_LANE)
                expect_event(EV_CRC8, 64'd0);
            return;
        end
        expect_event(EV_START, {48'd0, llid});
        packed_bytes = (closed_at > 1518) ? 1518 : closed_at;
        for (int w = 0; w < (packed_bytes + 7) / 8; w++) begin
            word = 64'd0;
            for (int b = 0; b < 8; b++)
                if (8 * w + b < packed_bytes)
                    word[8*b +: 8] = body[8*w+b];
            expect_event(EV_WORD, word);
        end
        report = (closed_at >= 16) && body[12] == 8'h88 && body[13] == 8'h08 &&
                 body[14] == 8'h00 && body[15] == 8'h03;
        if (fault_kind == FAULT_LANE)
            error_code = 3'd5;
        else if (fault_kind != FAULT_NONE && fault_kind != FAULT_LATE)
            error_code = 3'd1;
        else if (length > 1518)
            error_code = 3'd4;
        else if (length < 64)
            error_code = 3'd3;
        else if (fcs_register(body, length) != 32'hC704DD7B)
            error_code = 3'd2;
        else
            error_code = 3'd0;
        expect_event(EV_END, {48'd0, report, error_code, 11'(closed_at > 1519 ? 1519 : closed_at)});
    endtask

    // frame bodies
    task automatic make_body(ref logic [7:0] body[$], input int length, input logic good_fcs);
        logic [31:0] fcs;
        body.delete();
        for (int n = 0; n < length - 4; n++)
            body.push_back(random32() & 8'hFF);
        fcs = ~fcs_register(body, length - 4);
        if (!good_fcs)
            fcs = fcs ^ 32'h0000_0100;
        body.push_back(reverse8(fcs[31:24]));
        body.push_back(reverse8(fcs[23:16]));
        body.push_back(reverse8(fcs[15:8]));
        body.push_back(reverse8(fcs[7:0]));
    endtask

    // MPCP REPORT, 64 bytes
    task automatic make_report(ref logic [7:0] body[$], input logic good_fcs);
        logic [31:0] fcs;
        body.delete();
        for (int n = 0; n < 60; n++)
            body.push_back(random32() & 8'hFF);
        body[12] = 8'h88;
        body[13] = 8'h08;
        body[14] = 8'h00;
        body[15] = 8'h03;
        fcs = ~fcs_register(body, 60);
        if (!good_fcs)
            fcs = fcs ^ 32'h8000_0000;
        body.push_back(reverse8(fcs[31:24]));
        body.push_back(reverse8(fcs[23:16]));
        body.push_back(reverse8(fcs[15:8]));
        body.push_back(reverse8(fcs[7:0]));
    endtask

    // driver
    logic [22:0] current;
    logic        stim_done = 1'b0;
    logic [32:0] stamp_skew = 33'd0;
    logic [32:0] early_cycles;
    bit          early_ignored = 1'b0;
    int          stamps_early[2];

    initial begin
        @(posedge rst_n);
        forever begin
            @(posedge clk);
            #1;
            if (stimulus.size() == 0) begin
                rd_valid = 1'b0;
                rd_slip = 1'b0;
                drained = 1'b0;
                lane_up = 1'b1;
                stim_done = 1'b1;
            end else begin
                current = stimulus.pop_front();
                stim_done = 1'b0;
                lane_up = current[21];
                drained = current[20];
                rd_slip = current[19];
                rd_valid = current[18];
                rd_fill = current[17:12];
                rd_entry = current[ENTRY-1:0];
                // an early /S/ is stamped one core cycle earlier
                early_cycles = (ENTRY > 11 && !early_ignored) ? 33'(current[11]) : 33'd0;
                if (current[22]) begin
                    expect_stamp.push_back(33'(half_count - 33'(current[17:12]) - 33'(TS_OFFSET) + 33'd1
                                               - early_cycles + stamp_skew) >> 1);
                    stamps_early[current[11]]++;
                end
            end
        end
    end

    // monitor
    int   cycle = 0;
    int   start_cycle = -100;
    int   end_cycle = -100;
    int   frame_words = 0;
    logic frame_open = 1'b0;
    int   frames_started = 0;
    int   frames_good = 0;
    int   crc8_events = 0;

    task automatic take_expected(int kind, output logic [63:0] value);
        if (expect_kind.size() == 0) begin
            $error("cycle %0d: event %0d with nothing expected", cycle, kind);
            errors++;
            value = 64'd0;
            return;
        end
        if (expect_kind[0] != kind) begin
            $error("cycle %0d: event %0d where %0d was expected", cycle, kind, expect_kind[0]);
            errors++;
        end
        void'(expect_kind.pop_front());
        value = expect_value.pop_front();
    endtask

    always @(posedge clk) begin
        logic [63:0] value;
        logic [31:0] stamp;
        cycle++;
        if (rst_n) begin
            if (pk_start) begin
                take_expected(EV_START, value);
                stamp = expect_stamp.pop_front();
                frames_started++;
                if (pk_llid != value[15:0] || pk_stamp != stamp) begin
                    $error("cycle %0d: start llid %h stamp %h, expected %h %h",
                           cycle, pk_llid, pk_stamp, value[15:0], stamp);
                    errors++;
                end
                if (cycle - end_cycle < 8) begin
                    $error("cycle %0d: pk_start %0d cycles after pk_end", cycle, cycle - end_cycle);
                    errors++;
                end
                if (frame_open) begin
                    $error("cycle %0d: pk_start inside a frame", cycle);
                    errors++;
                end
                start_cycle = cycle;
                frame_words = 0;
                frame_open = 1'b1;
            end
            if (pk_valid) begin
                take_expected(EV_WORD, value);
                frame_words++;
                if (pk_data != value) begin
                    $error("cycle %0d: word %0d is %h, expected %h", cycle, frame_words, pk_data, value);
                    errors++;
                end
                if (!frame_open || frame_words > 190) begin
                    $error("cycle %0d: word outside a frame or beyond 190", cycle);
                    errors++;
                end
            end
            if (pk_end) begin
                take_expected(EV_END, value);
                if ({pk_report, pk_error, pk_len} != value[14:0]) begin
                    $error("cycle %0d: end report %b error %0d len %0d, expected %b %0d %0d",
                           cycle, pk_report, pk_error, pk_len, value[14], value[13:11], value[10:0]);
                    errors++;
                end
                if (cycle - start_cycle < 8) begin
                    $error("cycle %0d: pk_end %0d cycles after pk_start", cycle, cycle - start_cycle);
                    errors++;
                end
                if (pk_error == 3'd0)
                    frames_good++;
                end_cycle = cycle;
                frame_open = 1'b0;
            end
            if (ev_crc8) begin
                take_expected(EV_CRC8, value);
                crc8_events++;
            end
        end
    end

    // test sequence
    logic [7:0] body[$];

    initial begin
        int seed;
        int length;
        int choice;
        int kind;
        int place;
        int gap;
        logic [15:0] llid;
        if ($value$plusargs("seed=%d", seed))
            rand_state = rand_state ^ 32'(seed);
        if ($test$plusargs("inject=stamp"))
            stamp_skew = 33'd2;
        // +inject=early expects every stamp as if /S/ were late
        if ($test$plusargs("inject=early"))
            early_ignored = 1'b1;
        repeat (4) @(posedge clk);
        rst_n = 1'b1;

        // good frames from 64 to 1518 bytes, at random gaps
        push_idles(8);
        make_body(body, 64, 1'b1);
        send_frame(body, 16'h0001, PRE_GOOD, FAULT_NONE, 0, 6);
        make_body(body, 1518, 1'b1);
        send_frame(body, 16'h7FFF, PRE_GOOD, FAULT_NONE, 0, 6);
        for (int i = 0; i < 24; i++) begin
            length = random_range(64, 1518);
            gap = random_range(5, 12);
            make_body(body, length, 1'b1);
            llid = 16'(random32());
            send_frame(body, llid, PRE_GOOD, FAULT_NONE, 0, gap);
        end

        // back to back at the minimum gap, /T/ /R/ /S/
        for (int i = 0; i < 6; i++) begin
            length = random_range(64, 200);
            make_body(body, length, 1'b1);
            llid = 16'(random32());
            send_frame(body, llid, PRE_GOOD, FAULT_NONE, 0, 0);
        end
        push_idles(4);

        // runts, giants and FCS errors
        make_body(body, 63, 1'b1);
        send_frame(body, 16'h0102, PRE_GOOD, FAULT_NONE, 0, 6);
        make_body(body, 5, 1'b1);
        send_frame(body, 16'h0103, PRE_GOOD, FAULT_NONE, 0, 6);
        body.delete();
        send_frame(body, 16'h0104, PRE_GOOD, FAULT_NONE, 0, 6);
        make_body(body, 1519, 1'b1);
        send_frame(body, 16'h0105, PRE_GOOD, FAULT_NONE, 0, 6);
        make_body(body, 1600, 1'b1);
        send_frame(body, 16'h0106, PRE_GOOD, FAULT_NONE, 0, 6);
        make_body(body, 100, 1'b0);
        send_frame(body, 16'h0107, PRE_GOOD, FAULT_NONE, 0, 6);
        make_body(body, 64, 1'b0);
        send_frame(body, 16'h0108, PRE_GOOD, FAULT_NONE, 0, 6);

        // code errors: bad code group, K character, slip, burst start
        make_body(body, 200, 1'b1);
        send_frame(body, 16'h0201, PRE_GOOD, FAULT_CODE, 37, 6);
        make_body(body, 200, 1'b1);
        send_frame(body, 16'h0202, PRE_GOOD, FAULT_KCHAR, 64, 6);
        make_body(body, 200, 1'b1);
        send_frame(body, 16'h0203, PRE_GOOD, FAULT_SLIP, 3, 6);
        make_body(body, 200, 1'b1);
        send_frame(body, 16'h0204, PRE_GOOD, FAULT_BURST, 150, 6);
        make_body(body, 1600, 1'b1);
        send_frame(body, 16'h0205, PRE_GOOD, FAULT_CODE, 1560, 6);

        // preambles that are not started
        make_body(body, 80, 1'b1);
        send_frame(body, 16'h0301, PRE_CRC8, FAULT_NONE, 0, 6);
        make_body(body, 80, 1'b1);
        send_frame(body, 16'h0302, PRE_SLD, FAULT_NONE, 0, 6);
        make_body(body, 80, 1'b1);
        send_frame(body, 16'h0303, PRE_FIRST, FAULT_NONE, 0, 6);
        make_body(body, 80, 1'b1);
        send_frame(body, 16'h0304, PRE_CODE, FAULT_NONE, 0, 6);
        make_body(body, 80, 1'b1);
        send_frame(body, 16'h0305, PRE_LANE, FAULT_NONE, 0, 6);
        make_body(body, 80, 1'b1);
        send_frame(body, 16'h0306, PRE_GOOD, FAULT_NONE, 0, 6);

        // lane lost before the frame's end, and after it
        make_body(body, 300, 1'b1);
        send_frame(body, 16'h0401, PRE_GOOD, FAULT_LANE, 211, 6);
        make_body(body, 300, 1'b1);
        send_frame(body, 16'h0402, PRE_GOOD, FAULT_LATE, 250, 6);
        make_body(body, 64, 1'b1);
        send_frame(body, 16'h0403, PRE_GOOD, FAULT_LANE, 0, 6);

        // REPORTs with good and bad FCS
        make_report(body, 1'b1);
        send_frame(body, 16'h0501, PRE_GOOD, FAULT_NONE, 0, 6);
        make_report(body, 1'b0);
        send_frame(body, 16'h0502, PRE_GOOD, FAULT_NONE, 0, 6);
        make_report(body, 1'b1);
        send_frame(body, 16'h0503, PRE_GOOD, FAULT_NONE, 0, 0);
        make_report(body, 1'b1);
        send_frame(body, 16'h0504, PRE_GOOD, FAULT_CODE, 40, 6);

        // random mix
        for (int i = 0; i < 40; i++) begin
            choice = random_range(0, 9);
            length = random_range(40, 1530);
            make_body(body, length, choice != 1);
            llid = 16'(random32());
            kind = random_range(1, 5);
            place = random_range(0, length - 1);
            gap = random_range(0, 10);
            case (choice)
                2:       send_frame(body, llid, PRE_GOOD, kind, place, gap + 5);
                3:       send_frame(body, llid, kind, FAULT_NONE, 0, 6);
                4:       begin
                             make_report(body, 1'b1);
                             send_frame(body, llid, PRE_GOOD, FAULT_NONE, 0, 6);
                         end
                default: send_frame(body, llid, PRE_GOOD, FAULT_NONE, 0, gap);
            endcase
        end
        push_idles(20);

        wait (stim_done);
        repeat (20) @(posedge clk);
        if (expect_kind.size() != 0) begin
            $error("%0d expected events never came, next is kind %0d", expect_kind.size(), expect_kind[0]);
            errors++;
        end
        $display("frames sent %0d, started %0d, good %0d, preambles rejected %0d",
                 frames_sent, frames_started, frames_good, crc8_events);
        $display("stamps with /S/ early %0d, late %0d, on a %0d-bit entry", stamps_early[1], stamps_early[0], ENTRY);
        if (stamps_early[0] == 0 || stamps_early[1] == 0) begin
            $error("no stamp on one side of the early bit");
            errors++;
        end
        if (errors != 0)
            $fatal(1, "BENCH FAIL %0d errors", errors);
        $display("BENCH PASS");
        $finish;
    end

    // watchdog
    initial begin
        #5ms;
        $fatal(1, "BENCH FAIL watchdog");
    end

endmodule

`default_nettype wire
