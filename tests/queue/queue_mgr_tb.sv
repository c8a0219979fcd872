// Queue manager unit testbench
`timescale 1ns/1ps

module queue_mgr_tb;

    // clock, reset and watchdog
    logic clk = 1'b0;
    logic rst_n = 1'b0;
    always #4 clk = ~clk;

    longint cycle = 0;
    always @(posedge clk) cycle <= cycle + 1;

    int errors = 0;
    string test_name = "basic";
    string inject = "none";
    int seed = 1;

    task automatic fail(input string text);
        errors++;
        $display("ERROR %0t: %s", $time, text);
        if (errors > 20) begin
            $display("BENCH FAIL");
            $finish;
        end
    endtask

    // packer side
    logic [3:0]   pk_start = 0;
    logic [63:0]  pk_llid = 0;
    logic [127:0] pk_stamp = 0;
    logic [3:0]   pk_valid = 0;
    logic [255:0] pk_data = 0;
    logic [3:0]   pk_end = 0;
    logic [43:0]  pk_len = 0;
    logic [11:0]  pk_error = 0;
    logic [3:0]   pk_report = 0;

    // stream, host and events
    logic        tvalid;
    logic        tready = 1'b1;
    logic [63:0] tdata;
    logic [7:0]  tkeep;
    logic        tlast;
    logic [49:0] tuser;

    logic        ctx_req = 0;
    logic        ctx_write = 0;
    logic [15:0] ctx_addr = 0;
    logic [31:0] ctx_wdata = 0;
    logic        ctx_done;
    logic [31:0] ctx_rdata;
    logic        init_done;

    logic        ev_valid;
    logic [1:0]  ev_port;
    logic [6:0]  ev_index;
    logic [3:0]  ev_reason;
    logic [10:0] ev_len;
    logic        ev_match;

    ponrx_queue_mgr dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_enable   (1'b0),
        .pk_start      (pk_start),
        .pk_llid       (pk_llid),
        .pk_stamp      (pk_stamp),
        .pk_valid      (pk_valid),
        .pk_data       (pk_data),
        .pk_end        (pk_end),
        .pk_len        (pk_len),
        .pk_error      (pk_error),
        .pk_report     (pk_report),
        .m_axis_tvalid (tvalid),
        .m_axis_tready (tready),
        .m_axis_tdata  (tdata),
        .m_axis_tkeep  (tkeep),
        .m_axis_tlast  (tlast),
        .m_axis_tuser  (tuser),
        .ctx_req       (ctx_req),
        .ctx_write     (ctx_write),
        .ctx_addr      (ctx_addr),
        .ctx_wdata     (ctx_wdata),
        .ctx_done      (ctx_done),
        .ctx_rdata     (ctx_rdata),
        .init_done     (init_done),
        .ev_valid      (ev_valid),
        .ev_port       (ev_port),
        .ev_index      (ev_index),
        .ev_reason     (ev_reason),
        .ev_len        (ev_len),
        .ev_match      (ev_match)
    );

    // frames
    typedef struct {
        int          port;
        logic [15:0] llid;
        logic [31:0] stamp;
        int          len;
        int          error;
        bit          report;
        longint      queued_at;
        byte         bytes [];
    } frame_t;

    frame_t ended [4][$];
    frame_t expected [512][$];

    // model of the context
    logic [14:0] cfg_expected [512];
    bit          cfg_enable [512];
    int          cfg_limit [512];
    int          depth [512];
    int          ncells_queue [512][$];
    int          queued_cells [4];

    // counts
    int sent [4];
    int committed = 0;
    int delivered = 0;
    int discarded [16];
    bit allow_no_buffer = 0;
    bit in_init_window = 1;

    function automatic int frame_cells(input int len);
        return (len + 8 + 63) / 64 + ((inject == "cells" && committed == 0) ? 1 : 0);
    endfunction

    // packer model: one byte per cycle, a word every eight bytes; the end
    // comes up to three cycles after the last word, then at least eight idle
    task automatic send_frame(input int port, input logic [15:0] llid, input int len,
                              input int error, input bit report, input int gap);
        frame_t frame;
        int words;
        int passed;
        int word_index;
        int end_time;
        frame.port = port;
        frame.llid = llid;
        frame.stamp = $urandom;
        frame.len = len;
        frame.error = error;
        frame.report = report;
        passed = (len > 1518) ? 1518 : len;
        frame.bytes = new[passed];
        foreach (frame.bytes[i])
            frame.bytes[i] = byte'($urandom);
        if (report && passed >= 16) begin
            frame.bytes[12] = 8'h88;
            frame.bytes[13] = 8'h08;
            frame.bytes[14] = 8'h00;
            frame.bytes[15] = 8'h03;
        end
        words = (passed + 7) / 8;
        end_time = passed + gap % 4;

        @(negedge clk);
        pk_start[port] = 1'b1;
        pk_llid[16 * port +: 16] = llid;
        pk_stamp[32 * port +: 32] = frame.stamp;
        @(negedge clk);
        pk_start[port] = 1'b0;
        word_index = 0;
        for (int t = 1; t <= end_time; t++) begin
            int due;
            due = (8 * (word_index + 1) < passed) ? 8 * (word_index + 1) : passed;
            if (inject == "burst" && word_index == 3 && t == due) begin
                repeat (3) begin
                    pk_valid[port] = 1'b1;
                    @(negedge clk);
                end
            end
            if (word_index < words && t == due) begin
                logic [63:0] word;
                word = 64'd0;
                for (int b = 0; b < 8; b++)
                    if (8 * word_index + b < passed)
                        word[8 * b +: 8] = frame.bytes[8 * word_index + b];
                pk_valid[port] = !(inject == "word" && port == 0 && sent[0] == 0 && word_index == 2);
                pk_data[64 * port +: 64] = word;
                word_index++;
            end
            if (t == end_time) begin
                pk_end[port] = 1'b1;
                pk_len[11 * port +: 11] = (len > 1518) ? 11'd1519 : len[10:0];
                pk_error[3 * port +: 3] = error[2:0];
                pk_report[port] = report;
            end
            @(negedge clk);
            pk_valid[port] = 1'b0;
            pk_end[port] = 1'b0;
        end
        if (!(report && error == 0))
            ended[port].push_back(frame);
        sent[port]++;
        repeat (7 + gap / 4) @(negedge clk);
    endtask

    // host access through the context port
    task automatic host(input bit write, input int entry, input bit high,
                        input logic [31:0] wdata, output logic [31:0] rdata);
        @(negedge clk);
        ctx_req = 1'b1;
        ctx_write = write;
        ctx_addr = 16'h1000 + 16'(8 * entry + (high ? 4 : 0));
        ctx_wdata = wdata;
        @(negedge clk);
        ctx_req = 1'b0;
        while (!ctx_done) @(negedge clk);
        rdata = ctx_rdata;
        if (write && !high) begin
            cfg_expected[entry] = wdata[14:0];
            cfg_enable[entry] = wdata[15];
            cfg_limit[entry] = wdata[22:16] + ((inject == "limit") ? 1 : 0);
        end
    endtask

    task automatic configure(input int port, input logic [14:0] llid, input int limit, input bit enable);
        logic [31:0] rdata;
        host(1, 128 * port + llid[6:0], 0, {9'h1ab, 7'(limit), enable, llid}, rdata);
    endtask

    // events
    always @(posedge clk) begin
        if (rst_n && ev_valid) begin
            if (ended[ev_port].size() == 0) begin
                fail($sformatf("event on port %0d with no frame ended", ev_port));
            end else begin
                frame_t frame;
                int entry;
                bit match;
                frame = ended[ev_port].pop_front();
                entry = 128 * ev_port + frame.llid[6:0];
                match = cfg_enable[entry] && cfg_expected[entry] == frame.llid[14:0];
                if (ev_index != frame.llid[6:0])
                    fail($sformatf("event index %0d, frame LLID %h", ev_index, frame.llid));
                if (ev_len != ((frame.len > 1518) ? 1519 : frame.len))
                    fail($sformatf("event length %0d, frame %0d", ev_len, frame.len));
                discarded[ev_reason]++;
                if (frame.error != 0) begin
                    if (ev_reason != frame.error)
                        fail($sformatf("reason %0d for error %0d", ev_reason, frame.error));
                end else if (ev_reason == 0) begin
                    if (!match || depth[entry] >= cfg_limit[entry])
                        fail($sformatf("commit on entry %0d, match %0d depth %0d limit %0d",
                                       entry, match, depth[entry], cfg_limit[entry]));
                    frame.queued_at = cycle;
                    expected[entry].push_back(frame);
                    depth[entry]++;
                    ncells_queue[entry].push_back(frame_cells(frame.len));
                    queued_cells[ev_port] += frame_cells(frame.len);
                    committed++;
                end else if (ev_reason == 6) begin
                    if (match)
                        fail($sformatf("llid miss on matching entry %0d", entry));
                end else if (ev_reason == 7) begin
                    if (!allow_no_buffer && !in_init_window)
                        fail($sformatf("no buffer on entry %0d", entry));
                end else if (ev_reason == 8) begin
                    if (!match || depth[entry] < cfg_limit[entry])
                        fail($sformatf("depth limit on entry %0d, depth %0d limit %0d",
                                       entry, depth[entry], cfg_limit[entry]));
                end else begin
                    fail($sformatf("reason %0d", ev_reason));
                end
                if (!in_init_window && ev_reason != 7 && ev_match != match)
                    fail($sformatf("llid match %0d, expected %0d", ev_match, match));
            end
        end
    end

    always @(posedge clk)
        if (init_done)
            in_init_window <= 0;

    // dequeues seen inside the context pipeline
    always @(posedge clk) begin
        if (rst_n && dut.u_context.dequeue_done) begin
            int entry;
            entry = 128 * dut.u_context.mark_port + dut.u_context.mark_index;
            if (depth[entry] == 0 || ncells_queue[entry].size() == 0) begin
                fail($sformatf("dequeue on empty entry %0d", entry));
            end else begin
                depth[entry]--;
                queued_cells[entry / 128] -= ncells_queue[entry].pop_front();
            end
        end
    end

    // stream scoreboard and protocol
    byte         beat_bytes [$];
    logic [49:0] frame_user;
    bit          in_frame = 0;
    logic        last_valid = 0;
    logic        last_ready = 0;
    logic [63:0] last_data;
    logic [49:0] last_user;
    logic [7:0]  last_keep;
    logic        last_last;

    always @(posedge clk) begin
        if (rst_n) begin
            if (last_valid && !last_ready) begin
                if (!tvalid)
                    fail("tvalid dropped before the handshake");
                else if (tdata != last_data || tuser != last_user || tkeep != last_keep || tlast != last_last)
                    fail("stream changed while stalled");
            end
            last_valid <= tvalid;
            last_ready <= tready;
            last_data <= tdata;
            last_user <= tuser;
            last_keep <= tkeep;
            last_last <= tlast;

            if (tvalid && tready) begin
                if (in_frame && tuser != frame_user)
                    fail("tuser changed inside a frame");
                frame_user = tuser;
                in_frame = 1;
                if (!tlast && tkeep != 8'hff)
                    fail("partial keep before the last beat");
                for (int b = 0; b < 8; b++)
                    if (tkeep[b])
                        beat_bytes.push_back(byte'(tdata[8 * b +: 8]));
                if (tlast) begin
                    int entry;
                    entry = 128 * tuser[17:16] + tuser[6:0];
                    in_frame = 0;
                    if (expected[entry].size() == 0) begin
                        fail($sformatf("frame out on entry %0d with nothing queued", entry));
                    end else begin
                        frame_t frame;
                        frame = expected[entry].pop_front();
                        if (tuser[15:0] != frame.llid || tuser[49:18] != frame.stamp)
                            fail($sformatf("tuser %h, frame LLID %h stamp %h", tuser, frame.llid, frame.stamp));
                        if (beat_bytes.size() != frame.len) begin
                            fail($sformatf("frame of %0d bytes out, %0d in", beat_bytes.size(), frame.len));
                        end else begin
                            foreach (frame.bytes[i])
                                if (beat_bytes[i] != frame.bytes[i]) begin
                                    fail($sformatf("entry %0d byte %0d differs", entry, i));
                                    break;
                                end
                        end
                        delivered++;
                    end
                    beat_bytes.delete();
                end
            end
        end
    end

    // assertions on cells, staging and the close slot
    function automatic int ones(input logic [63:0] value);
        int n = 0;
        for (int i = 0; i < 64; i++)
            n += value[i];
        return n;
    endfunction

    logic [63:0] free_mask [4];
    logic [63:0] open_mask [4];
    logic [63:0] closing_mask [4];
    assign free_mask[0] = dut.g_port[0].u_ingress.free_mask;
    assign free_mask[1] = dut.g_port[1].u_ingress.free_mask;
    assign free_mask[2] = dut.g_port[2].u_ingress.free_mask;
    assign free_mask[3] = dut.g_port[3].u_ingress.free_mask;
    assign open_mask[0] = dut.g_port[0].u_ingress.open_mask;
    assign open_mask[1] = dut.g_port[1].u_ingress.open_mask;
    assign open_mask[2] = dut.g_port[2].u_ingress.open_mask;
    assign open_mask[3] = dut.g_port[3].u_ingress.open_mask;
    assign closing_mask[0] = dut.g_port[0].u_ingress.closing_mask;
    assign closing_mask[1] = dut.g_port[1].u_ingress.closing_mask;
    assign closing_mask[2] = dut.g_port[2].u_ingress.closing_mask;
    assign closing_mask[3] = dut.g_port[3].u_ingress.closing_mask;

    logic [3:0] end_collision;
    assign end_collision[0] = dut.g_port[0].u_ingress.end_frame & dut.g_port[0].u_ingress.closing & ~dut.g_port[0].u_ingress.close_done;
    assign end_collision[1] = dut.g_port[1].u_ingress.end_frame & dut.g_port[1].u_ingress.closing & ~dut.g_port[1].u_ingress.close_done;
    assign end_collision[2] = dut.g_port[2].u_ingress.end_frame & dut.g_port[2].u_ingress.closing & ~dut.g_port[2].u_ingress.close_done;
    assign end_collision[3] = dut.g_port[3].u_ingress.end_frame & dut.g_port[3].u_ingress.closing & ~dut.g_port[3].u_ingress.close_done;

    logic [3:0] link_collision;
    assign link_collision[0] = dut.g_port[0].u_ingress.word_alloc & dut.g_port[0].u_ingress.link_pending & ~dut.g_port[0].u_ingress.link_grant;
    assign link_collision[1] = dut.g_port[1].u_ingress.word_alloc & dut.g_port[1].u_ingress.link_pending & ~dut.g_port[1].u_ingress.link_grant;
    assign link_collision[2] = dut.g_port[2].u_ingress.word_alloc & dut.g_port[2].u_ingress.link_pending & ~dut.g_port[2].u_ingress.link_grant;
    assign link_collision[3] = dut.g_port[3].u_ingress.word_alloc & dut.g_port[3].u_ingress.link_pending & ~dut.g_port[3].u_ingress.link_grant;

    int max_pool = 0;
    int yields = 0;

    always @(negedge clk) begin
        if (rst_n) begin
            for (int p = 0; p < 4; p++) begin
                if ((free_mask[p] & open_mask[p]) != 0 || (free_mask[p] & closing_mask[p]) != 0
                    || (open_mask[p] & closing_mask[p]) != 0)
                    fail($sformatf("port %0d: a cell is free and in a frame at once", p));
                if (!dut.u_out_arb.in_service[p]
                    && ones(free_mask[p]) + ones(open_mask[p]) + ones(closing_mask[p]) + queued_cells[p] != 64)
                    fail($sformatf("port %0d: %0d free, %0d open, %0d closing, %0d queued cells",
                                   p, ones(free_mask[p]), ones(open_mask[p]), ones(closing_mask[p]), queued_cells[p]));
                if (dut.u_write_buffer.push_valid[p] && dut.u_write_buffer.stage_count[p] == 2
                    && !(dut.u_write_buffer.move_valid && dut.u_write_buffer.move_port == p))
                    fail($sformatf("port %0d: staging word overwritten", p));
                if (end_collision[p])
                    fail($sformatf("port %0d: frame ended while the previous one was still closing", p));
                if (link_collision[p])
                    fail($sformatf("port %0d: cell link overwritten", p));
            end
            if (dut.u_out_arb.finish && dut.u_out_arb.dequeue_pending && !dut.u_out_arb.dequeue_grant)
                fail("dequeue request overwritten");
            if (32 - $countones(dut.u_write_buffer.pool_free) > max_pool)
                max_pool = 32 - $countones(dut.u_write_buffer.pool_free);
            if (dut.u_out_arb.stream_active && dut.u_out_arb.bank_heavy[dut.u_out_arb.stream_port]
                && !dut.u_out_arb.stream_stalled)
                yields++;
        end
    end

    // pool occupancy: peak of the current round, when it was reached and
    // the bank lists at that moment
    int round_peak = 0;
    longint round_peak_cycle = 0;
    int round_peak_lists [4];
    // +trace=N prints every cycle in which the pool holds N words or more
    int pool_trace = 33;

    always @(negedge clk) begin
        if (rst_n) begin
            int words;
            words = 32 - $countones(dut.u_write_buffer.pool_free);
            if (words > round_peak) begin
                round_peak = words;
                round_peak_cycle = cycle;
                for (int b = 0; b < 4; b++)
                    round_peak_lists[b] = dut.u_write_buffer.list_count[b];
            end
            if (words >= pool_trace)
                $display("POOL cycle %0d: %0d words, lists %0d %0d %0d %0d, busy %b, header %0d, stream %0d, valid %b, end %b, staged %0d %0d %0d %0d, move %0d, take %0d",
                         cycle, words, dut.u_write_buffer.list_count[0], dut.u_write_buffer.list_count[1],
                         dut.u_write_buffer.list_count[2], dut.u_write_buffer.list_count[3],
                         dut.u_write_buffer.bank_busy, dut.header_read, dut.u_out_arb.stream_port,
                         pk_valid, pk_end, dut.u_write_buffer.stage_count[0], dut.u_write_buffer.stage_count[1],
                         dut.u_write_buffer.stage_count[2], dut.u_write_buffer.stage_count[3],
                         dut.u_write_buffer.move_valid, dut.u_write_buffer.take_valid);
        end
    end

    // drain measurement: beats per cycle while every backlogged port holds a
    // complete frame and tready is high; a frame counts once it has been
    // queued for min_age cycles
    int window_cycles = 0;
    int window_beats = 0;
    bit measure = 0;
    int min_age = 0;
    int frames_waiting [4];
    int drain_ports = 4;

    always @(posedge clk) begin
        if (rst_n && measure) begin
            bit all_ports;
            for (int p = 0; p < 4; p++)
                frames_waiting[p] = 0;
            for (int e = 0; e < 512; e++)
                for (int i = 0; i < expected[e].size(); i++)
                    if (expected[e][i].queued_at + min_age <= cycle)
                        frames_waiting[e / 128]++;
            all_ports = 1;
            for (int p = 0; p < drain_ports; p++)
                if (frames_waiting[p] == 0)
                    all_ports = 0;
            if (all_ports && tready) begin
                window_cycles++;
                if (tvalid)
                    window_beats++;
            end
        end
    end

    // random tready
    int ready_percent = 100;
    always @(negedge clk)
        if (ready_percent < 100)
            tready <= ($urandom % 100) < ready_percent;

    task automatic ready_always();
        @(posedge clk);
        ready_percent = 100;
        @(negedge clk);
        tready = 1;
    endtask

    task automatic wait_quiet(input int limit);
        int idle;
        idle = 0;
        for (int i = 0; i < limit && idle < 200; i++) begin
            @(posedge clk);
            if (tvalid || ev_valid || pk_valid != 0 || pk_end != 0)
                idle = 0;
            else
                idle++;
        end
    endtask

    task automatic check_empty();
        logic [31:0] rdata;
        wait_quiet(200000);
        for (int e = 0; e < 512; e++)
            if (expected[e].size() != 0) begin
                fail($sformatf("entry %0d: %0d frames never came out", e, expected[e].size()));
                $display("  state: nonempty %h, busy %b, in service %b, settled %b, prefetch %0d, ready %0d, streaming %0d",
                         dut.u_out_arb.nonempty[e / 128], dut.u_out_arb.port_busy, dut.u_out_arb.in_service,
                         dut.u_out_arb.settled, dut.u_out_arb.fetch_state, dut.u_out_arb.ready_count,
                         dut.u_out_arb.stream_active);
                $display("  streamer: port %0d cell %0d word %0d left %0d next %0d ok %0d need %0d asked %0d stalled %0d",
                         dut.u_out_arb.stream_port, dut.u_out_arb.stream_cell, dut.u_out_arb.stream_word,
                         dut.u_out_arb.stream_left, dut.u_out_arb.stream_next, dut.u_out_arb.stream_next_ok,
                         dut.u_out_arb.stream_link_need, dut.u_out_arb.stream_link_asked, dut.u_out_arb.stream_stalled);
            end
        for (int p = 0; p < 4; p++) begin
            if (ended[p].size() != 0)
                fail($sformatf("port %0d: %0d frames without an event", p, ended[p].size()));
            if (free_mask[p] != {64{1'b1}})
                fail($sformatf("port %0d: free cells %h at the end", p, free_mask[p]));
        end
        for (int e = 0; e < 512; e += 37) begin
            host(0, e, 1, 0, rdata);
            if (rdata[22:16] != 0)
                fail($sformatf("entry %0d: depth %0d at the end", e, rdata[22:16]));
        end
    endtask

    // scenarios
    task automatic setup_llids(input int count);
        for (int p = 0; p < 4; p++)
            for (int i = 0; i < count; i++)
                configure(p, 15'(16'h0100 * p + 3 * i + 1), 100, 1);
    endtask

    function automatic logic [15:0] llid_of(input int p, input int i);
        return 16'(16'h0100 * p + 3 * i + 1);
    endfunction

    task automatic run_basic();
        setup_llids(4);
        fork
            for (int f = 0; f < 6; f++) send_frame(0, llid_of(0, f % 4), 64 + 100 * f, 0, 0, 5);
            for (int f = 0; f < 6; f++) send_frame(1, llid_of(1, f % 4), 1518 - 200 * f, 0, 0, 12);
            for (int f = 0; f < 6; f++) send_frame(2, llid_of(2, f % 4), 65 + 7 * f, 0, 0, 0);
            for (int f = 0; f < 6; f++) send_frame(3, llid_of(3, f % 4), 100 + 3 * f, 0, 0, 3);
        join
        check_empty();
    endtask

    task automatic random_port(input int p, input int frames, input bit mixed, input bit line_rate);
        for (int f = 0; f < frames; f++) begin
            int len;
            int error;
            int pick;
            bit report;
            logic [15:0] llid;
            pick = $urandom % 100;
            len = ($urandom % 4 == 0) ? 1518 - ($urandom % 40) : 64 + $urandom % 1455;
            error = 0;
            report = 0;
            llid = llid_of(p, $urandom % 8);
            if (mixed) begin
                if (pick < 5) begin
                    error = 1 + $urandom % 2;
                end else if (pick < 8) begin
                    error = 3;
                    len = 20 + $urandom % 44;
                end else if (pick < 10) begin
                    error = 4;
                    len = 1519;
                end else if (pick < 12) begin
                    error = 5;
                end else if (pick < 16) begin
                    report = 1;
                    len = 64;
                    error = ($urandom % 4 == 0) ? 2 : 0;
                end else if (pick < 20) begin
                    llid = 16'h8000 | llid;
                end else if (pick < 24) begin
                    llid = 16'h7fff;
                end else if (pick < 27) begin
                    llid = llid_of(p, 9);
                end
            end
            send_frame(p, llid, len, error, report, line_rate ? 52 : $urandom % 40);
        end
    endtask

    task automatic run_random();
        setup_llids(8);
        configure(0, llid_of(0, 9), 0, 1);
        configure(1, llid_of(1, 9), 100, 0);
        configure(2, llid_of(2, 9), 100, 1);
        configure(2, llid_of(2, 9) ^ 15'h0400, 100, 1);
        configure(3, llid_of(3, 9), 1, 1);
        ready_percent = 70;
        fork
            random_port(0, 40, 1, 0);
            random_port(1, 40, 1, 0);
            random_port(2, 40, 1, 0);
            random_port(3, 40, 1, 0);
        join
        ready_always();
        check_empty();
    endtask

    // Seed 1 starts the four lanes together, so that their headers meet in
    // the pool, and the other seeds spread them over a frame time.
    task automatic short_port(input int p, input int frames);
        repeat (((seed - 1) * 17 * p) % 84) @(negedge clk);
        for (int f = 0; f < frames; f++)
            send_frame(p, llid_of(p, f % 2), 64, 0, 0, 52);
    endtask

    // With +ports=N below 4 only the first N lanes send, and the figures are
    // printed without a pass limit.
    task automatic run_drain();
        string backlog;
        backlog = (drain_ports < 4) ? $sformatf(", %0d of 4 ports backlogged", drain_ports) : "";
        setup_llids(8);
        allow_no_buffer = 1;
        tready = 0;
        ready_percent = 100;
        fork
            if (drain_ports > 0) random_port(0, 14, 0, 1);
            if (drain_ports > 1) random_port(1, 14, 0, 1);
            if (drain_ports > 2) random_port(2, 14, 0, 1);
            if (drain_ports > 3) random_port(3, 14, 0, 1);
            begin
                repeat (9000) @(posedge clk);
                measure = 1;
                @(negedge clk);
                tready = 1;
                if (inject == "yield") begin
                    repeat (200) @(negedge clk);
                    force dut.u_out_arb.bank_heavy = 4'hf;
                    repeat (4) @(negedge clk);
                    release dut.u_out_arb.bank_heavy;
                end
            end
        join
        check_empty();
        measure = 0;
        $display("FIGURE drain_beats_per_cycle %0.4f (%0d beats in %0d cycles%s)",
                 window_cycles ? real'(window_beats) / window_cycles : 0.0, window_beats, window_cycles, backlog);
        if (window_cycles < ((drain_ports < 4) ? 200 : 1000))
            fail("drain window too short");
        if (drain_ports == 4 && window_beats != window_cycles)
            fail("drain below one beat per cycle");

        // 64-byte frames on two LLIDs a port, lanes still at line rate; as in
        // the top-level bench, a frame counts 200 cycles after its commit
        window_cycles = 0;
        window_beats = 0;
        min_age = 200;
        tready = 0;
        fork
            if (drain_ports > 0) short_port(0, 26);
            if (drain_ports > 1) short_port(1, 26);
            if (drain_ports > 2) short_port(2, 26);
            if (drain_ports > 3) short_port(3, 26);
            begin
                repeat (1300) @(posedge clk);
                measure = 1;
                @(negedge clk);
                tready = 1;
                if (inject == "short") begin
                    repeat (200) @(negedge clk);
                    force dut.u_out_arb.bank_heavy = 4'hf;
                    repeat (4) @(negedge clk);
                    release dut.u_out_arb.bank_heavy;
                end
            end
        join
        check_empty();
        measure = 0;
        $display("FIGURE short_drain_beats_per_cycle %0.4f (%0d beats in %0d cycles%s)",
                 window_cycles ? real'(window_beats) / window_cycles : 0.0, window_beats, window_cycles, backlog);
        if (window_cycles < ((drain_ports < 4) ? 200 : 400))
            fail("short-frame drain window too short");
        if (drain_ports == 4 && window_beats != window_cycles)
            fail("short-frame drain below one beat per cycle");
    endtask

    // Port 0 queues two long frames with the stream stopped and streams them
    // while its third frame arrives, so that bank 0 climbs to the yield
    // level. The pool can pass it only in a cycle in which a header read
    // holds the one other bank with words. Ports 1 to 3 therefore end short
    // frames together, so that their picks queue behind each other and the
    // later header reads come late enough to meet a word of the port's next
    // frame. That frame is a runt, which pushes no header, so the port stays
    // settled while the runt's last two words reach the pool one cycle
    // apart. Each round draws the offsets, gaps and runt lengths anew.
    int pool_rounds = 12;
    int pool_best = 0;

    // short frame, runt, longer frame
    task automatic late_port(input int p, input int delay, input int first, input int gap,
                             input int runt, input int runt_gap);
        repeat (delay) @(negedge clk);
        send_frame(p, llid_of(p, 0), first, 0, 0, gap);
        if (runt > 0)
            send_frame(p, llid_of(p, 1), runt, 3, 0, runt_gap);
        send_frame(p, llid_of(p, 1), 400, 0, 0, 0);
    endtask

    task automatic run_pool();
        int peaks [33];
        setup_llids(4);
        void'($value$plusargs("rounds=%d", pool_rounds));
        void'($value$plusargs("trace=%d", pool_trace));
        for (int r = 0; r < pool_rounds; r++) begin
            int ready_at;
            int start [4];
            int len [4];
            int gap [4];
            int runt [4];
            int runt_gap [4];
            int base;
            ready_at = $urandom % 64;
            base = 220 + $urandom % 120;
            for (int p = 1; p < 4; p++) begin
                start[p] = base + $urandom % 8;
                len[p] = 64 + $urandom % 8;
                gap[p] = $urandom % 32;
                runt[p] = 9 + 8 * ($urandom % 3);
                runt_gap[p] = $urandom % 4;
            end
            // Round 0 replays a draw that reached 29 words.
            if (r == 0) begin
                ready_at = 5;
                start = (inject == "spread") ? '{0, 237, 341, 445} : '{0, 237, 241, 240};
                len = '{0, 68, 66, 70};
                gap = '{0, 5, 23, 6};
                runt = '{0, 0, 0, 0};
            end

            tready = 0;
            send_frame(0, llid_of(0, 0), 1518, 0, 0, 0);
            send_frame(0, llid_of(0, 1), 1518, 0, 0, 0);
            round_peak = 0;
            fork
                send_frame(0, llid_of(0, 2), 1518, 0, 0, 0);
                begin
                    repeat (ready_at) @(negedge clk);
                    tready = 1;
                end
                late_port(1, ready_at + start[1], len[1], gap[1], runt[1], runt_gap[1]);
                late_port(2, ready_at + start[2], len[2], gap[2], runt[2], runt_gap[2]);
                late_port(3, ready_at + start[3], len[3], gap[3], runt[3], runt_gap[3]);
            join
            wait_quiet(20000);

            peaks[round_peak]++;
            $display("pool round %0d: peak %0d words at cycle %0d, lists %0d %0d %0d %0d (ready at %0d, ports 1-3 start %0d %0d %0d, length %0d %0d %0d, gap %0d %0d %0d, runt %0d %0d %0d)",
                     r, round_peak, round_peak_cycle, round_peak_lists[0], round_peak_lists[1],
                     round_peak_lists[2], round_peak_lists[3], ready_at, start[1], start[2], start[3],
                     len[1], len[2], len[3], gap[1], gap[2], gap[3], runt[1], runt[2], runt[3]);
            if (round_peak > pool_best)
                pool_best = round_peak;
        end
        check_empty();
        $display("FIGURE pool_peak_words %0d (%0d rounds)", pool_best, pool_rounds);
        for (int w = 26; w <= 32; w++)
            if (peaks[w] != 0)
                $display("  peak %0d words in %0d rounds", w, peaks[w]);
        if (pool_best < 29)
            fail($sformatf("pool peak %0d words, below 29", pool_best));
    endtask

    task automatic run_single();
        setup_llids(2);
        tready = 0;
        fork
            begin
                send_frame(0, llid_of(0, 0), 1518, 0, 0, 52);
                send_frame(0, llid_of(0, 1), 1518, 0, 0, 52);
                tready = 1;
                for (int f = 0; f < 6; f++)
                    send_frame(0, llid_of(0, f % 2), 1518, 0, 0, 52);
            end
        join
        check_empty();
        $display("single port: %0d yield cycles, pool peak %0d words", yields, max_pool);
    endtask

    task automatic run_overflow();
        setup_llids(4);
        allow_no_buffer = 1;
        tready = 0;
        fork
            for (int f = 0; f < 10; f++) send_frame(0, llid_of(0, f % 4), 1000, 0, 0, 2);
            for (int f = 0; f < 40; f++) send_frame(1, llid_of(1, f % 4), 64, 0, 0, 0);
            for (int f = 0; f < 5; f++) send_frame(2, llid_of(2, 0), 1518, 0, 0, 0);
        join
        if (discarded[7] == 0)
            fail("overflow produced no no_buffer discard");
        tready = 1;
        for (int f = 0; f < 4; f++) send_frame(0, llid_of(0, f), 700, 0, 0, 2);
        check_empty();
    endtask

    task automatic run_depth();
        setup_llids(2);
        configure(0, llid_of(0, 0), 2, 1);
        configure(1, llid_of(1, 0), 0, 1);
        tready = 0;
        fork
            for (int f = 0; f < 5; f++) send_frame(0, llid_of(0, 0), 64, 0, 0, 0);
            for (int f = 0; f < 3; f++) send_frame(1, llid_of(1, 0), 64, 0, 0, 0);
        join
        repeat (50) @(posedge clk);
        if (discarded[8] != 6)
            fail($sformatf("%0d depth-limit discards, expected 6", discarded[8]));
        tready = 1;
        check_empty();
    endtask

    // commit against dequeue on one LLID: sweep the end of a new frame across
    // the dequeue of the frame at the head, and record the offsets between the
    // cycles in which the two requests reach the context pipeline
    int offset_seen [3][7];
    longint close_cycle;
    longint dequeue_cycles [$];
    int watch_entry = -1;
    logic close_seen = 0;
    logic dequeue_seen = 0;

    always @(posedge clk) begin
        if (rst_n && watch_entry >= 0) begin
            logic close_now;
            logic dequeue_now;
            close_now = dut.u_context.close_request[0]
                        && dut.u_context.close_llid[6:0] == watch_entry[6:0];
            dequeue_now = dut.u_context.dequeue_request && dut.u_context.dequeue_port == 0
                          && dut.u_context.dequeue_index == watch_entry[6:0];
            if (close_now && !close_seen)
                close_cycle = cycle;
            if (dequeue_now && !dequeue_seen)
                dequeue_cycles.push_back(cycle);
            close_seen <= close_now;
            dequeue_seen <= dequeue_now;
        end
    end

    task automatic run_collide();
        logic [15:0] llid;
        llid = llid_of(0, 0);
        watch_entry = llid[6:0];
        for (int level = 0; level < 3; level++) begin
            int start_depth;
            start_depth = level + 1;
            configure(0, llid[14:0], (level == 2) ? 3 : 20, 1);
            for (int delay = 0; delay < 120; delay++) begin
                tready = 0;
                for (int f = 0; f < start_depth; f++)
                    send_frame(0, llid, 64, 0, 0, 0);
                repeat (20) @(posedge clk);
                close_cycle = -1000;
                dequeue_cycles.delete();
                fork
                    begin
                        repeat (30 + delay / 2) @(negedge clk);
                        tready = 1;
                    end
                    send_frame(0, llid, 64 + delay % 2, 0, 0, 0);
                join
                wait_quiet(5000);
                foreach (dequeue_cycles[i]) begin
                    longint offset;
                    offset = close_cycle - dequeue_cycles[i];
                    if (offset >= -3 && offset <= 3)
                        offset_seen[level][offset + 3]++;
                end
            end
        end
        for (int level = 0; level < 3; level++)
            for (int o = 0; o < 7; o++)
                if (offset_seen[level][o] == 0)
                    fail($sformatf("depth %0d: offset %0d never reached", level + 1, o - 3));
        $display("collide offsets (rows depth 1, 2, limit 3; columns -3..+3): %p", offset_seen);
        check_empty();
    endtask

    // host accesses that meet commits and dequeues on the same entries
    task automatic run_host();
        logic [31:0] rdata;
        setup_llids(4);
        ready_percent = 60;
        fork
            random_port(0, 20, 0, 0);
            random_port(1, 20, 0, 0);
            random_port(2, 20, 0, 0);
            random_port(3, 20, 0, 0);
            for (int i = 0; i < 400; i++) begin
                int p;
                int e;
                logic [15:0] llid;
                p = $urandom % 4;
                llid = llid_of(p, $urandom % 4);
                e = 128 * p + llid[6:0];
                case ($urandom % 3)
                    0: configure(p, llid[14:0], 100, 1);
                    1: begin
                        host(0, e, 0, 0, rdata);
                        if (rdata != {9'd0, 7'd100, 1'b1, llid[14:0]})
                            fail($sformatf("entry %0d low word %h", e, rdata));
                    end
                    default: host(1, e, 1, 32'hffffffff, rdata);
                endcase
            end
        join
        ready_always();
        check_empty();
    endtask

    // init sweep: frames during the sweep are discarded, host accesses wait
    task automatic run_init();
        logic [31:0] rdata;
        fork
            send_frame(0, 16'h7fff, 100, 0, 0, 0);
            send_frame(1, 16'h7fff, 100, 3, 0, 0);
            host(0, 127, 0, 0, rdata);
        join
        if (!init_done)
            fail("init_done low after the host access");
        if (discarded[7] != 1 || discarded[3] != 1)
            fail("frames during the sweep not discarded as expected");
        for (int e = 0; e < 512; e++) begin
            host(0, e, 0, 0, rdata);
            if (rdata != ((e % 128 == 127) ? 32'h007fffff : 32'd0))
                fail($sformatf("entry %0d low word %h after the sweep", e, rdata));
            host(0, e, 1, 0, rdata);
            if (rdata != 32'd0)
                fail($sformatf("entry %0d high word %h after the sweep", e, rdata));
        end
        for (int p = 0; p < 4; p++)
            send_frame(p, 16'h7fff, 300, 0, 0, 0);
        check_empty();
        if (discarded[0] != 4)
            fail("broadcast frames not committed");
    endtask

    initial begin
        for (int e = 0; e < 512; e++) begin
            cfg_expected[e] = (e % 128 == 127) ? 15'h7fff : 15'd0;
            cfg_enable[e] = (e % 128 == 127);
            cfg_limit[e] = (e % 128 == 127) ? 127 : 0;
            depth[e] = 0;
        end
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("inject=%s", inject));
        void'($value$plusargs("ports=%d", drain_ports));
        void'($urandom(seed));
        repeat (16) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        if (test_name != "init")
            wait (init_done);
        case (test_name)
            "basic":    run_basic();
            "random":   run_random();
            "drain":    run_drain();
            "single":   run_single();
            "pool":     run_pool();
            "overflow": run_overflow();
            "depth":    run_depth();
            "collide":  run_collide();
            "host":     run_host();
            "init":     run_init();
            default:    fail({"unknown test ", test_name});
        endcase
        $display("%s: %0d committed, %0d delivered, discards %p, pool peak %0d",
                 test_name, committed, delivered, discarded, max_pool);
        if (errors == 0 && committed == delivered && committed > 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end

    initial begin
        #20ms;
        $display("ERROR watchdog");
        $display("BENCH FAIL");
        $finish;
    end

endmodule
