// Unit testbench of the register bridge and the statistics unit
`timescale 1ns/1ps

module regs_tb;

    // clocks
    real hclk_ns  = 10.0;
    real core_ns  = 8.0;
    real phase_ns = 0.0;
    int  seed     = 1;
    string test_name = "registers";
    string inject    = "none";

    logic hclk     = 1'b0;
    logic core_clk = 1'b0;

    initial begin
        int value;
        if ($value$plusargs("hclk_ps=%d", value))
            hclk_ns = value / 1000.0;
        if ($value$plusargs("core_ps=%d", value))
            core_ns = value / 1000.0;
        if ($value$plusargs("phase_ps=%d", value))
            phase_ns = value / 1000.0;
        if ($value$plusargs("seed=%d", value))
            seed = value;
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("inject=%s", inject));
    end

    initial begin
        #0.001;
        forever #(hclk_ns / 2.0) hclk = ~hclk;
    end

    initial begin
        #(0.001 + phase_ns);
        forever #(core_ns / 2.0) core_clk = ~core_clk;
    end

    // design under test
    logic        hrst_n = 1'b0;
    logic        rst_n  = 1'b0;

    logic        ahb_sel   = 1'b0;
    logic [15:0] ahb_addr  = 16'd0;
    logic [1:0]  ahb_trans = 2'b00;
    logic        ahb_write = 1'b0;
    logic [2:0]  ahb_size  = 3'd2;
    logic [31:0] ahb_wdata = 32'd0;
    logic        other_ready = 1'b1;
    wire         ahb_readyout;
    wire [31:0]  ahb_rdata;
    wire         ahb_resp;

    wire         core_write;
    wire [15:0]  core_addr;
    wire [31:0]  core_wdata;
    wire         ctx_req;
    logic        ctx_done = 1'b0;
    logic [31:0] ctx_rdata = 32'd0;
    wire         reg_req;
    wire         reg_done;
    wire [31:0]  reg_rdata;

    logic        ev_valid = 1'b0;
    logic [1:0]  ev_port = 2'd0;
    logic [6:0]  ev_index = 7'd0;
    logic [3:0]  ev_reason = 4'd0;
    logic [10:0] ev_len = 11'd0;
    logic        ev_match = 1'b0;
    logic [3:0]  ev_crc8 = 4'd0;
    logic [3:0]  ev_slip = 4'd0;
    logic [3:0]  ev_report_drop = 4'd0;
    logic [3:0]  ev_report_sent = 4'd0;
    logic [3:0]  lane_up = 4'd0;
    logic [3:0]  in_sync = 4'd0;
    logic        qm_init_done = 1'b0;

    ponrx_ahb_regs u_bridge (
        .hclk         (hclk),
        .hrst_n       (hrst_n),
        .ahb_sel      (ahb_sel),
        .ahb_addr     (ahb_addr),
        .ahb_trans    (ahb_trans),
        .ahb_write    (ahb_write),
        .ahb_size     (ahb_size),
        .ahb_wdata    (ahb_wdata),
        .ahb_ready    (ahb_readyout & other_ready),
        .ahb_readyout (ahb_readyout),
        .ahb_rdata    (ahb_rdata),
        .ahb_resp     (ahb_resp),
        .clk          (core_clk),
        .rst_n        (rst_n),
        .core_write   (core_write),
        .core_addr    (core_addr),
        .core_wdata   (core_wdata),
        .ctx_req      (ctx_req),
        .ctx_done     (ctx_done),
        .ctx_rdata    (ctx_rdata),
        .reg_req      (reg_req),
        .reg_done     (reg_done),
        .reg_rdata    (reg_rdata)
    );

    ponrx_stats u_stats (
        .clk            (core_clk),
        .rst_n          (rst_n),
        .test_enable    (1'b0),
        .ev_valid       (ev_valid),
        .ev_port        (ev_port),
        .ev_index       (ev_index),
        .ev_reason      (ev_reason),
        .ev_len         (ev_len),
        .ev_match       (ev_match),
        .ev_crc8        (ev_crc8),
        .ev_slip        (ev_slip),
        .ev_report_drop (ev_report_drop),
        .ev_report_sent (ev_report_sent),
        .lane_up        (lane_up),
        .in_sync        (in_sync),
        .qm_init_done   (qm_init_done),
        .reg_req        (reg_req),
        .reg_write      (core_write),
        .reg_addr       (core_addr),
        .reg_wdata      (core_wdata),
        .reg_done       (reg_done),
        .reg_rdata      (reg_rdata)
    );

    // failures
    int failures = 0;

    task automatic fail(input string message);
        failures++;
        $display("[%0t] FAIL %s", $time, message);
    endtask

    // watchdog
    initial begin
        #20ms;
        fail("watchdog: the test did not finish");
        $error("BENCH FAIL: %0d failures", failures);
        $finish;
    end

    // context table stand-in, answering after ctx_delay cycles
    logic [31:0] ctx_memory [0:1023];
    int          ctx_delay = 2;
    logic        ctx_busy = 1'b0;
    int          ctx_count;
    logic        ctx_write_q;
    logic [9:0]  ctx_word_q;
    logic [31:0] ctx_wdata_q;

    initial begin
        for (int i = 0; i < 1024; i++)
            ctx_memory[i] = 32'h1000_0000 | (i * 32'h0001_0003);
    end

    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            ctx_busy <= 1'b0;
            ctx_done <= 1'b0;
        end else begin
            ctx_done <= 1'b0;
            if (ctx_req) begin
                if (ctx_busy)
                    fail("ctx_req while the previous one is open");
                if (core_addr[15:12] != 4'h1)
                    fail($sformatf("ctx_req at 0x%04h", core_addr));
                ctx_busy    <= 1'b1;
                ctx_count   <= ctx_delay;
                ctx_write_q <= core_write;
                ctx_word_q  <= core_addr[11:2];
                ctx_wdata_q <= core_wdata;
            end else if (ctx_busy) begin
                if (ctx_count == 0) begin
                    ctx_busy  <= 1'b0;
                    ctx_done  <= 1'b1;
                    ctx_rdata <= ctx_memory[ctx_word_q];
                    if (ctx_write_q)
                        ctx_memory[ctx_word_q] <= ctx_wdata_q;
                end else begin
                    ctx_count <= ctx_count - 1;
                end
            end
        end
    end

    // reference model
    logic [15:0] model_count [0:47];
    logic [63:0] model_table [0:511];
    int          sweep_cycles = 0;
    logic [31:0] expect_rdata;
    int          core_requests = 0;
    logic [15:0] last_request_addr;
    logic [15:0] previous_request_addr;
    logic        answered = 1'b0;

    function automatic int counter_of_reason(input logic [3:0] reason);
        case (reason)
            4'd1: return 0;
            4'd2: return 2;
            4'd3: return 3;
            4'd4: return 4;
            4'd5: return 8;
            4'd6: return 5;
            4'd7: return 6;
            4'd8: return 7;
            default: return -1;
        endcase
    endfunction

    function automatic logic [31:0] model_local(input logic [15:0] addr);
        if (addr == 16'h0000)
            return 32'h504F_4E58;
        if (addr == 16'h0004)
            return {20'd0, in_sync, lane_up, 3'd0, qm_init_done & (sweep_cycles >= 512)};
        if (addr[15:8] == 8'h01 && addr[5:2] < 12)
            return {16'd0, model_count[12 * addr[7:6] + addr[5:2]]};
        return 32'd0;
    endfunction

    task automatic model_clear();
        for (int k = 0; k < 48; k++)
            model_count[k] = 16'd0;
        for (int e = 0; e < 512; e++)
            model_table[e] = 64'd0;
    endtask

    initial model_clear();

    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            model_clear();
            sweep_cycles = 0;
        end else begin
            logic [47:0] increment;
            logic [8:0]  entry;

            if (ctx_req | reg_req) begin
                core_requests++;
                previous_request_addr = last_request_addr;
                last_request_addr     = core_addr;
            end
            if ((ctx_done & ~ctx_req) | reg_done)
                answered = 1'b1;

            // reads of flop registers see the value before this cycle's events
            if (reg_req & ~core_write & (core_addr[15:12] != 4'h2))
                expect_rdata = model_local(core_addr);
            if (ctx_req & ~core_write)
                expect_rdata = ctx_memory[core_addr[11:2]];

            // port counters, a clear is followed by this cycle's increment
            increment = 48'd0;
            for (int p = 0; p < 4; p++) begin
                if (ev_valid && ev_port == p && counter_of_reason(ev_reason) >= 0)
                    increment[12 * p + counter_of_reason(ev_reason)] = 1'b1;
                increment[12 * p + 1]  = ev_crc8[p];
                increment[12 * p + 9]  = ev_slip[p];
                increment[12 * p + 10] = ev_report_drop[p];
                increment[12 * p + 11] = ev_report_sent[p];
            end
            for (int k = 0; k < 48; k++) begin
                if (reg_req && core_write && core_addr[15:8] == 8'h01 && 12 * core_addr[7:6] + core_addr[5:2] == k
                    && core_addr[5:2] < 12)
                    model_count[k] = {15'd0, increment[k]};
                else if (increment[k])
                    model_count[k] = model_count[k] + 16'd1;
            end

            // table events, then a table access of this cycle
            entry = {ev_port, ev_index};
            if (sweep_cycles >= 512 && ev_valid) begin
                if (ev_reason == 4'd0) begin
                    model_table[entry][19:0]  = model_table[entry][19:0] + 20'd1;
                    model_table[entry][63:32] = model_table[entry][63:32] + {21'd0, ev_len};
                end else if (ev_match) begin
                    model_table[entry][31:20] = model_table[entry][31:20] + 12'd1;
                end
            end
            if (reg_req && core_addr[15:12] == 4'h2) begin
                entry = core_addr[11:3];
                if (core_write && core_addr[2])
                    model_table[entry][63:32] = core_wdata;
                else if (core_write)
                    model_table[entry][31:0] = core_wdata;
                else
                    expect_rdata = core_addr[2] ? model_table[entry][63:32] : model_table[entry][31:0];
            end

            if (sweep_cycles < 512)
                sweep_cycles++;
        end
    end

    // payload held while request is high, read data held while ack is high
    logic        last_request = 1'b0;
    logic [48:0] last_payload;
    logic        last_ack = 1'b0;
    logic [31:0] last_response;

    always @(posedge hclk) begin
        if (u_bridge.request && last_request
            && {u_bridge.request_write, u_bridge.request_addr, u_bridge.request_wdata} != last_payload)
            fail("request payload changed while request was high");
        last_request <= u_bridge.request;
        last_payload <= {u_bridge.request_write, u_bridge.request_addr, u_bridge.request_wdata};
    end

    always @(posedge core_clk) begin
        if (u_bridge.core_ack && last_ack && u_bridge.response_data != last_response)
            fail("response data changed while ack was high");
        last_ack      <= u_bridge.core_ack;
        last_response <= u_bridge.response_data;
    end

    // coverage of the cases that the tests aim at
    int forward_newest = 0;
    int forward_older  = 0;
    int queue_peak     = 0;
    int orphans        = 0;
    int cut_errors     = 0;
    int cut_okays      = 0;

    always @(posedge core_clk) begin
        if (u_stats.stage2_valid && u_stats.hit3)
            forward_newest++;
        if (u_stats.stage2_valid && !u_stats.hit3 && u_stats.hit4)
            forward_older++;
        if (rst_n && u_stats.queue_count > queue_peak)
            queue_peak = u_stats.queue_count;
    end

    // the core still works on a request that hrst_n withdrew
    always @(posedge hrst_n) begin
        if (u_bridge.core_busy)
            orphans++;
    end

    // two-cycle ERROR response
    logic last_error_first = 1'b0;

    always @(posedge hclk) begin
        if (hrst_n) begin
            if (last_error_first && !(ahb_resp && ahb_readyout))
                fail("ERROR response not completed in its second cycle");
            if (ahb_resp && ahb_readyout && !last_error_first)
                fail("ERROR response without its first cycle");
            last_error_first <= ahb_resp & ~ahb_readyout;
        end else begin
            last_error_first <= 1'b0;
        end
    end

    // minimum reset lengths: core 16 core_clk cycles, hrst_n 4 hclk cycles
    int core_reset_cycles = 0;
    int host_reset_cycles = 0;

    always @(posedge core_clk) begin
        if (!rst_n)
            core_reset_cycles++;
    end

    always @(posedge rst_n) begin
        if ($time > 0 && core_reset_cycles < 16)
            fail($sformatf("core reset held %0d core cycles, under 16", core_reset_cycles));
        core_reset_cycles = 0;
    end

    always @(posedge hclk) begin
        if (!hrst_n)
            host_reset_cycles++;
    end

    always @(posedge hrst_n) begin
        if ($time > 0 && host_reset_cycles < 4)
            fail($sformatf("hrst_n held %0d hclk cycles, under 4", host_reset_cycles));
        host_reset_cycles = 0;
    end

    // AHB-Lite master, called just after an hclk edge
    task automatic ahb_transfer(input logic write, input logic [15:0] addr, input logic [2:0] size,
                                input logic [31:0] wdata, output logic [31:0] rdata, output logic error);
        ahb_sel   = 1'b1;
        ahb_trans = 2'b10;
        ahb_addr  = addr;
        ahb_write = write;
        ahb_size  = size;
        do @(posedge hclk); while (!ahb_readyout);
        #0.2;
        ahb_sel   = 1'b0;
        ahb_trans = 2'b00;
        ahb_wdata = wdata;
        do @(posedge hclk); while (!ahb_readyout);
        rdata = ahb_rdata;
        error = ahb_resp;
        #0.2;
    endtask

    // two transfers with the second address phase in the first data phase
    task automatic ahb_pipelined(input logic write1, input logic [15:0] addr1, input logic [2:0] size1,
                                 input logic write2, input logic [15:0] addr2, input logic [2:0] size2,
                                 input logic [31:0] wdata1, input logic [31:0] wdata2,
                                 output logic [31:0] rdata1, output logic error1,
                                 output logic [31:0] rdata2, output logic error2);
        ahb_sel   = 1'b1;
        ahb_trans = 2'b10;
        ahb_addr  = addr1;
        ahb_write = write1;
        ahb_size  = size1;
        do @(posedge hclk); while (!ahb_readyout);
        #0.2;
        ahb_addr  = addr2;
        ahb_write = write2;
        ahb_size  = size2;
        ahb_wdata = wdata1;
        do @(posedge hclk); while (!ahb_readyout);
        rdata1 = ahb_rdata;
        error1 = ahb_resp;
        #0.2;
        ahb_sel   = 1'b0;
        ahb_trans = 2'b00;
        ahb_wdata = wdata2;
        do @(posedge hclk); while (!ahb_readyout);
        rdata2 = ahb_rdata;
        error2 = ahb_resp;
        #0.2;
    endtask

    task automatic ahb_idle();
        ahb_sel   = 1'b0;
        ahb_trans = 2'b00;
    endtask

    task automatic read_check(input logic [15:0] addr);
        logic [31:0] rdata;
        logic        error;
        ahb_transfer(1'b0, addr, 3'd2, 32'd0, rdata, error);
        if (error)
            fail($sformatf("read 0x%04h: ERROR", addr));
        else if (rdata !== expect_rdata)
            fail($sformatf("read 0x%04h: 0x%08h, expected 0x%08h", addr, rdata, expect_rdata));
    endtask

    task automatic write_check(input logic [15:0] addr, input logic [31:0] wdata);
        logic [31:0] rdata;
        logic        error;
        ahb_transfer(1'b1, addr, 3'd2, wdata, rdata, error);
        if (error)
            fail($sformatf("write 0x%04h: ERROR", addr));
    endtask

    // resets as the reset synchronizers give them: release just after an edge
    int burst_length = 17;
    initial void'($value$plusargs("burst=%d", burst_length));

    int host_reset_length = 4;
    int core_reset_length = 16;

    task automatic pulse_resets(input logic host, input logic core, input int core_extra = 0);
        int host_length;
        int core_length;
        host_length = host_reset_length;
        core_length = core_reset_length + core_extra;
        if (host)
            hrst_n = 1'b0;
        if (core)
            rst_n = 1'b0;
        fork
            if (host) begin
                repeat (host_length) @(posedge hclk);
                #0.1 hrst_n = 1'b1;
            end
            if (core) begin
                repeat (core_length) @(posedge core_clk);
                #0.1 rst_n = 1'b1;
            end
        join_none
    endtask

    task automatic core_cycles(input int count);
        repeat (count) @(posedge core_clk);
    endtask

    task automatic host_cycles(input int count);
        repeat (count) @(posedge hclk);
        #0.2;
    endtask

    // event sources, driven at the falling core_clk edge
    task automatic send_event(input logic [8:0] entry, input logic [3:0] reason,
                              input logic [10:0] len, input logic match);
        @(negedge core_clk);
        ev_valid  = 1'b1;
        ev_port   = entry[8:7];
        ev_index  = entry[6:0];
        ev_reason = reason;
        ev_len    = len;
        ev_match  = match;
        @(negedge core_clk);
        ev_valid  = 1'b0;
    endtask

    // back-to-back events on one entry
    task automatic event_burst(input logic [8:0] entry, input int count);
        @(negedge core_clk);
        for (int n = 0; n < count; n++) begin
            ev_valid  = 1'b1;
            ev_port   = entry[8:7];
            ev_index  = entry[6:0];
            ev_reason = (n % 3 == 2) ? 4'd3 : 4'd0;
            ev_len    = 11'($urandom_range(64, 1518));
            ev_match  = 1'b1;
            @(negedge core_clk);
        end
        ev_valid = 1'b0;
    endtask

    // random traffic on a few entries, about one event in four cycles
    logic        traffic = 1'b0;
    logic [8:0]  traffic_entries [0:3];

    always @(negedge core_clk) begin
        if (traffic) begin
            int pick;
            pick = $urandom_range(0, 3);
            ev_valid  = ($urandom_range(0, 3) == 0);
            ev_port   = traffic_entries[pick][8:7];
            ev_index  = traffic_entries[pick][6:0];
            ev_reason = ($urandom_range(0, 1) == 0) ? 4'd0 : 4'($urandom_range(1, 8));
            ev_len    = 11'($urandom_range(1, 2047));
            ev_match  = $urandom_range(0, 1);
            ev_crc8        = 4'($urandom) & 4'($urandom) & 4'($urandom);
            ev_slip        = 4'($urandom) & 4'($urandom) & 4'($urandom);
            ev_report_drop = 4'($urandom) & 4'($urandom) & 4'($urandom);
            ev_report_sent = 4'($urandom) & 4'($urandom) & 4'($urandom);
        end
    end

    task automatic stop_traffic();
        @(negedge core_clk);
        traffic = 1'b0;
        #0.01;
        ev_valid       = 1'b0;
        ev_crc8        = 4'd0;
        ev_slip        = 4'd0;
        ev_report_drop = 4'd0;
        ev_report_sent = 4'd0;
        core_cycles(8);
        #0.2;
    endtask

    task automatic wait_sweep();
        while (sweep_cycles < 512)
            @(posedge hclk);
        #0.2;
    endtask

    // one increment of counter i of port p
    task automatic pulse_counter(input int p, input int i);
        logic [3:0] reasons [0:8];
        reasons = '{4'd1, 4'd0, 4'd2, 4'd3, 4'd4, 4'd6, 4'd7, 4'd8, 4'd5};
        @(negedge core_clk);
        case (i)
            1:  ev_crc8[p] = 1'b1;
            9:  ev_slip[p] = 1'b1;
            10: ev_report_drop[p] = 1'b1;
            11: ev_report_sent[p] = 1'b1;
            default: begin
                ev_valid  = 1'b1;
                ev_port   = 2'(p);
                ev_index  = 7'($urandom);
                ev_reason = reasons[i];
                ev_len    = 11'($urandom);
                ev_match  = $urandom_range(0, 1);
            end
        endcase
        @(negedge core_clk);
        ev_valid       = 1'b0;
        ev_crc8        = 4'd0;
        ev_slip        = 4'd0;
        ev_report_drop = 4'd0;
        ev_report_sent = 4'd0;
    endtask

    function automatic logic [15:0] counter_addr(input int p, input int i);
        return 16'(16'h0100 + 16'h0040 * p + 4 * i);
    endfunction

    function automatic logic [15:0] table_addr(input logic [8:0] entry, input logic high);
        return {4'h2, entry, high, 2'b00};
    endfunction

    // ID, STATUS, port counters, unmapped space and the context path
    task automatic test_registers();
        logic [15:0] unmapped [0:9];
        unmapped = '{16'h0008, 16'h00FC, 16'h0130, 16'h013C, 16'h01F0, 16'h0200, 16'h0FFC,
                     16'h3000, 16'h8004, 16'hFFFC};

        lane_up = 4'b1010;
        in_sync = 4'b0110;
        read_check(16'h0000);
        read_check(16'h0004);
        wait_sweep();
        read_check(16'h0004);
        qm_init_done = 1'b1;
        read_check(16'h0004);
        lane_up = 4'b0101;
        in_sync = 4'b1001;
        read_check(16'h0004);

        for (int p = 0; p < 4; p++)
            for (int i = 0; i < 12; i++)
                repeat ((p * 12 + i) % 5 + 1)
                    pulse_counter(p, i);
        core_cycles(4);
        #0.2;
        for (int p = 0; p < 4; p++)
            for (int i = 0; i < 12; i++)
                read_check(counter_addr(p, i));

        foreach (unmapped[n])
            read_check(unmapped[n]);
        foreach (unmapped[n])
            write_check(unmapped[n], 32'hFFFF_FFFF);
        write_check(16'h0000, 32'h0);
        write_check(16'h0004, 32'hFFFF_FFFF);
        read_check(16'h0000);
        read_check(16'h0004);

        for (int p = 0; p < 4; p++)
            for (int i = 0; i < 12; i++) begin
                write_check(counter_addr(p, i), $urandom);
                read_check(counter_addr(p, i));
            end

        write_check(16'h1008, 32'hCAFE_0001);
        read_check(16'h1008);
        read_check(16'h100C);
        ctx_delay = 30;
        write_check(16'h1FFC, 32'h1234_5678);
        read_check(16'h1FFC);
        ctx_delay = 0;
        read_check(16'h1000);
    endtask

    // sizes other than a word, and unaligned addresses
    task automatic test_errors();
        logic [31:0] rdata1;
        logic [31:0] rdata2;
        logic        error1;
        logic        error2;
        int          requests_before;
        logic [2:0]  sizes [0:6];
        logic [15:0] unaligned [0:4];
        sizes     = '{3'd0, 3'd1, 3'd3, 3'd4, 3'd5, 3'd6, 3'd7};
        unaligned = '{16'h0001, 16'h0002, 16'h0003, 16'h2005, 16'h100E};

        foreach (sizes[n])
            for (int write = 0; write < 2; write++) begin
                requests_before = core_requests;
                ahb_transfer(write[0], 16'h0100, sizes[n], 32'h0, rdata1, error1);
                if (!error1)
                    fail($sformatf("size %0d accepted", sizes[n]));
                host_cycles(3);
                if (core_requests != requests_before)
                    fail($sformatf("size %0d reached the core", sizes[n]));
            end
        foreach (unaligned[n]) begin
            requests_before = core_requests;
            ahb_transfer(1'b1, unaligned[n], 3'd2, 32'h0, rdata1, error1);
            if (!error1)
                fail($sformatf("unaligned 0x%04h accepted", unaligned[n]));
            host_cycles(3);
            if (core_requests != requests_before)
                fail($sformatf("unaligned 0x%04h reached the core", unaligned[n]));
        end

        // an address phase in the second ERROR cycle, and behind an OKAY
        ahb_pipelined(1'b0, 16'h0000, 3'd0, 1'b0, 16'h0000, 3'd2, 32'h0, 32'h0,
                      rdata1, error1, rdata2, error2);
        if (!error1 || error2 || rdata2 != 32'h504F_4E58)
            fail("ERROR followed by a read");
        ahb_pipelined(1'b0, 16'h0000, 3'd2, 1'b0, 16'h0004, 3'd1, 32'h0, 32'h0,
                      rdata1, error1, rdata2, error2);
        if (error1 || !error2 || rdata1 != 32'h504F_4E58)
            fail("read followed by an ERROR");
        ahb_pipelined(1'b1, 16'h1040, 3'd2, 1'b0, 16'h1040, 3'd2, 32'hA5A5_0F0F, 32'h0,
                      rdata1, error1, rdata2, error2);
        if (error1 || error2 || rdata2 != 32'hA5A5_0F0F)
            fail("write followed by a read");

        // no address phase is taken while another slave holds HREADY low,
        // or while another slave is selected
        requests_before = core_requests;
        other_ready = 1'b0;
        ahb_sel   = 1'b1;
        ahb_trans = 2'b10;
        ahb_addr  = 16'h0000;
        ahb_size  = 3'd0;
        host_cycles(3);
        ahb_sel = 1'b0;
        other_ready = 1'b1;
        host_cycles(3);
        if (core_requests != requests_before || !ahb_readyout || ahb_resp)
            fail("address phase taken while HREADY was low or HSEL was low");

        // IDLE and BUSY transfers get a zero-wait OKAY
        requests_before = core_requests;
        ahb_sel = 1'b1;
        ahb_trans = 2'b00;
        host_cycles(1);
        ahb_trans = 2'b01;
        host_cycles(1);
        ahb_idle();
        host_cycles(3);
        if (core_requests != requests_before || !ahb_readyout || ahb_resp)
            fail("IDLE or BUSY transfer answered");
    endtask

    // both halves, counting, wrap and traffic against AHB accesses
    task automatic test_table();
        logic [8:0] entries [0:7];
        entries = '{9'd0, 9'd1, 9'd127, 9'd128, 9'd255, 9'd256, 9'd383, 9'd511};
        qm_init_done = 1'b1;

        // a read during the sweep waits for it
        read_check(table_addr(9'd17, 1'b1));
        wait_sweep();

        foreach (entries[n]) begin
            write_check(table_addr(entries[n], 1'b0), $urandom);
            write_check(table_addr(entries[n], 1'b1), $urandom);
        end
        foreach (entries[n]) begin
            read_check(table_addr(entries[n], 1'b0));
            read_check(table_addr(entries[n], 1'b1));
        end

        // commits, matched and unmatched discards
        write_check(table_addr(9'd5, 1'b0), 32'h0);
        write_check(table_addr(9'd5, 1'b1), 32'h0);
        send_event(9'd5, 4'd0, 11'd64, 1'b1);
        send_event(9'd5, 4'd0, 11'd1518, 1'b0);
        send_event(9'd5, 4'd2, 11'd100, 1'b1);
        send_event(9'd5, 4'd6, 11'd100, 1'b0);
        send_event(9'd5, 4'd8, 11'd100, 1'b1);
        core_cycles(6);
        #0.2;
        read_check(table_addr(9'd5, 1'b0));
        if (expect_rdata != {12'd2, 20'd2})
            fail("entry 5 low word");
        read_check(table_addr(9'd5, 1'b1));
        if (expect_rdata != 32'd1582)
            fail("entry 5 octets");

        // wrap of every field
        write_check(table_addr(9'd6, 1'b0), 32'hFFFF_FFFF);
        write_check(table_addr(9'd6, 1'b1), 32'hFFFF_FFF8);
        send_event(9'd6, 4'd0, 11'd10, 1'b1);
        send_event(9'd6, 4'd1, 11'd10, 1'b1);
        core_cycles(6);
        #0.2;
        read_check(table_addr(9'd6, 1'b0));
        read_check(table_addr(9'd6, 1'b1));
        if (expect_rdata != 32'd2)
            fail("octets did not wrap");

        // the longest run of back-to-back events that the queue takes
        event_burst(9'd301, burst_length);
        core_cycles(40);
        #0.2;
        read_check(table_addr(9'd301, 1'b0));
        read_check(table_addr(9'd301, 1'b1));

        // a shorter run on one entry, one event less for each table read in it
        fork
            event_burst(9'd300, burst_length - 3);
            begin
                read_check(table_addr(9'd300, 1'b0));
                read_check(table_addr(9'd300, 1'b1));
                read_check(table_addr(9'd300, 1'b0));
            end
        join
        core_cycles(30);
        #0.2;
        read_check(table_addr(9'd300, 1'b0));
        read_check(table_addr(9'd300, 1'b1));

        // random traffic on few entries, with reads, writes and counter clears
        traffic_entries = '{9'd3, 9'd3, 9'd200, 9'd511};
        traffic = 1'b1;
        repeat (300) begin
            int pick;
            pick = $urandom_range(0, 9);
            if (pick < 4)
                read_check(table_addr(traffic_entries[$urandom_range(0, 3)], $urandom_range(0, 1)));
            else if (pick < 6)
                write_check(table_addr(traffic_entries[$urandom_range(0, 3)], $urandom_range(0, 1)),
                            $urandom_range(0, 255));
            else if (pick < 8)
                read_check(counter_addr($urandom_range(0, 3), $urandom_range(0, 11)));
            else
                write_check(counter_addr($urandom_range(0, 3), $urandom_range(0, 11)), 32'h0);
        end
        stop_traffic();
        foreach (traffic_entries[n]) begin
            read_check(table_addr(traffic_entries[n], 1'b0));
            read_check(table_addr(traffic_entries[n], 1'b1));
        end
        for (int p = 0; p < 4; p++)
            for (int i = 0; i < 12; i++)
                read_check(counter_addr(p, i));
        if (forward_newest == 0 || forward_older == 0)
            fail("the table pipeline never forwarded from both stages");
    endtask

    // a clear landing in each cycle of a stream of increments
    task automatic test_clear_stream();
        int hits = 0;
        qm_init_done = 1'b1;
        wait_sweep();

        for (int delay = 0; delay < 24; delay++) begin
            logic high;
            high = delay[0];
            write_check(table_addr(9'd42, 1'b0), 32'h0000_0100);
            write_check(table_addr(9'd42, 1'b1), 32'h0001_0000);
            fork
                write_check(table_addr(9'd42, high), 32'h0);
                begin
                    core_cycles(delay);
                    event_burst(9'd42, 10);
                end
            join
            core_cycles(20);
            #0.2;
            read_check(table_addr(9'd42, 1'b0));
            read_check(table_addr(9'd42, 1'b1));
        end

        for (int delay = 0; delay < 20; delay++) begin
            fork
                write_check(counter_addr(2, 9), $urandom);
                begin
                    core_cycles(delay);
                    @(negedge core_clk);
                    ev_slip[2] = 1'b1;
                    core_cycles(12);
                    @(negedge core_clk);
                    ev_slip[2] = 1'b0;
                end
            join
            core_cycles(4);
            #0.2;
            read_check(counter_addr(2, 9));
            if (expect_rdata != 0 && expect_rdata < 12)
                hits++;
        end
        if (hits == 0)
            fail("no counter clear landed inside the stream");
    endtask

    // hrst_n alone in each cycle of an access, then an access in its first cycle
    task automatic test_host_reset();
        qm_init_done = 1'b1;
        wait_sweep();

        for (int offset = 0; offset < 24; offset++) begin
            logic [31:0] rdata;
            logic        error;
            logic [15:0] addr;
            logic [15:0] first_addr;
            int          requests_before;
            logic        was_open;
            case (offset % 3)
                0: addr = 16'h1010;
                1: addr = table_addr(9'($urandom), $urandom_range(0, 1));
                default: addr = counter_addr(1, 3);
            endcase
            ctx_delay = (offset % 2) ? 25 : 1;
            fork
                ahb_transfer($urandom_range(0, 1), addr, 3'd2, $urandom, rdata, error);
                begin
                    host_cycles(offset / 2);
                    #(offset % 2 ? 3.3 : 7.1);
                    requests_before = core_requests;
                    was_open = u_bridge.request;
                    pulse_resets(1'b1, 1'b0);
                end
            join
            ahb_idle();
            wait (hrst_n);
            #0.1;
            ctx_delay = 1;
            first_addr = (offset % 2) ? 16'h1020 : 16'h0000;
            read_check(first_addr);

            // the withdrawn request may still reach the core, then the new one
            if (last_request_addr != first_addr)
                fail("first access after hrst_n did not reach the core last");
            if (core_requests - requests_before > 1 + int'(was_open))
                fail("hrst_n left more requests than the open one and the new one");
            if (core_requests - requests_before == 2 && previous_request_addr != addr)
                fail("a request other than the withdrawn one reached the core");
        end
        if (orphans == 0)
            fail("hrst_n never left a request open in the core");
    endtask

    // core reset alone in each cycle of an access, then an access in the first cycle
    task automatic test_core_reset();
        logic [31:0] rdata;
        logic        error;
        qm_init_done = 1'b1;
        wait_sweep();

        for (int offset = 0; offset < 30; offset++) begin
            logic [15:0] addr;
            logic        answered_before_reset;
            logic        write;
            case (offset % 3)
                0: addr = 16'h1030;
                1: addr = table_addr(9'd77, offset[1]);
                default: addr = 16'h0004;
            endcase
            write = (offset % 5 == 1);
            ctx_delay = offset % 7;
            answered = 1'b0;
            fork
                ahb_transfer(write, addr, 3'd2, $urandom, rdata, error);
                begin
                    core_cycles(offset / 2);
                    #(offset % 2 ? 1.7 : 5.9);
                    pulse_resets(1'b0, 1'b1);
                    answered_before_reset = answered;
                end
            join
            if (!answered_before_reset && !error)
                fail($sformatf("access cut by core reset at offset %0d ended OKAY", offset));
            if (!answered_before_reset)
                cut_errors++;
            else if (!error)
                cut_okays++;
            if (!error && !write && rdata !== expect_rdata)
                fail($sformatf("access at offset %0d: 0x%08h, expected 0x%08h", offset, rdata, expect_rdata));
            wait (rst_n);
            #0.1;
            read_check(16'h0000);
        end

        // whole accesses inside a core reset
        @(negedge core_clk);
        pulse_resets(1'b0, 1'b1, 50);
        host_cycles(1);
        ahb_transfer(1'b0, 16'h0000, 3'd2, 32'h0, rdata, error);
        if (!error)
            fail("access during core reset ended OKAY");
        ahb_transfer(1'b1, table_addr(9'd3, 1'b0), 3'd2, 32'h0, rdata, error);
        if (!error)
            fail("write during core reset ended OKAY");
        wait (rst_n);
        #0.1;
        read_check(table_addr(9'd77, 1'b0));
        read_check(counter_addr(0, 0));
        read_check(16'h0004);
        if (cut_errors == 0 || cut_okays == 0)
            fail("core reset never met both an open and an answered access");
    endtask

    // both resets at their minimum length in each cycle of an access, in traffic
    task automatic test_both_resets();
        logic [31:0] rdata;
        logic        error;
        traffic_entries = '{9'd10, 9'd11, 9'd10, 9'd400};
        qm_init_done = 1'b1;

        for (int offset = 0; offset < 24; offset++) begin
            logic [15:0] addr;
            wait_sweep();
            traffic = 1'b1;
            case (offset % 3)
                0: addr = 16'h1050;
                1: addr = table_addr(9'd10, offset[1]);
                default: addr = counter_addr(3, 9);
            endcase
            ctx_delay = offset % 4;
            fork
                ahb_transfer($urandom_range(0, 1), addr, 3'd2, $urandom, rdata, error);
                begin
                    host_cycles(offset / 2);
                    #(offset % 2 ? 2.9 : 6.3);
                    pulse_resets(1'b1, 1'b1);
                end
            join
            ahb_idle();
            wait (hrst_n);
            #0.1;
            // the core is still in reset: ERROR, or OKAY if it left reset in time
            ahb_transfer(1'b0, 16'h0000, 3'd2, 32'h0, rdata, error);
            if (!error && rdata != 32'h504F_4E58)
                fail("read after hrst_n returned wrong data");
            wait (rst_n);
            #0.1;
            read_check(16'h0000);
            read_check(counter_addr(3, 9));
            read_check(table_addr(9'd10, 1'b0));
            read_check(table_addr(9'd11, 1'b1));
        end
        stop_traffic();
        foreach (traffic_entries[n]) begin
            read_check(table_addr(traffic_entries[n], 1'b0));
            read_check(table_addr(traffic_entries[n], 1'b1));
        end
    endtask

    // bad inputs that the checks above must catch
    initial begin
        #2;
        case (inject)
            "short_reset": core_reset_length = 15;
            "payload": begin
                @(posedge u_bridge.request);
                #(hclk_ns * 1.5);
                force u_bridge.request_addr = 16'h0BAD;
                #(hclk_ns);
                release u_bridge.request_addr;
            end
            "response": begin
                @(posedge u_bridge.core_ack);
                #(core_ns * 1.5);
                force u_bridge.response_data = 32'hDEAD_BEEF;
                #(core_ns);
                release u_bridge.response_data;
            end
            "model": begin
                wait (sweep_cycles == 512);
                #(core_ns * 0.5);
                model_count[0][3] = ~model_count[0][3];
            end
            default: ;
        endcase
    end

    // run
    initial begin
        void'($urandom(seed));
        // both resets at their minimum length from the start state
        fork
            begin
                repeat (core_reset_length) @(posedge core_clk);
                #0.1 rst_n = 1'b1;
            end
            begin
                repeat (host_reset_length) @(posedge hclk);
                #0.1 hrst_n = 1'b1;
            end
        join
        #0.1;

        case (test_name)
            "registers":    test_registers();
            "errors":       test_errors();
            "table":        test_table();
            "clear_stream": test_clear_stream();
            "host_reset":   test_host_reset();
            "core_reset":   test_core_reset();
            "both_resets":  test_both_resets();
            default:        fail({"unknown test ", test_name});
        endcase

        host_cycles(10);
        $display("forwarded %0d/%0d, queue peak %0d, orphans %0d, cut %0d ERROR %0d OKAY, %0t",
                 forward_newest, forward_older, queue_peak, orphans, cut_errors, cut_okays, $time);
        if (failures == 0)
            $display("BENCH PASS");
        else
            $error("BENCH FAIL: %0d failures", failures);
        $finish;
    end

endmodule
