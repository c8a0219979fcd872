// Top-level testbench of ponrx, one run per +test=NAME
`timescale 1ns / 1ps

module ponrx_tb;
    import ponrx_tb_pkg::*;

    localparam bit [15:0] ADDR_ID = 16'h0000;
    localparam bit [15:0] ADDR_STATUS = 16'h0004;

    // Inputs change 1 ns after the clock edge. Every domain clock passes a
    // mux cell at its root, and Verilator can let those flip-flops take a
    // value driven on the edge itself.
    real core_period = 8.0;
    real hclk_period = 10.0;

    logic        core_clk = 0;
    logic        core_rst_n = 1;
    logic [31:0] mpcp_time = 32'd0;
    logic        hclk = 0;
    logic        hrst_n = 1;
    logic        m_axis_tready = 0;
    logic        rpt_ready = 1;

    wire [3:0]  rx_clk;
    wire [39:0] rx_code;
    wire [3:0]  rx_sigdet;
    wire [3:0]  rx_lock;

    wire        m_axis_tvalid;
    wire [63:0] m_axis_tdata;
    wire [7:0]  m_axis_tkeep;
    wire        m_axis_tlast;
    wire [49:0] m_axis_tuser;
    wire        rpt_valid;
    wire [63:0] rpt_data;
    wire        rpt_last;

    wire        ahb_sel;
    wire [15:0] ahb_addr;
    wire [1:0]  ahb_trans;
    wire        ahb_write;
    wire [2:0]  ahb_size;
    wire [31:0] ahb_wdata;
    wire        ahb_readyout;
    wire [31:0] ahb_rdata;
    wire        ahb_resp;
    wire [7:0]  scan_out;

    ponrx dut (
        .rx_clk        (rx_clk),
        .rx_code       (rx_code),
        .rx_sigdet     (rx_sigdet),
        .rx_lock       (rx_lock),
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .mpcp_time     (mpcp_time),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tkeep  (m_axis_tkeep),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tuser  (m_axis_tuser),
        .rpt_valid     (rpt_valid),
        .rpt_ready     (rpt_ready),
        .rpt_data      (rpt_data),
        .rpt_last      (rpt_last),
        .hclk          (hclk),
        .hrst_n        (hrst_n),
        .ahb_sel       (ahb_sel),
        .ahb_addr      (ahb_addr),
        .ahb_trans     (ahb_trans),
        .ahb_write     (ahb_write),
        .ahb_size      (ahb_size),
        .ahb_wdata     (ahb_wdata),
        .ahb_ready     (ahb_readyout),
        .ahb_readyout  (ahb_readyout),
        .ahb_rdata     (ahb_rdata),
        .ahb_resp      (ahb_resp),
        .scan_clk      (1'b0),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (8'd0),
        .scan_out      (scan_out)
    );

    ponrx_lane_driver u_lane0 (.rx_clk(rx_clk[0]), .rx_code(rx_code[9:0]),   .rx_sigdet(rx_sigdet[0]), .rx_lock(rx_lock[0]));
    ponrx_lane_driver u_lane1 (.rx_clk(rx_clk[1]), .rx_code(rx_code[19:10]), .rx_sigdet(rx_sigdet[1]), .rx_lock(rx_lock[1]));
    ponrx_lane_driver u_lane2 (.rx_clk(rx_clk[2]), .rx_code(rx_code[29:20]), .rx_sigdet(rx_sigdet[2]), .rx_lock(rx_lock[2]));
    ponrx_lane_driver u_lane3 (.rx_clk(rx_clk[3]), .rx_code(rx_code[39:30]), .rx_sigdet(rx_sigdet[3]), .rx_lock(rx_lock[3]));

    ponrx_ahb_master u_ahb (
        .hclk         (hclk),
        .hrst_n       (hrst_n),
        .ahb_sel      (ahb_sel),
        .ahb_addr     (ahb_addr),
        .ahb_trans    (ahb_trans),
        .ahb_write    (ahb_write),
        .ahb_size     (ahb_size),
        .ahb_wdata    (ahb_wdata),
        .ahb_readyout (ahb_readyout),
        .ahb_rdata    (ahb_rdata),
        .ahb_resp     (ahb_resp)
    );

    ponrx_model u_model (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tkeep  (m_axis_tkeep),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tuser  (m_axis_tuser),
        .rpt_valid     (rpt_valid),
        .rpt_ready     (rpt_ready),
        .rpt_data      (rpt_data),
        .rpt_last      (rpt_last)
    );

    string     test_name = "workload";
    int        seed = 1;
    bit        verbose = 0;
    string     inject = "";
    tb_random  source;
    int        serial = 0;
    int        watchdog_cycles = 200000;
    bit        started_clocks = 0;
    int        core_edges = 0;
    bit [31:0] time_base = 32'hFFFF_F000;

    // clocks and time base
    initial begin
        wait (started_clocks);
        forever begin
            #(core_period / 2.0);
            core_clk = ~core_clk;
        end
    end

    initial begin
        wait (started_clocks);
        #(0.37);
        forever begin
            #(hclk_period / 2.0);
            hclk = ~hclk;
        end
    end

    // +inject=time presents the time base three quanta late, unknown to the
    // model, to show that the stamp check fires
    bit [31:0] time_skew = 32'd0;

    always @(posedge core_clk) begin
        if (core_edges == 0)
            u_model.edge0_ns = $realtime;
        mpcp_time <= #(1) time_base + 32'(core_edges >> 1) - time_skew;
        core_edges <= core_edges + 1;
    end

    // lanes by index

    function automatic void lane_push(int p, frame_t f);
        case (p)
            0: u_lane0.push_frame(f);
            1: u_lane1.push_frame(f);
            2: u_lane2.push_frame(f);
            default: u_lane3.push_frame(f);
        endcase
        u_model.add_frame(f);
    endfunction

    function automatic void lane_gap(int p, int idles);
        case (p)
            0: u_lane0.set_gap(idles);
            1: u_lane1.set_gap(idles);
            2: u_lane2.set_gap(idles);
            default: u_lane3.set_gap(idles);
        endcase
    endfunction

    function automatic bit lane_busy(int p);
        case (p)
            0: return u_lane0.busy();
            1: return u_lane1.busy();
            2: return u_lane2.busy();
            default: return u_lane3.busy();
        endcase
    endfunction

    task automatic lane_edges(int p, int count);
        case (p)
            0: u_lane0.wait_edges(count);
            1: u_lane1.wait_edges(count);
            2: u_lane2.wait_edges(count);
            default: u_lane3.wait_edges(count);
        endcase
    endtask

    // A frame cut other than the one a test aims at is a frame just begun,
    // which may vanish or be counted as a preamble or lane-reset discard.
    task automatic lane_down(int p, bit with_sigdet, frame_t aimed = null);
        frame_t cut;
        case (p)
            0: u_lane0.lock_down(with_sigdet, cut);
            1: u_lane1.lock_down(with_sigdet, cut);
            2: u_lane2.lock_down(with_sigdet, cut);
            default: u_lane3.lock_down(with_sigdet, cut);
        endcase
        if (cut != null && cut != aimed)
            u_model.force_outcome(cut, 0, 0, MASK_NONE | (1 << REASON_CRC8) | (1 << REASON_LANE_RESET));
    endtask

    // lock lost just after edge cut_edge counted from the edge that captured the /S/ of f
    task automatic lane_down_at(int p, frame_t f, int cut_edge, bit with_sigdet);
        frame_t cut;
        bit late;
        case (p)
            0: u_lane0.lock_down_at(f.start_edge + cut_edge, with_sigdet, cut, late);
            1: u_lane1.lock_down_at(f.start_edge + cut_edge, with_sigdet, cut, late);
            2: u_lane2.lock_down_at(f.start_edge + cut_edge, with_sigdet, cut, late);
            default: u_lane3.lock_down_at(f.start_edge + cut_edge, with_sigdet, cut, late);
        endcase
        if (late)
            fail($sformatf("lane %0d reached edge %0d after /S/ before its lock loss was set up", p, cut_edge));
        if (cut != null && cut != f)
            u_model.force_outcome(cut, 0, 0, MASK_NONE | (1 << REASON_CRC8) | (1 << REASON_LANE_RESET));
    endtask

    task automatic lane_sends_while_down(int p, bit on);
        case (p)
            0: u_lane0.send_while_down = on;
            1: u_lane1.send_while_down = on;
            2: u_lane2.send_while_down = on;
            default: u_lane3.send_while_down = on;
        endcase
    endtask

    task automatic lane_skew(int p, real amount);
        case (p)
            0: u_lane0.skew(amount);
            1: u_lane1.skew(amount);
            2: u_lane2.skew(amount);
            default: u_lane3.skew(amount);
        endcase
    endtask

    task automatic lane_up(int p, real stretch, int offset, int lock_delay, int idles, bit raise_sigdet);
        case (p)
            0: u_lane0.burst_up(stretch, offset, lock_delay, idles, raise_sigdet);
            1: u_lane1.burst_up(stretch, offset, lock_delay, idles, raise_sigdet);
            2: u_lane2.burst_up(stretch, offset, lock_delay, idles, raise_sigdet);
            default: u_lane3.burst_up(stretch, offset, lock_delay, idles, raise_sigdet);
        endcase
    endtask

    task automatic lanes_start();
        real phase[4] = '{1.3, 3.1, 5.7, 7.2};
        u_lane0.start_clock(core_period, phase[0] * core_period / 8.0);
        u_lane1.start_clock(core_period, phase[1] * core_period / 8.0);
        u_lane2.start_clock(core_period, phase[2] * core_period / 8.0);
        u_lane3.start_clock(core_period, phase[3] * core_period / 8.0);
    endtask

    task automatic all_lanes_up();
        int offset[4];
        int delay[4];
        for (int p = 0; p < 4; p++) begin
            offset[p] = source.range(0, 9);
            delay[p] = source.range(0, 2);
        end
        fork
            lane_up(0, 0.0, offset[0], delay[0], 16, 1);
            lane_up(1, 0.0, offset[1], delay[1], 16, 1);
            lane_up(2, 0.0, offset[2], delay[2], 16, 1);
            lane_up(3, 0.0, offset[3], delay[3], 16, 1);
        join
    endtask

    // failures

    function automatic void fail(string message);
        u_model.fail(message);
    endfunction

    task automatic finish_run();
        u_model.close_stamps();
        $display("FIGURE cycles %0d", core_edges);
        if (u_model.errors > 0) begin
            $display("BENCH FAIL %s (%0d errors)", u_model.first_error, u_model.errors);
            $error("bench failed");
            $finish;
        end
        $display("BENCH PASS");
        $finish;
    endtask

    initial begin
        wait (started_clocks);
        repeat (watchdog_cycles)
            @(posedge core_clk);
        $display("FIGURE cycles %0d", core_edges);
        $display("BENCH FAIL watchdog after %0d core cycles in %s", watchdog_cycles, test_name);
        $error("watchdog");
        $finish;
    end

    // outputs in reset

    // The stream and REPORT outputs are reset with the pin, not one edge
    // later, and the bus side answers ready and OKAY while hrst_n is low.
    always @(negedge core_rst_n) begin
        #(0.2);
        if (started_clocks && (m_axis_tvalid !== 1'b0 || rpt_valid !== 1'b0))
            fail("tvalid or rpt_valid did not fall with core_rst_n");
    end

    always @(posedge hclk)
        if (started_clocks && hrst_n === 1'b0 && (ahb_readyout !== 1'b1 || ahb_resp !== 1'b0))
            fail("ahb_readyout or ahb_resp not at their reset values while hrst_n is low");

    // AHB access

    bit ahb_busy = 0;

    task automatic ahb_transfer(bit write, bit [15:0] addr, bit [2:0] size, bit [31:0] wdata,
                                output bit [31:0] rdata, output int result);
        while (ahb_busy)
            @(posedge hclk);
        ahb_busy = 1;
        u_ahb.transfer(write, addr, size, wdata, rdata, result);
        ahb_busy = 0;
        if (result == AHB_HUNG)
            fail($sformatf("AHB access to %h never completed", addr));
    endtask

    task automatic ahb_read_word(bit [15:0] addr, output bit [31:0] rdata);
        int result;
        ahb_transfer(0, addr, 3'd2, 32'd0, rdata, result);
        if (result != AHB_OKAY)
            fail($sformatf("AHB read of %h ended with response %0d", addr, result));
    endtask

    task automatic ahb_write_word(bit [15:0] addr, bit [31:0] wdata);
        int result;
        bit [31:0] unused;
        ahb_transfer(1, addr, 3'd2, wdata, unused, result);
        if (result != AHB_OKAY)
            fail($sformatf("AHB write of %h ended with response %0d", addr, result));
    endtask

    task automatic ahb_expect(bit [15:0] addr, bit [31:0] expected, bit [31:0] mask, string what);
        bit [31:0] value;
        ahb_read_word(addr, value);
        if ((value & mask) != (expected & mask))
            fail($sformatf("%s: read %h from %h, expected %h", what, value, addr, expected & mask));
    endtask

    // resets at their minimum lengths

    task automatic core_reset(int cycles);
        @(posedge core_clk);
        core_rst_n <= #(1) 0;
        repeat (cycles)
            @(posedge core_clk);
        core_rst_n <= #(1) 1;
    endtask

    // the pin moved at any time, not on a core edge
    task automatic core_reset_async(real delay, int cycles);
        #(delay);
        core_rst_n = 0;
        #(real'(cycles) * core_period);
        core_rst_n = 1;
    endtask

    task automatic ahb_reset(int cycles);
        @(posedge hclk);
        hrst_n <= #(1) 0;
        repeat (cycles)
            @(posedge hclk);
        hrst_n <= #(1) 1;
    endtask

    task automatic wait_core(int cycles);
        repeat (cycles)
            @(posedge core_clk);
    endtask

    task automatic wait_init_done();
        bit [31:0] status;
        for (int i = 0; i < 200; i++) begin
            ahb_read_word(ADDR_STATUS, status);
            if (status[0])
                return;
            wait_core(20);
        end
        fail("init_done never rose");
    endtask

    // context and counters

    function automatic bit [15:0] ctx_addr(int entry);
        return 16'h1000 + 16'(8 * entry);
    endfunction

    function automatic bit [15:0] count_addr(int entry);
        return 16'h2000 + 16'(8 * entry);
    endfunction

    function automatic bit [15:0] port_count_addr(int p, int i);
        return 16'h0100 + 16'(64 * p + 4 * i);
    endfunction

    task automatic program_llid(int p, bit [14:0] llid, bit enable, int limit);
        int entry = p * 128 + int'(llid[6:0]);
        ahb_write_word(ctx_addr(entry), {9'd0, 7'(limit), enable, llid});
        u_model.set_context(entry, llid, enable, limit);
    endtask

    // LLIDs of each port, kept off index 127
    bit [14:0] llids[4][$];

    task automatic program_llids(int per_port, int limit);
        for (int p = 0; p < 4; p++) begin
            llids[p].delete();
            for (int n = 0; n < per_port; n++) begin
                bit [14:0] value;
                // pairs of neighbouring indices share a group of the search
                value = {8'(source.next()), 7'((n / 2) * 37 + p * 5 + 3 + (n % 2))};
                llids[p].push_back(value);
                program_llid(p, value, 1, limit);
            end
        end
    endtask

    // context and counter entry that no frame reaches
    localparam int TEST_ENTRY = 90;

    int base_port[4][12];
    bit [31:0] base_low[512];
    bit [31:0] base_high[512];
    int used_entries[$];

    task automatic clear_baseline();
        for (int p = 0; p < 4; p++)
            for (int i = 0; i < 12; i++)
                base_port[p][i] = 0;
        for (int e = 0; e < 512; e++) begin
            base_low[e] = 32'd0;
            base_high[e] = 32'd0;
        end
        u_model.new_accounts();
    endtask

    function automatic void use_entry(int entry);
        foreach (used_entries[i])
            if (used_entries[i] == entry)
                return;
        used_entries.push_back(entry);
    endfunction

    task automatic use_all_llids();
        for (int p = 0; p < 4; p++) begin
            for (int n = 0; n < llids[p].size(); n++)
                use_entry(p * 128 + int'(llids[p][n][6:0]));
            use_entry(p * 128 + 127);
        end
    endtask

    // read the counters as the start of a new account
    task automatic snapshot_counters();
        bit [31:0] value;
        for (int p = 0; p < 4; p++)
            for (int i = 0; i < 12; i++) begin
                ahb_read_word(port_count_addr(p, i), value);
                base_port[p][i] = int'(value[15:0]);
            end
        foreach (used_entries[n]) begin
            ahb_read_word(count_addr(used_entries[n]), base_low[used_entries[n]]);
            ahb_read_word(count_addr(used_entries[n]) + 16'd4, base_high[used_entries[n]]);
        end
        u_model.new_accounts();
    endtask

    task automatic check_counters();
        bit [31:0] value;
        u_model.close_accounts();
        for (int p = 0; p < 4; p++) begin
            int sum = 0;
            for (int i = 0; i < 12; i++) begin
                int delta;
                ahb_read_word(port_count_addr(p, i), value);
                if (value[31:16] != 0)
                    fail($sformatf("port %0d counter %0d has upper bits %h", p, i, value[31:16]));
                delta = int'(16'(value[15:0] - 16'(base_port[p][i])));
                if (verbose)
                    $display("port %0d counter %0d moved by %0d, model %0d to %0d", p, i, delta,
                             u_model.count_min[p][i], u_model.count_max[p][i]);
                if (i <= 8)
                    sum += delta;
                if (delta < u_model.count_min[p][i] || delta > u_model.count_max[p][i])
                    fail($sformatf("port %0d counter %0d moved by %0d, expected %0d to %0d",
                                   p, i, delta, u_model.count_min[p][i], u_model.count_max[p][i]));
            end
            if (sum < u_model.discard_min[p] || sum > u_model.discard_max[p])
                fail($sformatf("port %0d discards add up to %0d, expected %0d to %0d",
                               p, sum, u_model.discard_min[p], u_model.discard_max[p]));
        end
        foreach (used_entries[n]) begin
            int entry = used_entries[n];
            int committed, octets, low_disc, high_disc;
            bit [31:0] low, high;
            int got_committed, got_discarded;
            u_model.entry_expected(entry, committed, octets, low_disc, high_disc);
            ahb_read_word(count_addr(entry), low);
            ahb_read_word(count_addr(entry) + 16'd4, high);
            got_committed = int'(20'(low[19:0] - base_low[entry][19:0]));
            got_discarded = int'(12'(low[31:20] - base_low[entry][31:20]));
            if (got_committed != committed)
                fail($sformatf("entry %0d counted %0d frames committed, expected %0d", entry, got_committed, committed));
            if (high - base_high[entry] != 32'(octets))
                fail($sformatf("entry %0d counted %0d octets, expected %0d", entry, high - base_high[entry], octets));
            if (got_discarded < low_disc || got_discarded > high_disc)
                fail($sformatf("entry %0d counted %0d discards, expected %0d to %0d",
                               entry, got_discarded, low_disc, high_disc));
        end
    endtask

    // frames

    function automatic frame_t new_frame(int p, bit [15:0] llid, int length);
        frame_t f = new();
        serial++;
        f.serial = serial;
        f.port = p;
        f.llid = llid;
        f.fill(source, length);
        return f;
    endfunction

    function automatic bit [15:0] any_llid(int p);
        bit [14:0] value = llids[p][source.range(0, llids[p].size() - 1)];
        return {source.chance(50) ? 1'b1 : 1'b0, value};
    endfunction

    int report_share = 0;

    function automatic frame_t mixed_frame(int p, int longest);
        int pick = source.range(0, 99);
        if (pick >= 100 - report_share)
            return new_report(p);
        if (pick < 5)
            return new_frame(p, {source.chance(50) ? 1'b1 : 1'b0, 15'h7FFF}, source.range(64, 200));
        if (pick < 20)
            return new_frame(p, any_llid(p), 64);
        return new_frame(p, any_llid(p), source.range(64, longest));
    endfunction

    // Each lane keeps one frame ahead while traffic_on is set.
    bit traffic_on[4] = '{0, 0, 0, 0};
    int traffic_longest = 1518;

    // +inject=fcs corrupts the fifth frame of lane 0 on the line only, to
    // show that a lost frame fails the run
    task automatic traffic(int p);
        int count = 0;
        while (traffic_on[p]) begin
            if (!lane_busy(p)) begin
                frame_t f = mixed_frame(p, traffic_longest);
                count++;
                if (inject == "fcs" && p == 0 && count == 5)
                    f.line_error = 1;
                lane_push(p, f);
            end
            wait_core(8);
        end
    endtask

    task automatic traffic_start();
        for (int i = 0; i < 4; i++) begin
            automatic int p = i;
            traffic_on[p] = 1;
            fork
                traffic(p);
            join_none
        end
    endtask

    task automatic traffic_stop();
        for (int p = 0; p < 4; p++)
            traffic_on[p] = 0;
    endtask

    // Wait until every lane has sent its frames and the outputs are idle.
    task automatic quiesce();
        int idle = 0;
        traffic_stop();
        m_axis_tready <= #(1) 1;
        rpt_ready <= #(1) 1;
        for (int i = 0; i < 40000 && idle < 400; i++) begin
            @(posedge core_clk);
            if (lane_busy(0) || lane_busy(1) || lane_busy(2) || lane_busy(3) ||
                m_axis_tvalid || rpt_valid || !u_model.all_quiet())
                idle = 0;
            else
                idle++;
        end
        if (idle < 400)
            fail("the design did not go quiet");
    endtask

    // wait for idle outputs without stopping the lanes
    task automatic drain_outputs();
        int idle = 0;
        m_axis_tready <= #(1) 1;
        rpt_ready <= #(1) 1;
        for (int i = 0; i < 20000 && idle < 300; i++) begin
            @(posedge core_clk);
            if (m_axis_tvalid || rpt_valid || !u_model.all_quiet())
                idle = 0;
            else
                idle++;
        end
        if (idle < 300)
            fail("the outputs did not go idle");
        u_model.settle();
    endtask

    task automatic wait_frame_end(frame_t f);
        while (!f.ended && !f.cut)
            @(posedge core_clk);
    endtask

    task automatic wait_frame_start(frame_t f);
        while (!f.started && !f.cut)
            @(posedge core_clk);
    endtask

    task automatic wait_delivered(frame_t f, int limit);
        for (int i = 0; i < limit && !f.delivered; i++)
            @(posedge core_clk);
        if (!f.delivered)
            fail($sformatf("serial %0d not delivered within %0d cycles", f.serial, limit));
    endtask

    function automatic int cycle_of(real t);
        return int'($floor((t - u_model.edge0_ns) / core_period));
    endfunction

    // common start: resets at minimum length from whatever state the design holds
    task automatic start_up(int per_port, int limit);
        started_clocks = 1;
        lanes_start();
        fork
            core_reset(16);
            ahb_reset(4);
        join
        wait_core(4);
        wait_init_done();
        clear_baseline();
        program_llids(per_port, limit);
        use_all_llids();
        all_lanes_up();
    endtask

    // workload run

    bit measuring = 0;
    bit ready_log[$];
    bit transfer_log[$];
    int measure_from = 0;

    always @(posedge core_clk)
        if (measuring) begin
            ready_log.push_back(m_axis_tready);
            transfer_log.push_back(m_axis_tvalid && m_axis_tready);
        end

    // Transfers and cycles over the cycles in which every port holds a frame
    // that has been complete for 200 cycles and is not yet fully sent.
    task automatic drain_window(output int cycles, output int transfers);
        int covered[4][$];
        int length = ready_log.size();
        cycles = 0;
        transfers = 0;
        for (int p = 0; p < 4; p++)
            for (int c = 0; c <= length; c++)
                covered[p].push_back(0);
        foreach (u_model.accounted[i]) begin
            frame_t f = u_model.accounted[i];
            int from, to;
            if (!f.delivered || f.uncounted)
                continue;
            from = cycle_of(f.end_time) + 200 - measure_from;
            to = f.done_cycle - measure_from;
            if (from < 0)
                from = 0;
            if (to >= length)
                to = length - 1;
            if (from > to)
                continue;
            covered[f.port][from]++;
            covered[f.port][to + 1]--;
        end
        for (int p = 0; p < 4; p++)
            for (int c = 1; c <= length; c++)
                covered[p][c] += covered[p][c - 1];
        for (int c = 0; c < length; c++)
            if (ready_log[c] && covered[0][c] > 0 && covered[1][c] > 0 && covered[2][c] > 0 && covered[3][c] > 0) begin
                cycles++;
                transfers += transfer_log[c];
            end
    endtask

    task automatic report_drain();
        int cycles;
        int transfers;
        drain_window(cycles, transfers);
        $display("drain window %0d cycles, %0d transfers", cycles, transfers);
        if (cycles < 500)
            fail($sformatf("drain window of %0d cycles is too short to measure", cycles));
        else
            $display("FIGURE drain_beats_per_cycle %.3f", real'(transfers) / real'(cycles));
    endtask

    function automatic int complete_frames(int p);
        int count = 0;
        foreach (u_model.accounted[i]) begin
            frame_t f = u_model.accounted[i];
            if (f.port == p && f.ended && f.may_deliver && !f.delivered &&
                cycle_of(f.end_time) + 200 <= core_edges)
                count++;
        end
        return count;
    endfunction

    // Drain of four ports backlogged with 64-byte frames on two LLID indices
    // each, which must reach one beat per cycle. Every second pick of a port
    // wraps round to the lower index, found by the search over all bits.
    task automatic group_drain(bit [6:0] lower, bit [6:0] upper, string figure);
        int cycles;
        int transfers;
        frame_t last[4];
        for (int p = 0; p < 4; p++) begin
            program_llid(p, {8'(8'hA0 + p), lower}, 1, 127);
            program_llid(p, {8'(8'hB0 + p), upper}, 1, 127);
            use_entry(p * 128 + int'(lower));
            use_entry(p * 128 + int'(upper));
        end
        m_axis_tready <= #(1) 0;
        for (int n = 0; n < 12; n++)
            for (int p = 0; p < 4; p++) begin
                last[p] = new_frame(p, (n % 2 == 0) ? {1'b0, 8'(8'hA0 + p), lower} : {1'b0, 8'(8'hB0 + p), upper}, 64);
                lane_push(p, last[p]);
            end
        for (int p = 0; p < 4; p++)
            wait_frame_end(last[p]);
        wait_core(250);

        ready_log.delete();
        transfer_log.delete();
        @(posedge core_clk);
        measure_from = core_edges + 1;
        measuring = 1;
        m_axis_tready <= #(1) 1;
        wait_core(800);
        measuring = 0;
        drain_window(cycles, transfers);
        $display("short frame drain at indices %0d and %0d: window %0d cycles, %0d transfers",
                 lower, upper, cycles, transfers);
        if (cycles < 300)
            fail($sformatf("short frame drain window of %0d cycles is too short to measure", cycles));
        else
            $display("FIGURE %s %.3f", figure, real'(transfers) / real'(cycles));
        if (transfers != cycles)
            fail($sformatf("short frame drain at indices %0d and %0d of %0d transfers in %0d cycles is below one beat per cycle",
                           lower, upper, transfers, cycles));
    endtask

    // Frames back to back at the shortest gap on every lane, so that each
    // frame's stamp and close meet the next frame's start as early as the
    // line allows.
    task automatic short_gap_burst();
        frame_t last[4];
        m_axis_tready <= #(1) 1;
        for (int p = 0; p < 4; p++)
            lane_gap(p, 3);
        for (int n = 0; n < 24; n++)
            for (int p = 0; p < 4; p++) begin
                last[p] = new_frame(p, any_llid(p), source.range(64, 100));
                lane_push(p, last[p]);
            end
        for (int p = 0; p < 4; p++)
            wait_frame_end(last[p]);
        for (int p = 0; p < 4; p++)
            lane_gap(p, 6);
        drain_outputs();
    endtask

    task automatic test_workload();
        start_up(8, 127);
        m_axis_tready <= #(1) 0;
        traffic_start();
        wait_core(4500);
        for (int i = 0; i < 20000; i++) begin
            wait_core(16);
            if (complete_frames(0) >= 2 && complete_frames(1) >= 2 &&
                complete_frames(2) >= 2 && complete_frames(3) >= 2)
                break;
        end
        @(posedge core_clk);
        measure_from = core_edges + 1;
        measuring = 1;
        m_axis_tready <= #(1) 1;
        wait_core(6000);
        traffic_stop();
        quiesce();
        measuring = 0;
        report_drain();
        group_drain(7'd2, 7'd6, "short_drain_beats_per_cycle");

        // The wrap to index 94 is searched through the top of group 5, whose
        // first-bit logic no other run reaches.
        quiesce();
        group_drain(7'd94, 7'd95, "short_drain_group5_beats_per_cycle");
        short_gap_burst();
        quiesce();
        check_counters();
    endtask

    // single port run

    task automatic test_single_port();
        frame_t first, second, third;
        int bubbles_before;
        start_up(2, 127);
        m_axis_tready <= #(1) 0;
        first = new_frame(1, any_llid(1), 1518);
        second = new_frame(1, any_llid(1), 1518);
        third = new_frame(1, any_llid(1), 64);
        lane_push(1, first);
        lane_push(1, second);
        lane_push(1, third);
        wait_frame_end(third);
        wait_core(200);
        m_axis_tready <= #(1) 1;
        traffic_longest = 1518;
        traffic_on[1] = 1;
        fork
            traffic(1);
        join_none
        wait_delivered(third, 2000);
        for (int i = 0; i < 3000; i++) begin
            @(posedge core_clk);
            m_axis_tready <= #(1) source.chance(85);
        end
        traffic_on[1] = 0;
        drain_outputs();
        if (!first.delivered || !second.delivered)
            fail("a backlogged 1518-byte frame did not come out");

        // longest frames back to back with the output always ready, so that
        // the bank being read keeps the write-behind buffer filling
        bubbles_before = u_model.bubbles;
        m_axis_tready <= #(1) 0;
        for (int i = 0; i < 9; i++) begin
            frame_t f = new_frame(1, any_llid(1), 1518);
            while (lane_busy(1))
                @(posedge core_clk);
            lane_push(1, f);
            if (i == 1) begin
                wait_frame_end(f);
                wait_core(100);
                m_axis_tready <= #(1) 1;
            end
        end
        quiesce();
        $display("stream bubbles inside frames of one port: %0d", u_model.bubbles - bubbles_before);
        check_counters();
    endtask

    // errors run

    task automatic error_sequence(int p, bit [14:0] good, bit [14:0] other, bit [14:0] disabled);
        frame_t f;
        int fault_list[6] = '{FAULT_K_IN_FRAME, FAULT_BAD_CODE, FAULT_CRC8, FAULT_PREAMBLE, FAULT_FCS, FAULT_NONE};
        frame_t last;

        lane_push(p, new_frame(p, {1'b0, good}, 100));
        lane_push(p, new_frame(p, {1'b0, good}, 60));
        lane_push(p, new_frame(p, {1'b1, good}, 1530));
        foreach (fault_list[i]) begin
            f = new_frame(p, {1'b0, good}, source.range(64, 200));
            f.fault = fault_list[i];
            f.fault_at = source.range(0, 63);
            if (f.fault == FAULT_FCS)
                f.data[f.data.size() - 1] ^= 8'h20;
            lane_push(p, f);
        end
        lane_push(p, new_frame(p, {1'b0, other}, 80));
        lane_push(p, new_frame(p, {1'b0, disabled}, 80));
        last = new_frame(p, {1'b0, good}, 64);
        lane_push(p, last);
        wait_frame_end(last);
    endtask

    // Fill a port with exactly 64 cells while the output is held, then send
    // a frame that cannot fit.
    task automatic capacity_probe(int p, bit [14:0] llid);
        frame_t fill[3];
        frame_t over;
        fill[0] = new_frame(p, {1'b0, llid}, 1518);
        fill[1] = new_frame(p, {1'b0, llid}, 1518);
        fill[2] = new_frame(p, {1'b0, llid}, 1016);
        over = new_frame(p, {1'b0, llid}, 1518);
        foreach (fill[i])
            lane_push(p, fill[i]);
        lane_push(p, over);
        wait_frame_start(over);
        u_model.force_outcome(over, 0, 0, 1 << REASON_NO_BUFFER);
        foreach (fill[i])
            if (!fill[i].must_deliver)
                fail($sformatf("probe frame %0d of port %0d was not expected to fit", i, p));
        wait_frame_end(over);
    endtask

    task automatic depth_probe(int p, bit [14:0] llid);
        frame_t f[6];
        for (int i = 0; i < 6; i++) begin
            f[i] = new_frame(p, {1'b0, llid}, 64);
            lane_push(p, f[i]);
        end
        // two frames can be picked ahead of a held output
        for (int i = 4; i < 6; i++) begin
            wait_frame_start(f[i]);
            u_model.force_outcome(f[i], 0, 0, 1 << REASON_DEPTH);
        end
        wait_frame_end(f[5]);
    endtask

    task automatic test_errors();
        bit [14:0] limited[4];
        start_up(1, 127);
        for (int p = 0; p < 4; p++) begin
            program_llid(p, 15'h0105 + 15'(p), 1, 127);
            program_llid(p, 15'h0211 + 15'(p), 0, 127);
            limited[p] = 15'h0340 + 15'(p);
            program_llid(p, limited[p], 1, 2);
            use_entry(p * 128 + 5 + p);
            use_entry(p * 128 + 17 + p);
            use_entry(p * 128 + 64 + p);
        end
        m_axis_tready <= #(1) 1;
        fork
            error_sequence(0, llids[0][0], 15'h0405, 15'h0211);
            error_sequence(1, llids[1][0], 15'h0406, 15'h0212);
            error_sequence(2, llids[2][0], 15'h0407, 15'h0213);
            error_sequence(3, llids[3][0], 15'h0408, 15'h0214);
        join
        drain_outputs();

        // depth limit with the output held
        m_axis_tready <= #(1) 0;
        fork
            depth_probe(0, limited[0]);
            depth_probe(1, limited[1]);
            depth_probe(2, limited[2]);
            depth_probe(3, limited[3]);
        join
        wait_core(200);
        drain_outputs();

        // buffer overflow with the output held
        m_axis_tready <= #(1) 0;
        fork
            capacity_probe(0, llids[0][0]);
            capacity_probe(1, llids[1][0]);
            capacity_probe(2, llids[2][0]);
            capacity_probe(3, llids[3][0]);
        join
        wait_core(200);
        m_axis_tready <= #(1) 1;
        for (int p = 0; p < 4; p++)
            lane_push(p, new_frame(p, {1'b0, llids[p][0]}, 500));
        quiesce();
        check_counters();
    endtask

    // report run

    function automatic frame_t new_report(int p);
        frame_t f = new();
        serial++;
        f.serial = serial;
        f.port = p;
        f.llid = any_llid(p);
        f.fill_report(source);
        return f;
    endfunction

    task automatic report_sequence(int p);
        frame_t r[8];
        for (int i = 0; i < 8; i++)
            r[i] = new_report(p);

        // held output: the first record waits, the next two find it busy
        r[0].must_deliver = 1;
        lane_push(p, r[0]);
        lane_push(p, new_frame(p, any_llid(p), 120));
        lane_push(p, r[1]);
        lane_push(p, r[2]);
        lane_push(p, new_frame(p, any_llid(p), 64));
        wait_frame_end(r[2]);
        wait_core(300);
    endtask

    task automatic report_sequence_free(int p);
        frame_t r;
        for (int i = 0; i < 3; i++) begin
            r = new_report(p);
            r.must_deliver = 1;
            lane_push(p, r);
            lane_push(p, new_frame(p, any_llid(p), 200));
        end
        wait_frame_end(r);
        for (int i = 0; i < 4; i++) begin
            lane_push(p, new_report(p));
            lane_push(p, new_frame(p, any_llid(p), 64));
        end
    endtask

    task automatic test_report();
        frame_t r;
        start_up(2, 127);
        m_axis_tready <= #(1) 1;
        rpt_ready <= #(1) 0;
        fork
            report_sequence(0);
            report_sequence(1);
            report_sequence(2);
            report_sequence(3);
        join

        // two REPORTs of each port were dropped
        for (int p = 0; p < 4; p++)
            for (int i = 0; i < u_model.reports[p].size(); i++)
                if (!u_model.reports[p][i].must_deliver)
                    u_model.reports[p][i].may_deliver = 0;
        rpt_ready <= #(1) 1;
        wait_core(200);
        for (int p = 0; p < 4; p++)
            if (u_model.reports[p].size() != 2)
                fail($sformatf("port %0d holds %0d REPORTs after the first record", p, u_model.reports[p].size()));

        // free flow, then a toggling rpt_ready
        fork
            report_sequence_free(0);
            report_sequence_free(1);
            report_sequence_free(2);
            report_sequence_free(3);
        join
        for (int i = 0; i < 2500; i++) begin
            @(posedge core_clk);
            rpt_ready <= #(1) source.chance(30);
        end
        quiesce();
        check_counters();
    endtask

    // collide run

    int latency = 24;

    // one trial: a queue of depth frames, one more frame, and tready raised
    // offset cycles from the expected commit of the last
    task automatic collide_trial(int p, bit [14:0] llid, int depth, int offset, bit at_limit);
        frame_t f[$];
        frame_t last;
        m_axis_tready <= #(1) 0;
        for (int i = 0; i < depth; i++) begin
            f.push_back(new_frame(p, {1'b0, llid}, 64));
            lane_push(p, f[i]);
        end
        last = new_frame(p, {1'b0, llid}, 64);
        lane_push(p, last);
        wait_frame_end(last);
        repeat (latency + offset)
            @(posedge core_clk);
        m_axis_tready <= #(1) 1;
        foreach (f[i])
            wait_delivered(f[i], 2000);
        if (!at_limit)
            wait_delivered(last, 2000);
        wait_core(40);
    endtask

    task automatic clear_sweep(int p, bit [14:0] llid);
        int entry = p * 128 + int'(llid[6:0]);
        frame_t f;
        frame_t sent[$];
        for (int step = 0; step < 86; step++) begin
            int clear_from, clear_to, read_from, read_to;
            int low_bound, high_bound;
            bit [31:0] value;
            f = new_frame(p, {1'b0, llid}, 64);
            lane_push(p, f);
            sent.push_back(f);
            wait_frame_end(f);
            wait_core(step);
            clear_from = core_edges;
            ahb_write_word(count_addr(entry), 32'd0);
            clear_to = core_edges;
            wait_core(30);
            read_from = core_edges;
            ahb_read_word(count_addr(entry), value);
            read_to = core_edges;

            // frames that surely count after the clear, and those that may
            low_bound = 0;
            high_bound = 0;
            foreach (sent[i]) begin
                int end_cycle = cycle_of(sent[i].end_time);
                bit first_known = sent[i].delivered;
                if (end_cycle >= clear_to && first_known && sent[i].first_cycle <= read_from)
                    low_bound++;
                if ((!first_known || sent[i].first_cycle >= clear_from) && end_cycle <= read_to)
                    high_bound++;
            end
            if (int'(value[19:0]) < low_bound || int'(value[19:0]) > high_bound)
                fail($sformatf("counter of entry %0d read %0d after a clear %0d cycles past a frame end, expected %0d to %0d",
                               entry, value[19:0], step, low_bound, high_bound));
        end
    endtask

    // Runts counted while the runt counter is cleared at every offset from a
    // frame end. The discard follows the end within the pipeline latency.
    task automatic port_clear_sweep(int p, bit [14:0] llid);
        frame_t f;
        frame_t sent[$];
        int reach = latency + 8;
        for (int step = 0; step < 86; step++) begin
            int clear_from, clear_to, read_from, read_to;
            int low_bound, high_bound;
            bit [31:0] value;
            f = new_frame(p, {1'b0, llid}, 60);
            f.uncounted = 1;
            lane_push(p, f);
            sent.push_back(f);
            wait_frame_end(f);
            wait_core(step);
            clear_from = core_edges;
            ahb_write_word(port_count_addr(p, 3), 32'd0);
            clear_to = core_edges;
            wait_core(30);
            read_from = core_edges;
            ahb_read_word(port_count_addr(p, 3), value);
            read_to = core_edges;
            low_bound = 0;
            high_bound = 0;
            foreach (sent[i]) begin
                int end_cycle = cycle_of(sent[i].end_time);
                if (end_cycle >= clear_to && end_cycle + reach <= read_from)
                    low_bound++;
                if (end_cycle + reach >= clear_from && end_cycle <= read_to)
                    high_bound++;
            end
            if (int'(value) < low_bound || int'(value) > high_bound)
                fail($sformatf("runt counter of port %0d read %0d after a clear %0d cycles past a frame end, expected %0d to %0d",
                               p, value, step, low_bound, high_bound));
        end
    endtask

    task automatic context_sweep(int p, bit [14:0] llid);
        int entry = p * 128 + int'(llid[6:0]);
        frame_t f;
        for (int step = 0; step < 86; step += 2) begin
            f = new_frame(p, {1'b0, llid}, 64);
            lane_push(p, f);
            wait_frame_end(f);
            wait_core(step);
            program_llid(p, llid, 1, (step % 4 == 0) ? 126 : 127);
        end
        wait_core(200);
        ahb_expect(ctx_addr(entry), {9'd0, 7'd126, 1'b1, llid}, 32'hFFFF_FFFF, "context low word after the sweep");
    endtask

    task automatic collide_sequence();
        frame_t f;
        int start;

        // latency from frame end to its first beat with the output free
        m_axis_tready <= #(1) 1;
        f = new_frame(0, {1'b0, llids[0][0]}, 64);
        lane_push(0, f);
        wait_frame_end(f);
        start = core_edges;
        wait_delivered(f, 2000);
        latency = f.first_cycle - cycle_of(f.end_time);
        $display("frame end to first beat: %0d cycles", latency);

        for (int offset = -12; offset <= 12; offset += 2)
            collide_trial(0, llids[0][0], 0, offset, 0);
        for (int offset = -12; offset <= 12; offset++)
            collide_trial(0, llids[0][0], 1, offset, 0);
        for (int offset = -12; offset <= 12; offset += 2)
            collide_trial(1, llids[1][1], 2, offset, 1);
        m_axis_tready <= #(1) 1;
    endtask

    bit [31:0] port_count_after_sweep = 32'd0;

    task automatic test_collide();
        start_up(2, 127);
        program_llid(1, llids[1][1], 1, 2);
        fork
            collide_sequence();
            begin
                clear_sweep(2, llids[2][0]);
                fork
                    port_clear_sweep(2, llids[2][1]);
                    context_sweep(3, llids[3][0]);
                join
                wait_core(200);
                ahb_read_word(port_count_addr(2, 3), port_count_after_sweep);
            end
        join
        drain_outputs();

        // every cell came back
        m_axis_tready <= #(1) 0;
        fork
            capacity_probe(0, llids[0][0]);
            capacity_probe(1, llids[1][0]);
            capacity_probe(2, llids[2][0]);
            capacity_probe(3, llids[3][0]);
        join
        wait_core(200);
        quiesce();

        // the clear sweeps left their counters out of the account
        for (int i = used_entries.size() - 1; i >= 0; i--)
            if (used_entries[i] == 2 * 128 + int'(llids[2][0][6:0]) ||
                used_entries[i] == 2 * 128 + int'(llids[2][1][6:0]))
                used_entries.delete(i);
        base_port[2][3] = int'(port_count_after_sweep);
        check_counters();
    endtask

    // lock loss run

    // Cut a frame k rx edges after its /S/ was captured. The preamble is
    // written within 14 edges and /T/ is captured from edge 8 + length - 1 on.
    task automatic cut_frame(int p, frame_t f, int k);
        int length = f.data.size();
        int cut_edge = k + 1;
        wait_frame_start(f);
        lane_edges(p, k);
        lane_down(p, source.chance(70), f);
        if (cut_edge <= 13)
            u_model.force_outcome(f, 0, 0, MASK_NONE | (1 << REASON_CRC8) | (1 << REASON_LANE_RESET));
        else if (cut_edge < 8 + length - 1)
            u_model.force_outcome(f, 0, 0, 1 << REASON_LANE_RESET);
        else if (cut_edge < 8 + length + 7)
            u_model.force_outcome(f, 1, 0, 1 << REASON_LANE_RESET);
        else
            u_model.force_outcome(f, 1, 1, 0);
        lane_edges(p, source.range(10, 50));
    endtask

    task automatic lock_loss_lane(int p);
        for (int burst = 0; burst < 12; burst++) begin
            frame_t f[3];
            int kind = (burst + p) % 6;
            int length;
            for (int i = 0; i < 3; i++) begin
                f[i] = new_frame(p, any_llid(p), source.range(64, 256));
                lane_push(p, f[i]);
            end
            length = f[1].data.size();
            case (kind)
                0: cut_frame(p, f[1], source.range(14, 8 + length - 3));
                1: cut_frame(p, f[1], source.range(0, 12));
                2: cut_frame(p, f[1], 8 + length + 7 + source.range(0, 4));
                3: cut_frame(p, f[1], source.range(8 + length - 2, 8 + length + 5));
                4: cut_frame(p, f[1], source.range(14, 40));
                default: begin
                    wait_frame_end(f[2]);
                    lane_edges(p, source.range(4, 40));
                    lane_down(p, 1);
                    lane_edges(p, source.range(10, 50));
                end
            endcase
            lane_up(p, 0.0, source.range(0, 9), source.range(0, 2), 16, 1);
            wait_frame_end(f[2]);
            wait_core(source.range(0, 60));
        end
    endtask

    task automatic test_lock_loss();
        start_up(3, 127);
        m_axis_tready <= #(1) 1;
        fork
            lock_loss_lane(0);
            lock_loss_lane(1);
            lock_loss_lane(2);
            lock_loss_lane(3);
        join
        quiesce();
        check_counters();
    endtask

    // reset runs

    // Start a read and assert a reset after k hclk edges. The result is
    // returned once the access ends.
    task automatic read_with_reset(bit [15:0] addr, int k, bit do_core, bit do_ahb, output int result,
                                   output bit [31:0] value);
        result = AHB_OKAY;
        value = 32'd0;
        fork
            u_ahb.transfer(0, addr, 3'd2, 32'd0, value, result);
            begin
                repeat (k)
                    @(posedge hclk);
                fork
                    if (do_core)
                        core_reset(16);
                    if (do_ahb)
                        ahb_reset(4);
                join
            end
        join
    endtask

    // An access with a core reset at the minimum length asserted after the
    // given core edges, counted from the hclk edge that takes its address
    // phase, then an access in the first hclk cycle after the reset ends.
    task automatic access_with_core_reset(bit write, bit [15:0] addr, bit [31:0] wdata, int edges,
                                          output int result, output bit [31:0] value);
        int after_result;
        bit [31:0] after_value;
        while (ahb_busy)
            @(posedge hclk);
        ahb_busy = 1;
        u_model.unknown_window = 1;
        fork
            u_ahb.transfer(write, addr, 3'd2, wdata, value, result);
            begin
                @(posedge hclk);
                @(posedge hclk);
                repeat (edges)
                    @(posedge core_clk);
                core_reset(16);
            end
        join
        u_model.core_reset_seen();
        if (result != AHB_OKAY && result != AHB_ERROR)
            fail($sformatf("access to %h cut by core reset %0d cycles in ended with %0d", addr, edges, result));

        u_ahb.transfer(0, ADDR_ID, 3'd2, 0, after_value, after_result, 1);
        if (after_result == AHB_OKAY && after_value != 32'h504F_4E58)
            fail($sformatf("ID read %h in the first cycle after core reset", after_value));
        if (after_result != AHB_OKAY && after_result != AHB_ERROR)
            fail($sformatf("access in the first cycle after core reset ended with %0d", after_result));
        ahb_busy = 0;
        ahb_expect(ADDR_ID, 32'h504F_4E58, 32'hFFFF_FFFF, "ID after core reset");
    endtask

    // A core reset at the minimum length, asserted and released at each
    // eighth of the core period while every lane streams, so that it meets
    // the Gray pointer crossing of each buffer at every phase. Both sides of
    // a buffer must restart equal: the next frame of each lane leaves and no
    // slip is counted.
    task automatic buffer_reset_sweep();
        frame_t f[4];
        bit [31:0] value;
        traffic_stop();
        wait_core(10);
        for (int i = 0; i < 8; i++) begin
            traffic_start();
            wait_core(source.range(100, 180));
            u_model.unknown_window = 1;
            @(posedge core_clk);
            core_reset_async(core_period * (0.05 + real'(i) / 8.0), 16);
            u_model.core_reset_seen();
            traffic_stop();
            wait_init_done();
            for (int p = 0; p < 4; p++)
                program_llid(p, llids[p][0], 1, 127);
            while (lane_busy(0) || lane_busy(1) || lane_busy(2) || lane_busy(3))
                @(posedge core_clk);
            u_model.unknown_window = 0;
            for (int p = 0; p < 4; p++) begin
                f[p] = new_frame(p, {1'b0, llids[p][0]}, source.range(64, 200));
                lane_push(p, f[p]);
            end
            for (int p = 0; p < 4; p++)
                wait_delivered(f[p], 3000);
            for (int p = 0; p < 4; p++) begin
                ahb_read_word(port_count_addr(p, 9), value);
                if (value != 32'd0)
                    fail($sformatf("port %0d counted %0d slips after a core reset at phase %0d/8", p, value, i));
            end
        end
    endtask

    // After a core reset the LLIDs are gone: program again and take a new account.
    task automatic recover_core();
        bit [31:0] value;

        // a table read during the init sweep waits for its end
        repeat (8)
            @(posedge hclk);
        ahb_read_word(ctx_addr(127), value);
        if (value != 32'h007F_FFFF)
            fail($sformatf("broadcast entry read %h during the init sweep", value));
        wait_init_done();
        ahb_expect(ctx_addr(int'(llids[0][0][6:0])), 32'd0, 32'hFFFF_FFFF, "context after core reset");
        ahb_expect(ctx_addr(127), 32'h007F_FFFF, 32'hFFFF_FFFF, "broadcast entry after core reset");
        for (int p = 0; p < 4; p++)
            for (int n = 0; n < llids[p].size(); n++)
                program_llid(p, llids[p][n], 1, 127);
    endtask

    task automatic settle_and_snapshot();
        traffic_stop();
        quiesce();
        u_model.unknown_window = 0;
        snapshot_counters();
    endtask

    task automatic test_reset_core();
        int result;
        bit [31:0] value;
        start_up(3, 127);
        m_axis_tready <= #(1) 1;
        traffic_longest = 400;
        report_share = 10;
        traffic_start();
        wait_core(1500);

        // output and records held, so that the reset meets them mid-way
        m_axis_tready <= #(1) 0;
        rpt_ready <= #(1) 0;
        wait_core(400);

        // an access during a long core reset ends with ERROR, and the outputs
        // are ready in the first cycle after it
        u_model.unknown_window = 1;
        u_model.core_reset_seen();
        fork
            begin
                core_reset(60);
                m_axis_tready <= #(1) 1;
                rpt_ready <= #(1) 1;
            end
            begin
                wait_core(4);
                ahb_transfer(0, ADDR_ID, 3'd2, 0, value, result);
                if (result != AHB_ERROR)
                    fail($sformatf("AHB read during core reset ended with %0d", result));
            end
        join

        m_axis_tready <= #(1) 1;
        rpt_ready <= #(1) 1;
        if (verbose)
            $display("buffer sweep from cycle %0d", core_edges);
        buffer_reset_sweep();
        if (verbose)
            $display("access sweeps from cycle %0d", core_edges);

        // a core reset at minimum length in every core cycle of a register
        // read and of a register write, and in every third of a table access
        for (int k = 0; k < 28; k++) begin
            access_with_core_reset(0, ADDR_ID, 32'd0, k, result, value);
            if (result == AHB_OKAY && value != 32'h504F_4E58)
                fail($sformatf("ID read cut by core reset %0d cycles in returned %h", k, value));
            access_with_core_reset(1, port_count_addr(k % 4, 2), 32'd1, k, result, value);
        end
        if (verbose)
            $display("table sweep from cycle %0d", core_edges);
        for (int k = 0; k < 30; k += 3) begin
            wait_init_done();
            if (k % 6 == 0) begin
                access_with_core_reset(0, ctx_addr(127), 32'd0, k, result, value);
                if (result == AHB_OKAY && value != 32'h007F_FFFF)
                    fail($sformatf("broadcast entry read cut by core reset %0d cycles in returned %h", k, value));
            end else begin
                // the init sweep rewrites the entry whether or not the write landed
                access_with_core_reset(1, count_addr(TEST_ENTRY), 32'hA5A5_0000 | 32'(k), k, result, value);
                wait_init_done();
                ahb_expect(count_addr(TEST_ENTRY), 32'd0, 32'hFFFF_FFFF, "counter entry written across a core reset");
            end
        end

        if (verbose)
            $display("recovery from cycle %0d", core_edges);
        recover_core();
        settle_and_snapshot();
        traffic_start();
        wait_core(3000);
        quiesce();
        check_counters();
    endtask

    task automatic test_reset_ahb();
        int result;
        bit [31:0] value;
        start_up(3, 127);
        m_axis_tready <= #(1) 1;
        traffic_longest = 400;
        report_share = 10;
        traffic_start();
        for (int k = 0; k < 20; k++) begin
            while (ahb_busy)
                @(posedge hclk);
            ahb_busy = 1;
            read_with_reset(port_count_addr(k % 4, 3), k, 0, 1, result, value);

            // an access in the first cycle after the reset
            u_ahb.transfer(0, ADDR_ID, 3'd2, 0, value, result, 1);
            if (result != AHB_OKAY || value != 32'h504F_4E58)
                fail($sformatf("ID read right after AHB reset %0d gave %h with response %0d", k, value, result));
            ahb_busy = 0;
            ahb_expect(ctx_addr(int'(llids[1][0][6:0]) + 128), {9'd0, 7'd127, 1'b1, llids[1][0]},
                       32'hFFFF_FFFF, "context after AHB reset");
            wait_core(source.range(0, 40));
        end

        // hrst_n in each cycle of a table write, then another write to the
        // same entry in the first cycle after the reset: the abandoned write
        // may land, but never after the later one
        for (int k = 0; k < 18; k++) begin
            bit [15:0] addr = (k % 2 == 0) ? count_addr(TEST_ENTRY) : ctx_addr(TEST_ENTRY);
            bit [31:0] mask = (k % 2 == 0) ? 32'hFFFF_FFFF : 32'h007F_7FFF;
            bit [31:0] first = (32'hA5C3_0000 | 32'(k)) & mask;
            bit [31:0] second = (32'h3C5A_0100 | 32'(k)) & mask;
            while (ahb_busy)
                @(posedge hclk);
            ahb_busy = 1;
            fork
                u_ahb.transfer(1, addr, 3'd2, first, value, result);
                begin
                    repeat (k)
                        @(posedge hclk);
                    ahb_reset(4);
                end
            join
            u_ahb.transfer(1, addr, 3'd2, second, value, result, 1);
            if (result != AHB_OKAY)
                fail($sformatf("write in the first cycle after AHB reset %0d ended with %0d", k, result));
            ahb_busy = 0;
            ahb_expect(addr, second, mask, "entry written in the first cycle after an AHB reset");
        end

        // a write presented only while hrst_n is low is not taken
        for (int k = 0; k < 2; k++) begin
            bit [15:0] addr = (k == 0) ? count_addr(TEST_ENTRY) : ctx_addr(TEST_ENTRY);
            ahb_write_word(addr, 32'h0012_3456);
            while (ahb_busy)
                @(posedge hclk);
            ahb_busy = 1;
            fork
                ahb_reset(4);
                begin
                    @(posedge hclk);
                    @(posedge hclk);
                    u_ahb.present(1, addr, 32'h0065_4321, 2);
                end
            join
            ahb_busy = 0;
            ahb_expect(addr, 32'h0012_3456, 32'hFFFF_FFFF, "entry after a write presented during AHB reset");
        end
        ahb_write_word(count_addr(TEST_ENTRY), 32'd0);
        ahb_write_word(ctx_addr(TEST_ENTRY), 32'd0);
        wait_core(1000);
        quiesce();
        check_counters();
    endtask

    task automatic reset_lane_once(int p);
        frame_t f, after;
        int length;
        f = new_frame(p, any_llid(p), source.range(100, 300));
        lane_push(p, f);
        wait_frame_start(f);
        length = f.data.size();
        lane_edges(p, source.range(14, 8 + length - 3));
        lane_down(p, 0, f);
        u_model.force_outcome(f, 0, 0, (1 << REASON_LANE_RESET) | (1 << REASON_CODE));
        u_model.slip_allowed[p]++;

        // lock low for four edges, then a burst at once with the shortest preamble of idles
        lane_edges(p, 3);
        after = new_frame(p, any_llid(p), 64);
        lane_push(p, after);
        lane_up(p, 0.0, source.range(0, 9), 0, 8, 0);
        wait_frame_end(after);
    endtask

    // Lock and signal detect lost just after edge k, counted from the edge
    // that captured /S/, around the writes of the preamble's last byte and
    // of /T/. The front end writes a code group four edges after capturing
    // it, so the CRC-8 byte that opens the frame is written at edge 11 and
    // /T/ at edge length + 12, and every write up to edge k must reach the
    // parser. Lock is low for the minimum four edges and rises lock_delay
    // edges after signal detect, and the next burst brings a frame after the
    // fewest idles. The lane phase moves by 1.1 ns after each burst.
    task automatic lock_cut_sweep(int p, int lock_delay);
        for (int i = 0; i < 22; i++) begin
            frame_t f, after;
            int length, cut_edge;
            f = new_frame(p, {1'b0, llids[p][0]}, source.range(64, 100));
            length = f.data.size();
            cut_edge = (i < 13) ? 2 + i : length + i - 5;
            lane_push(p, f);
            wait_frame_start(f);
            lane_down_at(p, f, cut_edge, 1);
            if (cut_edge < 11)
                u_model.force_outcome(f, 0, 0, MASK_NONE);
            else if (cut_edge < length + 12)
                u_model.force_outcome(f, 0, 0, 1 << REASON_LANE_RESET);
            else
                u_model.force_outcome(f, 1, 1, 0);
            u_model.slip_allowed[p]++;
            after = new_frame(p, {1'b0, llids[p][1]}, 64);
            lane_push(p, after);
            lane_edges(p, 3 - lock_delay);
            lane_up(p, 0.0, source.range(0, 9), lock_delay, 6, 1);
            if (verbose)
                $display("lane %0d cut %0d of %0d bytes after /S/ of serial %0d, next serial %0d", p, cut_edge,
                         length, f.serial, after.serial);
            wait_frame_end(after);
            lane_edges(p, source.range(4, 20));
            lane_skew(p, 1.1);
        end
    endtask

    // A frame sent while lock is low is not taken.
    task automatic frame_while_down(int p);
        frame_t f;
        lane_sends_while_down(p, 1);
        lane_down(p, 0);
        f = new_frame(p, {1'b0, llids[p][0]}, 64);
        lane_push(p, f);
        wait_frame_start(f);
        wait_core(2);
        u_model.force_outcome(f, 0, 0, MASK_NONE);
        wait_frame_end(f);
        lane_edges(p, 10);
        lane_sends_while_down(p, 0);
        lane_up(p, 0.0, source.range(0, 9), 0, 16, 0);
    endtask

    task automatic test_reset_lane();
        start_up(3, 127);
        m_axis_tready <= #(1) 1;
        traffic_longest = 300;
        report_share = 10;
        traffic_start();
        for (int round = 0; round < 3; round++)
            for (int i = 0; i < 4; i++) begin
                automatic int p = i;
                traffic_on[p] = 0;
                reset_lane_once(p);
                traffic_on[p] = 1;
                fork
                    traffic(p);
                join_none
            end
        wait_core(500);
        traffic_stop();
        for (int p = 0; p < 4; p++)
            while (lane_busy(p))
                @(posedge core_clk);
        fork
            lock_cut_sweep(0, 2);
            lock_cut_sweep(1, 2);
            lock_cut_sweep(2, 2);
            lock_cut_sweep(3, 2);
        join

        // the same sweep with lock rising together with signal detect
        fork
            lock_cut_sweep(0, 0);
            lock_cut_sweep(1, 0);
            lock_cut_sweep(2, 0);
            lock_cut_sweep(3, 0);
        join
        fork
            lock_edge_sweep(0);
            lock_edge_sweep(1);
            lock_edge_sweep(2);
            lock_edge_sweep(3);
        join
        fork
            frame_while_down(0);
            frame_while_down(1);
            frame_while_down(2);
            frame_while_down(3);
        join
        traffic_start();
        wait_core(500);
        quiesce();
        check_counters();
    endtask

    // As the sweep of the lane reset run, with lock rising together with
    // signal detect, the earliest that the integration rule allows.
    task automatic test_lock_at_once();
        start_up(3, 127);
        m_axis_tready <= #(1) 1;
        fork
            lock_cut_sweep(0, 0);
            lock_cut_sweep(1, 0);
            lock_cut_sweep(2, 0);
            lock_cut_sweep(3, 0);
        join
        quiesce();
        check_counters();
    endtask

    task automatic lane_blink(int p);
        lane_down(p, 0);
        lane_edges(p, 3);
        lane_up(p, 0.0, source.range(0, 9), 0, 8, 0);
    endtask

    // Lock is already high on every lane when the clocks start, and the
    // first resets are all four at their minimum lengths together, from
    // whatever state the design powered up in.
    task automatic start_together(int per_port, int limit);
        started_clocks = 1;
        lanes_start();
        all_lanes_up();
        wait_core(40);
        fork
            core_reset(16);
            ahb_reset(4);
            lane_blink(0);
            lane_blink(1);
            lane_blink(2);
            lane_blink(3);
        join
        wait_core(4);
        wait_init_done();
        clear_baseline();
        program_llids(per_port, limit);
        use_all_llids();
    endtask

    task automatic test_reset_all();
        int result;
        int late_result;
        bit [31:0] value;
        bit [31:0] late_value;
        start_together(3, 127);
        m_axis_tready <= #(1) 1;
        traffic_longest = 300;
        report_share = 10;
        traffic_start();
        wait_core(800);
        for (int k = 0; k < 14; k++) begin
            while (ahb_busy)
                @(posedge hclk);
            ahb_busy = 1;
            u_model.unknown_window = 1;
            fork
                u_ahb.transfer(0, port_count_addr(k % 4, 1), 3'd2, 0, value, result);
                begin
                    repeat (k)
                        @(posedge hclk);
                    fork
                        core_reset(16);
                        begin
                            // first cycle after the AHB reset, with the core still in reset
                            ahb_reset(4);
                            u_ahb.transfer(0, ADDR_ID, 3'd2, 0, late_value, late_result, 1);
                            if (late_result != AHB_ERROR)
                                fail($sformatf("access during core reset after reset %0d ended with %0d", k,
                                               late_result));
                        end
                        lane_blink(0);
                        lane_blink(1);
                        lane_blink(2);
                        lane_blink(3);
                    join
                end
            join
            u_model.core_reset_seen();
            ahb_busy = 0;
            ahb_expect(ADDR_ID, 32'h504F_4E58, 32'hFFFF_FFFF, "ID after all resets");
        end
        recover_core();
        settle_and_snapshot();
        traffic_start();
        wait_core(2500);
        quiesce();
        check_counters();
    endtask

    // register map run

    task automatic test_ahb();
        int result;
        bit [31:0] value;
        bit [15:0] unmapped[6] = '{16'h0008, 16'h0130, 16'h0200, 16'h3000, 16'h8000, 16'hFFFC};
        frame_t held[4];

        start_up(2, 127);
        m_axis_tready <= #(1) 1;
        ahb_expect(ADDR_ID, 32'h504F_4E58, 32'hFFFF_FFFF, "ID");
        wait_core(400);
        ahb_expect(ADDR_STATUS, 32'h0000_0FF1, 32'h0000_0FF1, "STATUS with every lane in sync");

        // sizes other than a word, and unaligned words, end with ERROR
        for (int size = 0; size < 4; size++) begin
            if (size == 2)
                continue;
            ahb_transfer(0, ADDR_ID, 3'(size), 0, value, result);
            if (result != AHB_ERROR)
                fail($sformatf("read of size %0d ended with %0d", size, result));
            ahb_transfer(1, count_addr(3), 3'(size), 32'h1234_5678, value, result);
            if (result != AHB_ERROR)
                fail($sformatf("write of size %0d ended with %0d", size, result));
        end
        ahb_transfer(1, count_addr(3) + 16'd2, 3'd2, 32'h1234_5678, value, result);
        if (result != AHB_ERROR)
            fail($sformatf("unaligned word write ended with %0d", result));
        ahb_transfer(0, ADDR_ID + 16'd1, 3'd2, 0, value, result);
        if (result != AHB_ERROR)
            fail($sformatf("unaligned word read ended with %0d", result));
        ahb_expect(count_addr(3), 32'd0, 32'hFFFF_FFFF, "counter after refused writes");

        // unmapped addresses read 0 and ignore writes
        foreach (unmapped[i]) begin
            ahb_write_word(unmapped[i], 32'hDEAD_BEEF);
            ahb_expect(unmapped[i], 32'd0, 32'hFFFF_FFFF, "unmapped address");
        end
        ahb_write_word(ADDR_ID, 32'd0);
        ahb_expect(ADDR_ID, 32'h504F_4E58, 32'hFFFF_FFFF, "ID after a write");

        // init sweep values, table halves, read-only fields
        ahb_expect(ctx_addr(0), 32'd0, 32'hFFFF_FFFF, "context entry 0");
        ahb_expect(ctx_addr(255), 32'h007F_FFFF, 32'hFFFF_FFFF, "broadcast entry of port 1");
        ahb_expect(ctx_addr(255) + 16'd4, 32'd0, 32'hFFFF_FFFF, "broadcast entry high word");
        ahb_write_word(ctx_addr(300), 32'hFFFF_FFFF);
        ahb_expect(ctx_addr(300), 32'h007F_FFFF, 32'hFFFF_FFFF, "context low word keeps bits 22:0");
        ahb_write_word(ctx_addr(300) + 16'd4, 32'hFFFF_FFFF);
        ahb_expect(ctx_addr(300) + 16'd4, 32'd0, 32'hFFFF_FFFF, "context high word is read only");
        ahb_write_word(ctx_addr(300), 32'd0);
        ahb_write_word(count_addr(511), 32'hA5A5_1234);
        ahb_write_word(count_addr(511) + 16'd4, 32'h5A5A_4321);
        ahb_write_word(count_addr(0) + 16'd4, 32'h0000_0042);
        ahb_expect(count_addr(511), 32'hA5A5_1234, 32'hFFFF_FFFF, "counter entry 511 low");
        ahb_expect(count_addr(511) + 16'd4, 32'h5A5A_4321, 32'hFFFF_FFFF, "counter entry 511 high");
        ahb_expect(count_addr(0), 32'd0, 32'hFFFF_FFFF, "counter entry 0 low");
        ahb_expect(count_addr(0) + 16'd4, 32'h42, 32'hFFFF_FFFF, "counter entry 0 high");
        ahb_write_word(count_addr(511), 32'd0);
        ahb_write_word(count_addr(511) + 16'd4, 32'd0);
        ahb_write_word(count_addr(0) + 16'd4, 32'd0);

        // depth shows in the high word while the output is held
        m_axis_tready <= #(1) 0;
        for (int p = 0; p < 4; p++) begin
            held[p] = new_frame(p, {1'b0, llids[p][1]}, 64);
            lane_push(p, new_frame(p, {1'b0, llids[p][1]}, 64));
            lane_push(p, held[p]);
            lane_push(p, new_frame(p, {1'b0, llids[p][0]}, 40));
        end
        for (int p = 0; p < 4; p++)
            wait_frame_end(held[p]);
        wait_core(300);
        for (int p = 0; p < 4; p++) begin
            ahb_read_word(ctx_addr(p * 128 + int'(llids[p][1][6:0])) + 16'd4, value);
            if (value[22:16] < 1 || value[22:16] > 2)
                fail($sformatf("port %0d queue depth reads %0d with two frames held", p, value[22:16]));
            if (value[31:23] != 0 || value[15:14] != 0 || value[7:6] != 0)
                fail($sformatf("context high word %h has bits outside head, tail and depth", value));
        end
        m_axis_tready <= #(1) 1;
        quiesce();
        check_counters();

        // any write clears a port counter
        for (int p = 0; p < 4; p++) begin
            ahb_write_word(port_count_addr(p, 3), 32'h0000_0001);
            ahb_expect(port_count_addr(p, 3), 32'd0, 32'hFFFF_FFFF, "runt counter after a write");
        end

        // STATUS shows a lane without lock
        lane_down(2, 1);
        wait_core(20);
        ahb_expect(ADDR_STATUS, 32'h0000_0BB1, 32'h0000_0FF1, "STATUS with lane 2 down");
    endtask

    // phase run

    task automatic phase_lane(int p);
        for (int burst = 0; burst < 8; burst++) begin
            frame_t f[2];
            for (int i = 0; i < 2; i++) begin
                f[i] = new_frame(p, any_llid(p), source.range(64, 200));
                lane_push(p, f[i]);
            end
            wait_frame_end(f[1]);
            lane_edges(p, 8);
            lane_down(p, 1);
            lane_edges(p, source.range(6, 30));
            // every fourth burst has lock at its latest and the fewest idles
            if (burst % 4 == 3)
                lane_up(p, real'(source.range(0, 79)) * core_period / 80.0, source.range(0, 9), 2, 6, 1);
            else
                lane_up(p, real'(source.range(0, 79)) * core_period / 80.0, source.range(0, 9),
                        source.range(0, 2), 2 * source.range(4, 12), 1);
        end
    endtask

    // Lane 1 loses write cycles until its buffer runs dry, then gains them
    // until it overflows. Each end is a slip, taken in idles between frames.
    task automatic drift_lane();
        frame_t f;
        for (int i = 0; i < 14; i++) begin
            u_lane1.skew(core_period);
            u_lane1.wait_edges(12);
        end
        for (int i = 0; i < 40; i++) begin
            u_lane1.skew(-core_period * 0.375);
            u_lane1.wait_edges(12);
        end
        u_model.slip_needed[1] = 2;
        u_model.slip_allowed[1] = 8;
        for (int i = 0; i < 2; i++) begin
            f = new_frame(1, any_llid(1), source.range(64, 200));
            lane_push(1, f);
        end
        wait_frame_end(f);
    endtask

    // Lane 2 sees a few invalid code groups between two frames, with lock
    // held. Its aligner returns to HUNT and then to SYNC, and the buffer
    // centres on the first entry after SYNC. Losing four write cycles after
    // that must not slip, because the headroom down is six entries.
    task automatic resync_lane();
        frame_t f;
        for (int round = 0; round < 4; round++) begin
            f = new_frame(2, any_llid(2), 100);
            lane_push(2, f);
            wait_frame_end(f);
            lane_edges(2, 20);
            u_lane2.push_noise(6 + round % 3);
            lane_edges(2, 40);
            for (int i = 0; i < 4; i++) begin
                u_lane2.skew(core_period);
                u_lane2.wait_edges(12);
            end
            f = new_frame(2, any_llid(2), 100);
            lane_push(2, f);
            wait_frame_end(f);
            lane_edges(2, 30);

            // win the cycles back a quarter period at a time
            for (int i = 0; i < 16; i++) begin
                u_lane2.skew(-core_period / 4.0);
                u_lane2.wait_edges(12);
            end
        end
    endtask

    task automatic test_phase();
        start_up(2, 127);
        m_axis_tready <= #(1) 1;
        fork
            phase_lane(0);
            phase_lane(1);
            phase_lane(2);
            phase_lane(3);
        join
        drift_lane();
        resync_lane();
        quiesce();
        $display("FIGURE stamp_error_max_ns %.2f", u_model.stamp_error_max_ns);
        check_counters();
    endtask

    // lock rising alone

    function automatic longint lane_push_after(int p, frame_t f, int pairs);
        u_model.add_frame(f);
        case (p)
            0: return u_lane0.push_frame_after(f, pairs);
            1: return u_lane1.push_frame_after(f, pairs);
            2: return u_lane2.push_frame_after(f, pairs);
            default: return u_lane3.push_frame_after(f, pairs);
        endcase
    endfunction

    // lock held run

    // Line noise behind a burst: invalid groups, on which the aligner loses
    // sync and then hunts, invalid groups broken by false syncs on a comma
    // with valid data behind it, or a false sync that lasts until the next
    // burst raises rx_sigdet. +inject=random_noise puts random words on the
    // line instead, and +dark=N makes the longest noise N code groups.
    localparam int NOISE_INVALID    = 0;
    localparam int NOISE_FALSE_SYNC = 1;
    localparam int NOISE_SYNC_HELD  = 2;

    function automatic void lane_noise_part(int p, int part, int count);
        case (p)
            0: case (part) 0: u_lane0.push_noise(count); 1: u_lane0.push_false_sync(count); default: u_lane0.push_random(count); endcase
            1: case (part) 0: u_lane1.push_noise(count); 1: u_lane1.push_false_sync(count); default: u_lane1.push_random(count); endcase
            2: case (part) 0: u_lane2.push_noise(count); 1: u_lane2.push_false_sync(count); default: u_lane2.push_random(count); endcase
            default: case (part) 0: u_lane3.push_noise(count); 1: u_lane3.push_false_sync(count); default: u_lane3.push_random(count); endcase
        endcase
    endfunction

    function automatic void lane_noise(int p, int kind, int count);
        if (inject == "random_noise") begin
            lane_noise_part(p, 2, count);
            return;
        end
        case (kind)
            NOISE_INVALID:
                lane_noise_part(p, 0, count);
            NOISE_FALSE_SYNC:
                for (int sent = 0; sent < count; sent += 31) begin
                    lane_noise_part(p, 0, 20);
                    lane_noise_part(p, 1, 10);
                end
            default: begin
                lane_noise_part(p, 0, 6);
                lane_noise_part(p, 1, count);
            end
        endcase
    endfunction

    task automatic lane_dark(int p);
        case (p)
            0: u_lane0.drop_sigdet();
            1: u_lane1.drop_sigdet();
            2: u_lane2.drop_sigdet();
            default: u_lane3.drop_sigdet();
        endcase
    endtask

    function automatic longint lane_edge_count(int p);
        case (p)
            0: return u_lane0.edge_count;
            1: return u_lane1.edge_count;
            2: return u_lane2.edge_count;
            default: return u_lane3.edge_count;
        endcase
    endfunction

    function automatic void lane_raise_lock(int p);
        case (p)
            0: u_lane0.raise_lock();
            1: u_lane1.raise_lock();
            2: u_lane2.raise_lock();
            default: u_lane3.raise_lock();
        endcase
    endfunction

    // Lock drops for 24 edges and rises again while signal detect stays high
    // and the line carries idles and then one frame. The lane leaves reset on
    // the second rx edge after lock rises, and a comma is selected two edges
    // after the edge that captured its word, so with lock raised after edge
    // X the first comma that can be taken is the one captured at edge X + 1.
    // We raise lock lead edges before the edge that captures the last comma
    // ahead of /S/. For a lead of 1 or more the frame must leave, and for 0
    // or less it must vanish uncounted, because its preamble holds no comma.
    task automatic lock_edge_sweep(int p);
        lane_sends_while_down(p, 1);
        for (int i = 0; i < 12; i++) begin
            frame_t f;
            longint start, rise;
            int lead = i % 4 - 1;
            lane_down(p, 0);
            lane_edges(p, 24);
            #(0.1);
            f = new_frame(p, {1'b0, llids[p][0]}, 64);
            start = lane_push_after(p, f, 3);
            rise = start - 2 - lead;
            lane_edges(p, int'(rise - lane_edge_count(p)));
            #(0.1);
            if (lane_edge_count(p) != rise)
                fail($sformatf("lane %0d passed edge %0d before its lock rise was set up", p, rise));
            lane_raise_lock(p);
            wait_frame_start(f);
            wait_core(2);
            if (lead < 1)
                u_model.force_outcome(f, 0, 0, MASK_NONE);
            wait_frame_end(f);
            if (f.start_edge != start)
                fail($sformatf("lane %0d captured /S/ of serial %0d at edge %0d, not %0d as planned", p, f.serial,
                               f.start_edge, start));
            if (verbose)
                $display("lane %0d lock %0d edges ahead of the last comma of serial %0d", p, lead, f.serial);
            lane_edges(p, 30);
        end
        lane_sends_while_down(p, 0);
    endtask

    function automatic void lane_false_start(int p);
        case (p)
            0: u_lane0.push_false_start();
            1: u_lane1.push_false_start();
            2: u_lane2.push_false_start();
            default: u_lane3.push_false_start();
        endcase
    endfunction

    // Code groups of noise between rx_sigdet falling and rising again. Up to
    // about 8 the next burst is written before the buffer runs empty.
    int held_guards[10] = '{1, 3, 5, 8, 12, 20, 40, 90, 2, 250};
    int held_ends[4] = '{0, 0, 0, 0};

    // Guard times of at least DARK_CHECKED groups are checked on their own.
    // The first reading waits DARK_SETTLE groups after the fall, so that
    // whatever the lane took before it has reached the counters.
    localparam int DARK_CHECKED = 40;
    localparam int DARK_SETTLE = 24;
    int dark_checks[4] = '{0, 0, 0, 0};

    // Random words with rx_sigdet still high, ahead of the usual noise, at
    // two burst ends of each lane. +late=N sets their length. A sync taken
    // on them can last into the dark time, which is therefore not checked.
    int held_late = 40;
    int late_ends[4] = '{0, 0, 0, 0};

    // error counters 0 to 8 and the slip counter of port p
    task automatic read_error_counters(int p, output int counts[10]);
        bit [31:0] value;
        for (int i = 0; i < 10; i++) begin
            ahb_read_word(port_count_addr(p, i), value);
            counts[i] = int'(value[15:0]);
        end
    endtask

    // A false start is put on the dark line once the first reading is
    // taken, and the counters are read again before the next burst. The
    // dark time is then the guard time or the time these take, whichever
    // is longer.
    task automatic check_dark(int p, int guard);
        int start_counts[10];
        int end_counts[10];
        longint fall_edge = lane_edge_count(p);
        lane_edges(p, DARK_SETTLE);
        read_error_counters(p, start_counts);
        lane_false_start(p);
        lane_edges(p, 40);
        if (lane_edge_count(p) - fall_edge < guard)
            lane_edges(p, int'(guard - (lane_edge_count(p) - fall_edge)));
        read_error_counters(p, end_counts);
        dark_checks[p]++;
        for (int i = 0; i < 10; i++)
            if (end_counts[i] != start_counts[i])
                fail($sformatf("port %0d counter %0d moved by %0d over a dark guard time of %0d code groups",
                               p, i, int'(16'(end_counts[i] - start_counts[i])), lane_edge_count(p) - fall_edge));
    endtask

    // The model takes up to two preamble errors for each late end.
    function automatic void allow_noise_preambles(int p);
        for (int i = 0; i < 2; i++) begin
            frame_t noise = new_frame(p, 16'h0000, 64);
            u_model.force_outcome(noise, 0, 0, MASK_NONE | (1 << REASON_CRC8));
            u_model.accounted.push_back(noise);
        end
    endfunction

    // Two frames a burst, then noise with rx_lock high. At every fifth
    // burst end lock falls once the noise is over.
    task automatic lock_held_lane(int p);
        for (int burst = 0; burst < 10; burst++) begin
            frame_t f;
            int guard = held_guards[(burst + 3 * p) % 10];
            int late = (burst % 5 == 2) ? held_late : 0;
            for (int i = 0; i < 2; i++) begin
                f = new_frame(p, any_llid(p), source.range(64, 160));
                lane_push(p, f);
            end
            wait_frame_end(f);
            if (late > 0) begin
                lane_noise_part(p, 2, late);
                allow_noise_preambles(p);
                late_ends[p]++;
            end
            lane_noise(p, (burst + p) % 3, guard + 40 + (guard >= DARK_CHECKED ? 4000 : 0));
            lane_edges(p, 14 + late);
            lane_dark(p);
            if (guard >= DARK_CHECKED && late == 0)
                check_dark(p, guard);
            else
                lane_edges(p, guard);
            if (burst % 5 == 4) begin
                lane_down(p, 0);
                lane_edges(p, source.range(4, 20));
            end
            held_ends[p]++;
            lane_up(p, real'(source.range(0, 79)) * core_period / 80.0, source.range(0, 9),
                    source.range(0, 2), 2 * source.range(4, 8), 1);
        end
    endtask

    task automatic test_lock_held();
        int slip_base[4];
        int crc8_base[4];
        bit [31:0] value;
        int dark = 0;
        if ($value$plusargs("dark=%d", dark)) begin
            held_guards[9] = dark;
            watchdog_cycles += dark;
        end
        if ($value$plusargs("late=%d", held_late))
            watchdog_cycles += 4 * held_late;
        start_up(3, 127);
        m_axis_tready <= #(1) 1;
        wait_core(200);
        for (int p = 0; p < 4; p++) begin
            ahb_read_word(port_count_addr(p, 9), value);
            slip_base[p] = int'(value[15:0]);
            ahb_read_word(port_count_addr(p, 1), value);
            crc8_base[p] = int'(value[15:0]);
        end
        fork
            lock_held_lane(0);
            lock_held_lane(1);
            lock_held_lane(2);
            lock_held_lane(3);
        join
        quiesce();
        for (int p = 0; p < 4; p++) begin
            int slips;
            int preambles;
            ahb_read_word(port_count_addr(p, 9), value);
            slips = int'(16'(value[15:0] - 16'(slip_base[p])));
            ahb_read_word(port_count_addr(p, 1), value);
            preambles = int'(16'(value[15:0] - 16'(crc8_base[p])));
            $display("port %0d: %0d slips over %0d burst ends, %0d preamble errors with %0d late sigdet falls, %0d dark times checked",
                     p, slips, held_ends[p], preambles, late_ends[p], dark_checks[p]);
            if (slips != 0)
                fail($sformatf("port %0d counted %0d underflow slips over %0d burst ends with rx_lock held high",
                               p, slips, held_ends[p]));
        end
        check_counters();
    endtask

    // run selection

    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        verbose = $test$plusargs("verbose");
        if ($value$plusargs("inject=%s", inject)) begin
            $display("injected fault: %s", inject);
            if (inject == "time")
                time_skew = 32'd3;
        end
        void'($value$plusargs("period_ns=%f", core_period));
        source = new(seed);
        u_model.period_ns = core_period;
        u_model.time_base = time_base;
        $display("run %s, seed %0d, core period %.2f ns", test_name, seed, core_period);
        case (test_name)
            "workload":    begin watchdog_cycles = 60000;  test_workload();    end
            "single_port": begin watchdog_cycles = 30000;  test_single_port(); end
            "errors":      begin watchdog_cycles = 60000;  test_errors();      end
            "report":      begin watchdog_cycles = 30000;  test_report();      end
            "collide":     begin watchdog_cycles = 80000;  test_collide();     end
            "lock_loss":   begin watchdog_cycles = 40000;  test_lock_loss();   end
            "reset_core":  begin watchdog_cycles = 60000;  test_reset_core();  end
            "reset_lane":  begin watchdog_cycles = 40000;  test_reset_lane();  end
            "reset_ahb":   begin watchdog_cycles = 40000;  test_reset_ahb();   end
            "reset_all":   begin watchdog_cycles = 60000;  test_reset_all();   end
            "lock_at_once": begin watchdog_cycles = 30000; test_lock_at_once(); end
            "ahb":         begin watchdog_cycles = 30000;  test_ahb();         end
            "phase":       begin watchdog_cycles = 40000;  test_phase();       end
            "lock_held":   begin watchdog_cycles = 30000;  test_lock_held();   end
            default:       fail($sformatf("unknown test %s", test_name));
        endcase
        finish_run();
    end

endmodule
