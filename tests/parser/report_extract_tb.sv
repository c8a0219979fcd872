// Unit testbench of ponrx_report_extract with four synthetic packer streams
`timescale 1ns/1ps
`default_nettype none

module report_extract_tb;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #4 clk = ~clk;

    logic [3:0]   pk_start = 4'd0;
    logic [63:0]  pk_llid = 64'd0;
    logic [127:0] pk_stamp = 128'd0;
    logic [3:0]   pk_valid = 4'd0;
    logic [255:0] pk_data = 256'd0;
    logic [3:0]   pk_end = 4'd0;
    logic [11:0]  pk_error = 12'd0;
    logic [3:0]   pk_report = 4'd0;
    logic         rpt_ready = 1'b0;
    wire          rpt_valid;
    wire [63:0]   rpt_data;
    wire          rpt_last;
    wire [3:0]    ev_report_drop;
    wire [3:0]    ev_report_sent;

    ponrx_report_extract dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .test_enable    (1'b0),
        .pk_start       (pk_start),
        .pk_llid        (pk_llid),
        .pk_stamp       (pk_stamp),
        .pk_valid       (pk_valid),
        .pk_data        (pk_data),
        .pk_end         (pk_end),
        .pk_error       (pk_error),
        .pk_report      (pk_report),
        .rpt_valid      (rpt_valid),
        .rpt_ready      (rpt_ready),
        .rpt_data       (rpt_data),
        .rpt_last       (rpt_last),
        .ev_report_drop (ev_report_drop),
        .ev_report_sent (ev_report_sent)
    );

    // random numbers, one generator per stream so that the order of the
    // stream processes does not matter
    logic [31:0] rand_state[5];

    function automatic logic [31:0] random32(int stream);
        logic [31:0] x = rand_state[stream];
        x = x ^ (x << 13);
        x = x ^ (x >> 17);
        x = x ^ (x << 5);
        rand_state[stream] = x;
        return x;
    endfunction

    function automatic int random_range(int stream, int low, int high);
        return low + int'(random32(stream) % (high - low + 1));
    endfunction

    // kinds of frame on a stream
    localparam int GOOD_REPORT  = 0;
    localparam int BAD_REPORT   = 1;
    localparam int OTHER_FRAME  = 2;
    localparam int SHORT_FRAME  = 3;

    // expected records per port, seven beats each
    logic [63:0] candidate[4][$];
    logic        outstanding[4];
    logic        busy_at_start[4];
    logic        check_drop[4];
    int          errors = 0;
    int          records_out = 0;
    int          drops = 0;
    int          reports_good = 0;
    logic [1:0]  record_ports[$];
    int          stream_mode = 0;
    logic        keep_fcs;

    task automatic send_frame(int p, int kind);
        logic [63:0] words[$];
        logic [15:0] llid = 16'(random32(p));
        logic [31:0] stamp = random32(p);
        int          count;
        logic [2:0]  error_code;
        logic        last_with_end;
        int          cycles;

        count = (kind == GOOD_REPORT || kind == BAD_REPORT) ? 8 :
                (kind == SHORT_FRAME) ? random_range(p, 0, 2) : random_range(p, 8, 30);
        for (int w = 0; w < count; w++)
            words.push_back({random32(p), random32(p)});
        error_code = (kind == BAD_REPORT) ? 3'(random_range(p, 1, 5)) :
                     (kind == SHORT_FRAME) ? 3'd3 : 3'd0;
        last_with_end = random32(p) > 32'h7FFFFFFF;

        pk_start[p] = 1'b1;
        pk_llid[16*p +: 16] = llid;
        pk_stamp[32*p +: 32] = stamp;
        busy_at_start[p] = outstanding[p];
        @(posedge clk);
        #1;
        pk_start[p] = 1'b0;
        pk_llid[16*p +: 16] = 16'hXXXX;
        pk_stamp[32*p +: 32] = 32'hXXXXXXXX;
        cycles = 1;
        repeat (random_range(p, 0, 8)) begin
            @(posedge clk);
            cycles++;
        end
        #1;

        for (int w = 0; w < count; w++) begin
            pk_valid[p] = 1'b1;
            pk_data[64*p +: 64] = words[w];
            if (w == count - 1 && last_with_end && cycles >= 8)
                break;
            @(posedge clk);
            #1;
            cycles++;
            pk_valid[p] = 1'b0;
            pk_data[64*p +: 64] = 64'hXXXXXXXXXXXXXXXX;
            repeat (random_range(p, 0, 7)) begin
                @(posedge clk);
                cycles++;
            end
            #1;
        end

        // the end, at least eight cycles after the start
        while (cycles < 8) begin
            @(posedge clk);
            cycles++;
        end
        #1;
        pk_end[p] = 1'b1;
        pk_error[3*p +: 3] = error_code;
        pk_report[p] = (kind == GOOD_REPORT || kind == BAD_REPORT);
        if (kind == GOOD_REPORT) begin
            reports_good++;
            candidate[p].push_back({14'd0, 2'(p), llid, stamp});
            for (int w = 2; w < 7; w++)
                candidate[p].push_back(words[w]);
            candidate[p].push_back(keep_fcs ? words[7] : {32'd0, words[7][31:0]});
            check_drop[p] = 1'b1;
        end
        @(posedge clk);
        #1;
        pk_valid[p] = 1'b0;
        pk_end[p] = 1'b0;
        pk_report[p] = 1'b0;
        pk_error[3*p +: 3] = 3'd0;
        repeat (8) @(posedge clk);
        #1;
    endtask

    // A gap of 40 cycles or more leaves the output time to send the three
    // other ports' records first, as at line rate.
    task automatic run_stream(int p, int frames, int gap_min);
        int choice;
        for (int f = 0; f < frames; f++) begin
            repeat (random_range(p, gap_min, gap_min + 40)) @(posedge clk);
            #1;
            choice = random_range(p, 0, 9);
            if (choice < 5)
                send_frame(p, GOOD_REPORT);
            else if (choice < 7)
                send_frame(p, BAD_REPORT);
            else if (choice < 9)
                send_frame(p, OTHER_FRAME);
            else
                send_frame(p, SHORT_FRAME);
        end
    endtask

    // A good REPORT is either dropped at once, and only when an earlier
    // record of its port was still waiting, or it leaves as a record.
    always @(posedge clk) begin
        if (rst_n) begin
            for (int p = 0; p < 4; p++) begin
                if (pk_end[p] & check_drop[p]) begin
                    // the drop pulse follows pk_end by one cycle
                end else if (check_drop[p]) begin
                    check_drop[p] = 1'b0;
                    if (ev_report_drop[p]) begin
                        drops++;
                        if (!busy_at_start[p]) begin
                            $error("port %0d: REPORT dropped with its buffer free", p);
                            errors++;
                        end
                        repeat (7) void'(candidate[p].pop_back());
                    end else begin
                        outstanding[p] = 1'b1;
                    end
                end else if (ev_report_drop[p]) begin
                    $error("port %0d: drop without a good REPORT", p);
                    errors++;
                end
            end
        end
    end

    // output monitor
    int          beat = 0;
    logic [1:0]  record_port;
    logic        held = 1'b0;
    logic [64:0] held_value;
    logic        sent_due = 1'b0;
    logic [1:0]  sent_port;

    always @(posedge clk) begin
        logic [63:0] expected;
        if (rst_n) begin
            if (sent_due) begin
                if (ev_report_sent != (4'd1 << sent_port)) begin
                    $error("ev_report_sent %b after a record of port %0d", ev_report_sent, sent_port);
                    errors++;
                end
            end else if (ev_report_sent != 4'd0) begin
                $error("ev_report_sent %b without a record", ev_report_sent);
                errors++;
            end
            sent_due = 1'b0;
            if (held && (!rpt_valid || {rpt_last, rpt_data} != held_value)) begin
                $error("record beat changed while rpt_ready was low");
                errors++;
            end
            held = rpt_valid & ~rpt_ready;
            held_value = {rpt_last, rpt_data};
            if (rpt_valid & rpt_ready) begin
                if (beat == 0) begin
                    record_port = rpt_data[49:48];
                    if (candidate[record_port].size() < 7) begin
                        $error("record of port %0d that nobody sent", record_port);
                        errors++;
                    end
                end
                expected = candidate[record_port].pop_front();
                if (rpt_data != expected) begin
                    $error("port %0d beat %0d is %h, expected %h", record_port, beat, rpt_data, expected);
                    errors++;
                end
                if (rpt_last != (beat == 6)) begin
                    $error("rpt_last %b on beat %0d", rpt_last, beat);
                    errors++;
                end
                if (beat == 6) begin
                    beat = 0;
                    records_out++;
                    record_ports.push_back(record_port);
                    outstanding[record_port] = 1'b0;
                    sent_due = 1'b1;
                    sent_port = record_port;
                end else begin
                    beat++;
                end
            end
        end
    end

    // rpt_ready: 0 high, 1 held low, 2 high in one cycle of four at random
    always @(posedge clk) begin
        #1;
        case (stream_mode)
            0:       rpt_ready = 1'b1;
            1:       rpt_ready = 1'b0;
            default: rpt_ready = random32(4) > 32'hC0000000;
        endcase
    end

    initial begin
        int seed;
        seed = 0;
        void'($value$plusargs("seed=%d", seed));
        keep_fcs = $test$plusargs("inject=fcs");
        for (int p = 0; p < 5; p++)
            rand_state[p] = 32'h9E3779B9 * (p + 1) ^ 32'(seed);
        for (int p = 0; p < 4; p++) begin
            outstanding[p] = 1'b0;
            check_drop[p] = 1'b0;
            busy_at_start[p] = 1'b0;
        end
        repeat (4) @(posedge clk);
        rst_n = 1'b1;

        // ready high: every good REPORT leaves
        stream_mode = 0;
        for (int p = 0; p < 4; p++) begin
            automatic int port = p;
            fork
                run_stream(port, 20, 40);
            join_none
        end
        wait fork;
        repeat (100) @(posedge clk);
        if (drops != 0) begin
            $error("%0d REPORTs dropped while rpt_ready was high", drops);
            errors++;
        end

        // ready held low: one record per port is kept, the rest dropped,
        // then the four leave round-robin
        stream_mode = 1;
        for (int p = 0; p < 4; p++) begin
            automatic int port = p;
            fork
                begin
                    send_frame(port, GOOD_REPORT);
                    repeat (12) @(posedge clk);
                    #1;
                    send_frame(port, GOOD_REPORT);
                    repeat (12) @(posedge clk);
                    #1;
                    send_frame(port, BAD_REPORT);
                end
            join_none
        end
        wait fork;
        repeat (20) @(posedge clk);
        if (drops != 4) begin
            $error("%0d REPORTs dropped with rpt_ready low, expected 4", drops);
            errors++;
        end
        record_ports.delete();
        stream_mode = 0;
        repeat (60) @(posedge clk);
        if (record_ports.size() != 4 || record_ports[0] == record_ports[1] ||
            record_ports[1] == record_ports[2] || record_ports[2] == record_ports[3] ||
            record_ports[1] != record_ports[0] + 2'd1 || record_ports[2] != record_ports[1] + 2'd1 ||
            record_ports[3] != record_ports[2] + 2'd1) begin
            $error("records after the stall did not come round-robin (%0d records)", record_ports.size());
            errors++;
        end

        // random ready with traffic on every port
        stream_mode = 2;
        for (int p = 0; p < 4; p++) begin
            automatic int port = p;
            fork
                run_stream(port, 60, 0);
            join_none
        end
        wait fork;
        stream_mode = 0;
        repeat (100) @(posedge clk);

        for (int p = 0; p < 4; p++)
            if (candidate[p].size() != 0) begin
                $error("port %0d: %0d beats never left", p, candidate[p].size());
                errors++;
            end
        $display("good REPORTs %0d, records %0d, dropped %0d", reports_good, records_out, drops);
        if (records_out + drops != reports_good) begin
            $error("records and drops do not add up to the good REPORTs");
            errors++;
        end
        if (errors != 0)
            $fatal(1, "BENCH FAIL %0d errors", errors);
        $display("BENCH PASS");
        $finish;
    end

    initial begin
        #5ms;
        $fatal(1, "BENCH FAIL watchdog");
    end

endmodule

`default_nettype wire
