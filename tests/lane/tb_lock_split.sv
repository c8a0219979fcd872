// Lane write side split at a lock loss, forced from two copies of the top
`timescale 1ns/1ps

module tb_lock_split #(
    parameter DEPTH = 16
);
    import ponrx_8b10b_model::*;

    localparam SPAN = 2 * DEPTH;
    localparam PW   = $clog2(SPAN);
    localparam AW   = $clog2(DEPTH);
    localparam SKIP = ((1 << PW) - SPAN) / 2;

    // Three copies of the top see the same lane 0, core clock and core
    // reset. The early copy loses lock just before the chosen rx edge, the
    // late copy just after it. The split copy follows the early one, and
    // right after the edge each write-side register that the lane reset
    // does not clear takes its bits from either copy, as a register caught
    // in its setup window would. Its reads must then be those of one of
    // the two copies, cycle for cycle.
    logic       rx_clk     = 1'b0;
    logic       core_clk   = 1'b0;
    logic       hclk       = 1'b0;
    logic       core_rst_n = 1'b0;
    logic       sigdet     = 1'b0;
    logic       lock_early = 1'b0;
    logic       lock_late  = 1'b0;
    logic [9:0] code       = 10'd0;

    // rx_clk rises at 8k + 4, core_clk 2 ns later, until a pause holds
    // rx_clk low after a falling edge
    real rx_pause = 0.0;

    initial forever begin
        #4 rx_clk = 1'b1;
        #4 rx_clk = 1'b0;
        if (rx_pause > 0.0) begin
            #(rx_pause);
            rx_pause = 0.0;
        end
    end

    initial begin
        #2;
        forever #4 core_clk = ~core_clk;
    end

    always #5 hclk = ~hclk;

`define LOCK_SPLIT_COPY(name, lock) \
    ponrx #(.EB_DEPTH (DEPTH)) name ( \
        .rx_clk        ({3'b000, rx_clk}), \
        .rx_code       ({30'd0, code}), \
        .rx_sigdet     ({3'b000, sigdet}), \
        .rx_lock       ({3'b000, lock}), \
        .core_clk      (core_clk), \
        .core_rst_n    (core_rst_n), \
        .mpcp_time     (32'd0), \
        .m_axis_tvalid (), \
        .m_axis_tready (1'b1), \
        .m_axis_tdata  (), \
        .m_axis_tkeep  (), \
        .m_axis_tlast  (), \
        .m_axis_tuser  (), \
        .rpt_valid     (), \
        .rpt_ready     (1'b1), \
        .rpt_data      (), \
        .rpt_last      (), \
        .hclk          (hclk), \
        .hrst_n        (core_rst_n), \
        .ahb_sel       (1'b0), \
        .ahb_addr      (16'd0), \
        .ahb_trans     (2'd0), \
        .ahb_write     (1'b0), \
        .ahb_size      (3'd0), \
        .ahb_wdata     (32'd0), \
        .ahb_ready     (1'b1), \
        .ahb_readyout  (), \
        .ahb_rdata     (), \
        .ahb_resp      (), \
        .scan_clk      (1'b0), \
        .scan_en       (1'b0), \
        .test_mode     (1'b0), \
        .scan_in       (8'd0), \
        .scan_out      () \
    )

    `LOCK_SPLIT_COPY(u_early, lock_early);
    `LOCK_SPLIT_COPY(u_late, lock_late);
    `LOCK_SPLIT_COPY(u_split, lock_early);

`define LANE(copy) copy.g_lane[0].u_lane_rx
`define BUF(copy) copy.g_lane[0].u_elastic_buf

    int passed = 0;
    int failed = 0;

    // line
    // Words leave the queue one per rx edge. While it is empty the line
    // carries idles, or data bytes counting up from data_next.
    logic [9:0] words [$];
    bit         tx_rd     = 1'b0;
    bit         idle_odd  = 1'b0;
    bit         send_data = 1'b0;
    int         data_next = 0;

    function automatic void put_group(input logic [7:0] value, input bit k);
        words.push_back(encode(value, k, tx_rd));
    endfunction

    function automatic logic [9:0] next_word();
        if (words.size() != 0)
            return words.pop_front();
        if (send_data) begin
            data_next = (data_next + 1) % 128;
            return encode(8'(data_next), 1'b0, tx_rd);
        end
        idle_odd = ~idle_odd;
        return idle_odd ? encode(8'hBC, 1'b1, tx_rd) : encode(8'h50, 1'b0, tx_rd);
    endfunction

    always @(posedge rx_clk)
        code <= #(0.5) next_word();

    // pointer code as the buffer forms it
    function automatic logic [AW-1:0] addr_of(input logic [PW-1:0] pos);
        return (pos >= DEPTH) ? AW'(pos - DEPTH) : AW'(pos);
    endfunction

    function automatic logic [PW-1:0] to_gray(input logic [PW-1:0] pos);
        logic [PW-1:0] value = PW'(pos + SKIP);
        return value ^ (value >> 1);
    endfunction

    // reads
    typedef struct packed {
        longint      cycle;
        logic [10:0] entry;
        logic [5:0]  fill;
        bit          slip;
    } read_t;

    read_t  reads_early [$];
    read_t  reads_late  [$];
    read_t  reads_split [$];
    longint core_cycles = 0;
    bit     recording   = 1'b0;

    always @(posedge core_clk) begin
        core_cycles++;
        if (recording) begin
            if (`BUF(u_early).rd_valid || `BUF(u_early).rd_slip)
                reads_early.push_back('{core_cycles, `BUF(u_early).rd_entry, `BUF(u_early).rd_fill, `BUF(u_early).rd_slip});
            if (`BUF(u_late).rd_valid || `BUF(u_late).rd_slip)
                reads_late.push_back('{core_cycles, `BUF(u_late).rd_entry, `BUF(u_late).rd_fill, `BUF(u_late).rd_slip});
            if (`BUF(u_split).rd_valid || `BUF(u_split).rd_slip)
                reads_split.push_back('{core_cycles, `BUF(u_split).rd_entry, `BUF(u_split).rd_fill, `BUF(u_split).rd_slip});
        end
    end

    // The write state of the split copy must stay whole: address and Gray
    // code are those of the position.
    string torn = "";

    always @(posedge rx_clk) begin
        #1;
        if (recording && torn == "") begin
            automatic logic [PW-1:0] pos  = `BUF(u_split).wr_pos;
            automatic logic [AW-1:0] addr = `BUF(u_split).wr_addr;
            automatic logic [PW-1:0] gray = `BUF(u_split).wr_gray;
            if (addr != addr_of(pos) || gray != to_gray(pos))
                torn = $sformatf("write state torn, position %0d with address %0d and Gray code %h (expected %0d, %h)",
                                 pos, addr, gray, addr_of(pos), to_gray(pos));
        end
    end

    // writes of the split copy's buffer
    int writes = 0;

    always @(posedge rx_clk)
        if (u_split.g_lane[0].wr_valid)
            writes++;

    // split patterns
    // A set bit takes the late copy's value, a clear one the early copy's.
    typedef struct {
        string            name;
        bit               control;
        logic [1:0]       lane;
        logic [9:0]       group;
        logic [10:0]      entry;
        logic [PW-1:0]    pos;
        logic [AW-1:0]    addr;
        logic [PW-1:0]    gray;
        logic [DEPTH-1:0] slots;
    } pattern_t;

    function automatic pattern_t pattern(input int index);
        pattern_t m;
        logic [63:0] odd = 64'h5555_5555_5555_5555;
        case (index)
            0: begin
                m = '{"all early", 1'b1, '0, '0, '0, '0, '0, '0, '0};
            end
            1: begin
                m = '{"all late", 1'b1, '1, '1, '1, '1, '1, '1, '1};
            end
            2: begin
                m = '{"address ahead", 1'b0, '1, '1, '1, '0, '1, '0, '1};
            end
            3: begin
                m = '{"position ahead", 1'b0, '0, '0, '0, '1, '0, '1, '0};
            end
            4: begin
                m = '{"gray ahead", 1'b0, '0, '0, '0, '0, '0, '1, '0};
            end
            5: begin
                m = '{"bits mixed", 1'b0, odd[1:0], odd[9:0], odd[10:0], odd[PW-1:0], ~odd[AW-1:0], odd[PW-1:0],
                      odd[DEPTH-1:0]};
            end
            default: begin
                m = '{"bits mixed inverse", 1'b0, ~odd[1:0], ~odd[9:0], ~odd[10:0], ~odd[PW-1:0], odd[AW-1:0],
                      ~odd[PW-1:0], ~odd[DEPTH-1:0]};
            end
        endcase
        return m;
    endfunction

    localparam PATTERNS = 7;

    pattern_t split_with;
    event     split_slots;

    // The registers of the lane front end outside the lane reset. With the
    // write gate these are the entry flag and the falling-edge lock sample,
    // without it the write flag, which the lane reset clears.
    task automatic split_state(input pattern_t m);
`ifdef LANE_WRITE_GATE
        `LANE(u_split).entry_valid = m.lane[0] ? `LANE(u_late).entry_valid : `LANE(u_early).entry_valid;
        `LANE(u_split).lock_sample = m.lane[1] ? `LANE(u_late).lock_sample : `LANE(u_early).lock_sample;
`else
        `LANE(u_split).wr_valid = m.lane[0] ? `LANE(u_late).wr_valid : `LANE(u_early).wr_valid;
`endif
        `LANE(u_split).group    = (`LANE(u_late).group & m.group) | (`LANE(u_early).group & ~m.group);
        `LANE(u_split).wr_entry = (`LANE(u_late).wr_entry & m.entry) | (`LANE(u_early).wr_entry & ~m.entry);
        `BUF(u_split).wr_pos    = (`BUF(u_late).wr_pos & m.pos) | (`BUF(u_early).wr_pos & ~m.pos);
        `BUF(u_split).wr_addr   = (`BUF(u_late).wr_addr & m.addr) | (`BUF(u_early).wr_addr & ~m.addr);
        `BUF(u_split).wr_gray   = (`BUF(u_late).wr_gray & m.gray) | (`BUF(u_early).wr_gray & ~m.gray);
        split_with = m;
        ->split_slots;
    endtask

    for (genvar s = 0; s < DEPTH; s++) begin : g_slot
        always @(split_slots)
            `BUF(u_split).slots[s].entry = split_with.slots[s] ? `BUF(u_late).slots[s].entry : `BUF(u_early).slots[s].entry;
    end

    // comparison
    function automatic bit same_reads(ref read_t a [$], ref read_t b [$]);
        if (a.size() != b.size())
            return 1'b0;
        foreach (a[i])
            if (a[i] != b[i])
                return 1'b0;
        return 1'b1;
    endfunction

    function automatic int common_prefix(ref read_t a [$], ref read_t b [$]);
        int n = 0;
        while (n < a.size() && n < b.size() && a[n] == b[n])
            n++;
        return n;
    endfunction

    function automatic string describe(ref read_t r [$], input int i);
        if (i >= r.size())
            return "nothing";
        if (r[i].slip)
            return $sformatf("a slip at cycle %0d", r[i].cycle);
        return $sformatf("%h with fill %0d at cycle %0d", r[i].entry, r[i].fill, r[i].cycle);
    endfunction

    // Bytes 128 and up come only in the burst after the loss, each once and
    // in order.
    function automatic string second_burst(ref read_t r [$], input int count);
        int expect_value = 128;
        foreach (r[i])
            if (!r[i].slip && !r[i].entry[8] && r[i].entry[7]) begin
                if (r[i].entry[7:0] != 8'(expect_value))
                    return $sformatf("byte %0d read where %0d was due", r[i].entry[7:0], expect_value);
                expect_value++;
            end
        if (expect_value != 128 + count)
            return $sformatf("%0d of %0d bytes of the next burst read", expect_value - 128, count);
        return "";
    endfunction

    // one trial
    // The edge E is the one that steps the early copy's position from
    // target. With at_fall, lock falls around the falling edge before E
    // instead, and the split is taken just after that edge.
    task automatic trial(input int target, input bit at_fall, input pattern_t m);
        string name;
        string step;
        string problem = "";
        int    count = DEPTH + 8;
        int    near;

        step = (target == SPAN - 1) ? $sformatf("wrap %0d->0", target) : $sformatf("%0d->%0d", target, target + 1);
        name = $sformatf("%s at %s", m.name, step);
        if (at_fall)
            name = {"negedge ", name};

        // core reset, then a burst long enough to reach the target
        core_rst_n = 1'b0;
        lock_early = 1'b0;
        lock_late  = 1'b0;
        sigdet     = 1'b0;
        send_data  = 1'b0;
        words.delete();
        repeat (4) @(posedge rx_clk);
        #1 core_rst_n = 1'b1;
        repeat (8) @(posedge rx_clk);
        #0.5;
        sigdet     = 1'b1;
        lock_early = 1'b1;
        lock_late  = 1'b1;
        data_next  = 0;
        repeat (8) begin
            put_group(8'hBC, 1'b1);
            put_group(8'h50, 1'b0);
        end
        send_data = 1'b1;

        // E - 1, 1 ns after the edge
        do begin
            @(posedge rx_clk);
            #1;
        end while (!(`BUF(u_early).wr_pos == PW'(target) && u_early.g_lane[0].wr_valid));

        reads_early.delete();
        reads_late.delete();
        reads_split.delete();
        torn = "";
        if (at_fall) begin
            #2.7 lock_early = 1'b0;
            #0.6 lock_late = 1'b0;
            #0.7;
        end else begin
            #6.7 lock_early = 1'b0;
            #0.6 lock_late = 1'b0;
            #0.7;
        end
        split_state(m);
        recording = 1'b1;

        // idles while lock is low, then the next burst
        send_data = 1'b0;
        repeat (6) @(posedge rx_clk);
        #0.5;
        lock_early = 1'b1;
        lock_late  = 1'b1;
        repeat (8) begin
            put_group(8'hBC, 1'b1);
            put_group(8'h50, 1'b0);
        end
        for (int i = 0; i < count; i++)
            put_group(8'(128 + i), 1'b0);
        repeat (3 * DEPTH + 80) @(posedge rx_clk);
        recording = 1'b0;
        sigdet = 1'b0;

        // judgement
        problem = second_burst(reads_early, count);
        if (problem != "") begin
            $display("SPLIT FAIL depth %0d %s: early copy without a split: %s", DEPTH, name, problem);
            failed++;
            return;
        end
        if (!same_reads(reads_split, reads_early) && !same_reads(reads_split, reads_late)) begin
            if (common_prefix(reads_split, reads_late) > common_prefix(reads_split, reads_early)) begin
                near = common_prefix(reads_split, reads_late);
                problem = $sformatf("read %0d is %s, the late copy's %s", near, describe(reads_split, near),
                                    describe(reads_late, near));
            end else begin
                near = common_prefix(reads_split, reads_early);
                problem = $sformatf("read %0d is %s, the early copy's %s", near, describe(reads_split, near),
                                    describe(reads_early, near));
            end
            if (second_burst(reads_split, count) != "")
                problem = {problem, "; ", second_burst(reads_split, count)};
        end
        if (torn != "")
            problem = (problem == "") ? torn : {problem, "; ", torn};
        if (problem != "") begin
            $display("SPLIT FAIL depth %0d %s: %s", DEPTH, name, problem);
            failed++;
        end else begin
            if (same_reads(reads_early, reads_late))
                $display("split pass depth %0d %s: %0d reads, both copies alike", DEPTH, name, reads_split.size());
            else if (same_reads(reads_split, reads_early))
                $display("split pass depth %0d %s: %0d reads, as the early copy", DEPTH, name, reads_split.size());
            else
                $display("split pass depth %0d %s: %0d reads, as the late copy", DEPTH, name, reads_split.size());
            passed++;
        end
    endtask

    // rx_clk stops at the falling edge before E and lock falls 1 ns later,
    // in all three copies. The clock comes back 400 ns later, after the
    // drain, with lock still low or back since 200 ns. At most the one entry
    // decoded before the fall may be written then, with its pointer step.
    task automatic clock_stop_trial(input int target, input bit lock_back);
        string name;
        string problem = "";
        int    count = DEPTH + 8;
        int    written;

        name = $sformatf("rx_clk stopped at the fall before %0d->%0d, lock back after", target, target + 1);
        if (lock_back)
            name = $sformatf("rx_clk stopped at the fall before %0d->%0d, lock back while stopped", target, target + 1);
        core_rst_n = 1'b0;
        lock_early = 1'b0;
        lock_late  = 1'b0;
        sigdet     = 1'b0;
        send_data  = 1'b0;
        words.delete();
        repeat (4) @(posedge rx_clk);
        #1 core_rst_n = 1'b1;
        repeat (8) @(posedge rx_clk);
        #0.5;
        sigdet     = 1'b1;
        lock_early = 1'b1;
        lock_late  = 1'b1;
        data_next  = 0;
        repeat (8) begin
            put_group(8'hBC, 1'b1);
            put_group(8'h50, 1'b0);
        end
        send_data = 1'b1;
        do begin
            @(posedge rx_clk);
            #1;
        end while (!(`BUF(u_early).wr_pos == PW'(target) && u_early.g_lane[0].wr_valid));

        reads_split.delete();
        torn = "";
        recording = 1'b1;
        rx_pause = 400.0;
        @(negedge rx_clk);
        #1;
        lock_early = 1'b0;
        lock_late  = 1'b0;
        send_data  = 1'b0;
        written    = writes;
        if (lock_back) begin
            #200;
            lock_early = 1'b1;
            lock_late  = 1'b1;
            repeat (4) @(posedge rx_clk);
            written = writes - written;
        end else begin
            repeat (4) @(posedge rx_clk);
            written = writes - written;
            #0.5;
            lock_early = 1'b1;
            lock_late  = 1'b1;
        end
        repeat (8) begin
            put_group(8'hBC, 1'b1);
            put_group(8'h50, 1'b0);
        end
        for (int i = 0; i < count; i++)
            put_group(8'(128 + i), 1'b0);
        repeat (3 * DEPTH + 80) @(posedge rx_clk);
        recording = 1'b0;
        sigdet = 1'b0;

        problem = second_burst(reads_split, count);
        if (written > 1 && problem == "")
            problem = $sformatf("%0d writes after the fall", written);
        else if (written > 1)
            problem = {problem, "; ", $sformatf("%0d writes after the fall", written)};
        if (torn != "")
            problem = (problem == "") ? torn : {problem, "; ", torn};
        if (problem != "") begin
            $display("SPLIT FAIL depth %0d %s: %s", DEPTH, name, problem);
            failed++;
        end else begin
            $display("split pass depth %0d %s: %0d writes after the fall, %0d reads", DEPTH, name, written,
                     reads_split.size());
            passed++;
        end
    endtask

    // Steps where several bits change, the address wrap and the wrap of
    // the position, each at the rising edge with every pattern and at the
    // falling edge before it with either lock sample.
    int targets [$];

    initial begin
        #5000000;
        $fatal(1, "watchdog");
    end

    initial begin
        targets = '{7, 15};
        if (DEPTH - 1 != 7 && DEPTH - 1 != 15)
            targets.push_back(DEPTH - 1);
        targets.push_back(SPAN - 1);
        foreach (targets[t]) begin
            for (int i = 0; i < PATTERNS; i++)
                trial(targets[t], 1'b0, pattern(i));
            for (int i = 0; i < 2; i++)
                trial(targets[t], 1'b1, pattern(i));
        end
        clock_stop_trial(7, 1'b0);
        clock_stop_trial(7, 1'b1);
        $display("tb_lock_split: depth %0d, %0d trials passed, %0d failed", DEPTH, passed, failed);
        if (failed != 0)
            $fatal(1, "lock split check failed");
        $finish;
    end

endmodule
