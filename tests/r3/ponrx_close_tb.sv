// Testbench of a frame close that is still waiting when the next frame starts
`timescale 1ns / 1ps

module ponrx_close_tb;
    import ponrx_tb_pkg::*;

    localparam bit [15:0] ADDR_STATUS = 16'h0004;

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

    tb_random  source;
    int        serial = 0;
    int        watchdog_cycles = 40000;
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

    always @(posedge core_clk) begin
        if (core_edges == 0)
            u_model.edge0_ns = $realtime;
        mpcp_time <= #(1) time_base + 32'(core_edges >> 1);
        core_edges <= core_edges + 1;
    end

    function automatic void fail(string message);
        u_model.fail(message);
    endfunction

    initial begin
        wait (started_clocks);
        repeat (watchdog_cycles)
            @(posedge core_clk);
        $display("FIGURE cycles %0d", core_edges);
        $display("BENCH FAIL watchdog after %0d core cycles", watchdog_cycles);
        $error("watchdog");
        $finish;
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

    function automatic longint lane_push_after(int p, frame_t f, int pairs);
        u_model.add_frame(f);
        case (p)
            0: return u_lane0.push_frame_after(f, pairs);
            1: return u_lane1.push_frame_after(f, pairs);
            2: return u_lane2.push_frame_after(f, pairs);
            default: return u_lane3.push_frame_after(f, pairs);
        endcase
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

    task automatic lane_up(int p, int offset, int lock_delay);
        case (p)
            0: u_lane0.burst_up(0.0, offset, lock_delay, 16, 1);
            1: u_lane1.burst_up(0.0, offset, lock_delay, 16, 1);
            2: u_lane2.burst_up(0.0, offset, lock_delay, 16, 1);
            default: u_lane3.burst_up(0.0, offset, lock_delay, 16, 1);
        endcase
    endtask

    task automatic lanes_start();
        real phase[4] = '{1.3, 3.1, 5.7, 7.2};
        u_lane0.start_clock(core_period, phase[0] * core_period / 8.0);
        u_lane1.start_clock(core_period, phase[1] * core_period / 8.0);
        u_lane2.start_clock(core_period, phase[2] * core_period / 8.0);
        u_lane3.start_clock(core_period, phase[3] * core_period / 8.0);
    endtask

    // AHB access

    task automatic ahb_read_word(bit [15:0] addr, output bit [31:0] rdata);
        int result;
        u_ahb.transfer(0, addr, 3'd2, 32'd0, rdata, result);
        if (result != AHB_OKAY)
            fail($sformatf("AHB read of %h ended with response %0d", addr, result));
    endtask

    task automatic ahb_write_word(bit [15:0] addr, bit [31:0] wdata);
        int result;
        bit [31:0] unused;
        u_ahb.transfer(1, addr, 3'd2, wdata, unused, result);
        if (result != AHB_OKAY)
            fail($sformatf("AHB write of %h ended with response %0d", addr, result));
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

    function automatic bit [15:0] ctx_addr(int entry);
        return 16'h1000 + 16'(8 * entry);
    endfunction

    function automatic bit [15:0] count_addr(int entry);
        return 16'h2000 + 16'(8 * entry);
    endfunction

    function automatic bit [15:0] port_count_addr(int p, int i);
        return 16'h0100 + 16'(64 * p + 4 * i);
    endfunction

    task automatic program_llid(int p, bit [14:0] llid, int limit);
        int entry = p * 128 + int'(llid[6:0]);
        ahb_write_word(ctx_addr(entry), {9'd0, 7'(limit), 1'b1, llid});
        u_model.set_context(entry, llid, 1, limit);
    endtask

    // Port counters and the counter entries of the LLIDs in use, against
    // the model's account since reset.
    int used_entries[$];

    task automatic check_counters();
        bit [31:0] value;
        u_model.close_accounts();
        for (int p = 0; p < 4; p++)
            for (int i = 0; i < 12; i++) begin
                ahb_read_word(port_count_addr(p, i), value);
                if (int'(value[15:0]) < u_model.count_min[p][i] || int'(value[15:0]) > u_model.count_max[p][i])
                    fail($sformatf("port %0d counter %0d reads %0d, expected %0d to %0d",
                                   p, i, value[15:0], u_model.count_min[p][i], u_model.count_max[p][i]));
            end
        foreach (used_entries[n]) begin
            int entry = used_entries[n];
            int committed, octets, low_disc, high_disc;
            bit [31:0] low, high;
            u_model.entry_expected(entry, committed, octets, low_disc, high_disc);
            ahb_read_word(count_addr(entry), low);
            ahb_read_word(count_addr(entry) + 16'd4, high);
            if (int'(low[19:0]) != committed)
                fail($sformatf("entry %0d counted %0d frames committed, expected %0d", entry, low[19:0], committed));
            if (high != 32'(octets))
                fail($sformatf("entry %0d counted %0d octets, expected %0d", entry, high, octets));
            if (int'(low[31:20]) < low_disc || int'(low[31:20]) > high_disc)
                fail($sformatf("entry %0d counted %0d discards, expected %0d to %0d",
                               entry, low[31:20], low_disc, high_disc));
        end
    endtask

    // frames

    bit [14:0] llids[4][2];

    function automatic frame_t new_frame(int p, bit [15:0] llid, int length);
        frame_t f = new();
        serial++;
        f.serial = serial;
        f.port = p;
        f.llid = llid;
        f.fill(source, length);
        return f;
    endfunction

    task automatic quiesce();
        int idle = 0;
        m_axis_tready <= #(1) 1;
        for (int i = 0; i < 20000 && idle < 300; i++) begin
            @(posedge core_clk);
            if (lane_busy(0) || lane_busy(1) || lane_busy(2) || lane_busy(3) ||
                m_axis_tvalid || rpt_valid || !u_model.all_quiet())
                idle = 0;
            else
                idle++;
        end
        if (idle < 300)
            fail("the design did not go quiet");
        u_model.settle();
    endtask

    task automatic wait_frame_end(frame_t f);
        while (!f.ended && !f.cut)
            @(posedge core_clk);
    endtask

    task automatic start_up();
        started_clocks = 1;
        lanes_start();
        fork
            begin
                @(posedge core_clk);
                core_rst_n <= #(1) 0;
                wait_core(16);
                core_rst_n <= #(1) 1;
            end
            begin
                @(posedge hclk);
                hrst_n <= #(1) 0;
                repeat (4)
                    @(posedge hclk);
                hrst_n <= #(1) 1;
            end
        join
        wait_core(4);
        wait_init_done();
        u_model.new_accounts();
        for (int p = 0; p < 4; p++)
            for (int n = 0; n < 2; n++) begin
                llids[p][n] = {8'(8'h30 + 8'(16 * p + n)), 7'(11 + 40 * n + p)};
                program_llid(p, llids[p][n], 127);
                used_entries.push_back(p * 128 + int'(llids[p][n][6:0]));
            end
        fork
            lane_up(0, source.range(0, 9), 1);
            lane_up(1, source.range(0, 9), 1);
            lane_up(2, source.range(0, 9), 1);
            lane_up(3, source.range(0, 9), 1);
        join
    endtask

    // rounds

    // Extra idle pairs ahead of each lane's train, so that the four ports'
    // closes meet in a different order in every round.
    localparam int ROUNDS = 4;
    int lead[ROUNDS][4] = '{'{0, 0, 0, 0}, '{0, 1, 0, 0}, '{0, 1, 1, 0}, '{0, 0, 2, 0}};

    localparam int BACKLOG = 20;
    localparam int TRAIN = 12;

    // The output drains a backlog of 64-byte frames from every port, with a
    // dequeue and a head read every eight cycles, while each lane sends a
    // train of 64-byte frames at the shortest gap that a receiver must take.
    // The closes of the four ports come within a cycle or two of each other
    // and the last one waits behind three commits and the output's accesses.
    task automatic round(int number);
        frame_t last[4];
        m_axis_tready <= #(1) 0;
        for (int n = 0; n < BACKLOG; n++)
            for (int p = 0; p < 4; p++) begin
                last[p] = new_frame(p, {1'b0, llids[p][n % 2]}, 64);
                lane_push(p, last[p]);
            end
        for (int p = 0; p < 4; p++)
            wait_frame_end(last[p]);
        wait_core(100);

        for (int p = 0; p < 4; p++)
            lane_gap(p, 3);
        #(0.3);
        for (int p = 0; p < 4; p++)
            void'(lane_push_after(p, new_frame(p, {1'b0, llids[p][0]}, 64), 2 + lead[number][p]));
        for (int n = 1; n < TRAIN; n++)
            for (int p = 0; p < 4; p++) begin
                last[p] = new_frame(p, {1'b0, llids[p][n % 2]}, 64);
                lane_push(p, last[p]);
            end
        m_axis_tready <= #(1) 1;
        for (int p = 0; p < 4; p++)
            wait_frame_end(last[p]);
        for (int p = 0; p < 4; p++)
            lane_gap(p, 6);
        quiesce();
    endtask

    initial begin
        void'($value$plusargs("period_ns=%f", core_period));
        source = new(1);
        u_model.period_ns = core_period;
        u_model.time_base = time_base;
        $display("run close, core period %.2f ns", core_period);
        start_up();
        for (int number = 0; number < ROUNDS; number++)
            round(number);
        check_counters();
        u_model.close_stamps();
        $display("frames delivered %0d", u_model.frames_delivered);
        $display("FIGURE cycles %0d", core_edges);
        if (u_model.errors > 0) begin
            $display("BENCH FAIL %s (%0d errors)", u_model.first_error, u_model.errors);
            $error("bench failed");
            $finish;
        end
        $display("BENCH PASS");
        $finish;
    end

endmodule
