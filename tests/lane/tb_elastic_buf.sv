// Elastic buffer: lock loss in and between bursts, forced slips, burst re-centring and the Gray pointer
`timescale 1ns/1ps

module tb_elastic_buf #(
    parameter DEPTH = 16
);

    localparam SPAN = 2 * DEPTH;
    localparam PW   = $clog2(SPAN);

    logic core_clk   = 1'b0;
    logic rx_clk     = 1'b0;
    logic core_rst_n = 1'b0;
    logic lock       = 1'b0;
    real  rx_half    = 4.0;
    real  rx_shift   = 0.0;

    always #4 core_clk = ~core_clk;

    // a shift stretches one half period, moving the rx phase for good
    initial forever begin
        #(rx_half + rx_shift);
        rx_shift = 0.0;
        rx_clk   = ~rx_clk;
    end

    // resets and lane state as in the top level
    wire core_rst_sync_n;
    wire rx_core_rst_n;
    wire rx_lane_rst_n;
    wire lane_up;

    ponrx_reset_sync u_core_rst_sync (
        .clk (core_clk), .rst_n_in (core_rst_n), .test_mode (1'b0), .rst_n_out (core_rst_sync_n)
    );

    ponrx_reset_sync u_rx_core_rst_sync (
        .clk (rx_clk), .rst_n_in (core_rst_n), .test_mode (1'b0), .rst_n_out (rx_core_rst_n)
    );

    ponrx_reset_sync u_rx_lane_rst_sync (
        .clk (rx_clk), .rst_n_in (core_rst_n & lock), .test_mode (1'b0), .rst_n_out (rx_lane_rst_n)
    );

    ponrx_sync u_lane_up_sync (
        .clk (core_clk), .rst_n (core_rst_sync_n), .d (rx_lane_rst_n), .q (lane_up)
    );

    // Lane model: earliest first write is three edges after release, like the
    // front end. Bit 9 of an entry is code_err and stays clear, since the
    // read side treats an errored group differently at a burst's end.
    logic        wr_valid = 1'b0;
    logic [10:0] wr_entry = 11'd0;
    int          burst_left    = 0;
    bit          burst_new     = 1'b0;
    int          gap_at        = -1;
    int          gap_length    = 0;
    int          since_release = 0;
    int          sent          = 0;
    logic [8:0]  seq           = 9'd0;

    always @(posedge rx_clk or negedge rx_lane_rst_n) begin
        if (!rx_lane_rst_n) begin
            wr_valid      <= 1'b0;
            since_release = 0;
        end else begin
            if (since_release < 2)
                since_release++;
            if (gap_length > 0 && sent == gap_at) begin
                gap_length--;
                wr_valid <= 1'b0;
                if (gap_length == 0)
                    burst_new = 1'b1;
            end else if (since_release >= 2 && burst_left > 0) begin
                wr_valid  <= 1'b1;
                wr_entry  <= {burst_new, 1'b0, seq};
                seq       = seq + 9'd1;
                burst_new = 1'b0;
                burst_left--;
                sent++;
            end else begin
                wr_valid <= 1'b0;
            end
        end
    end

    // a lock loss cuts the burst
    always @(negedge rx_lane_rst_n)
        burst_left = 0;

    wire        rd_valid;
    wire [10:0] rd_entry;
    wire [5:0]  rd_fill;
    wire        rd_slip;
    wire        drained;

    ponrx_elastic_buf #(
        .DEPTH (DEPTH)
    ) dut (
        .wr_clk   (rx_clk),
        .wr_rst_n (rx_core_rst_n),
        .wr_valid (wr_valid),
        .wr_entry (wr_entry),
        .rd_clk   (core_clk),
        .rd_rst_n (core_rst_sync_n),
        .lane_up  (lane_up),
        .rd_valid (rd_valid),
        .rd_entry (rd_entry),
        .rd_fill  (rd_fill),
        .rd_slip  (rd_slip),
        .drained  (drained)
    );

    int passed = 0;
    int failed = 0;

    task automatic fail(input string text);
        $error("DEPTH %0d: %s", DEPTH, text);
        failed++;
    endtask

    // scoreboard
    typedef struct {
        logic [10:0] entry;
        realtime     at;
    } written_t;

    written_t written [$];
    int       slips        = 0;
    int       skipped      = 0;
    bit       skip_ok      = 1'b0;
    bit       loss_open    = 1'b0;
    realtime  loss_at      = 0.0;
    int       drained_runs = 0;
    int       merged       = 0;
    bit       check_centre = 1'b0;

    always @(posedge rx_clk) begin
        if (wr_valid)
            written.push_back('{wr_entry, $realtime});
    end

    // The outputs seen at an edge were loaded one core cycle earlier.
    always @(posedge core_clk) begin
        realtime  loaded;
        int       fill_true;
        written_t head;
        loaded = $realtime - 8.0;
        if (rd_valid) begin
            if (skip_ok)
                while (written.size() > 1 && written[0].entry != rd_entry) begin
                    void'(written.pop_front());
                    skipped++;
                end
            // while draining, the fill counts only entries written before the loss
            fill_true = 0;
            foreach (written[i])
                if (written[i].at < loaded && (!loss_open || written[i].at <= loss_at))
                    fill_true++;
            if (written.size() == 0) begin
                fail($sformatf("read %h with nothing written", rd_entry));
            end else begin
                head = written.pop_front();
                if (head.entry != rd_entry)
                    fail($sformatf("read %h, next written is %h", rd_entry, head.entry));
                else if (loaded - head.at < 16.0)
                    fail($sformatf("entry %h read %0.2f ns after its write", rd_entry, loaded - head.at));
                else if (!skip_ok && (rd_fill == 0 || int'(rd_fill) > fill_true || fill_true - int'(rd_fill) > 3))
                    fail($sformatf("entry %h read with fill %0d, true fill %0d", rd_entry, rd_fill, fill_true));
                else if (loss_open && head.at > loss_at)
                    fail($sformatf("entry %h written after a lock loss read before drained", rd_entry));
                else if (check_centre && rd_entry[10] && int'(rd_fill) < DEPTH / 2)
                    fail($sformatf("burst start %h read at fill %0d", rd_entry, rd_fill));
                else
                    passed++;
            end
        end
        if (rd_slip)
            slips++;
        if (drained) begin
            if (written.size() != 0 && written[0].at <= loss_at)
                fail($sformatf("drained with entry %h still unread", written[0].entry));
            if (loss_open)
                drained_runs++;
            loss_open = 1'b0;
        end
    end

    // drained is held only while the lane is down
    bit drained_last = 1'b0;

    always @(posedge core_clk) begin
        if (drained && lane_up && drained_last)
            fail("drained held with the lane up");
        drained_last = drained && lane_up;
    end

    // Gray pointer: one bit per step, and a period of exactly SPAN steps
    logic [PW-1:0] gray_seen [$];
    int            gray_steps = 0;

    always @(posedge rx_clk) begin
        #0.1;
        if (gray_seen.size() == 0 || dut.wr_gray != gray_seen[$]) begin
            if (gray_seen.size() != 0 && $countones(dut.wr_gray ^ gray_seen[$]) != 1)
                fail($sformatf("Gray step %b to %b", gray_seen[$], dut.wr_gray));
            for (int i = 1; i < SPAN && i <= gray_seen.size(); i++)
                if (gray_seen[gray_seen.size() - i] == dut.wr_gray)
                    fail($sformatf("Gray code %b repeats after %0d steps", dut.wr_gray, i));
            if (gray_seen.size() >= SPAN && gray_seen[gray_seen.size() - SPAN] != dut.wr_gray)
                fail($sformatf("Gray code %b does not repeat after %0d steps", dut.wr_gray, SPAN));
            gray_seen.push_back(dut.wr_gray);
            if (gray_seen.size() > SPAN)
                void'(gray_seen.pop_front());
            gray_steps++;
        end
    end

    // one burst, ended by a lock loss after `loss_after` entries or `idle` cycles after its end
    task automatic trial(input string name, input int length, input int loss_after, input int idle,
                         input int low_cycles, input int slips_min, input int slips_max, input real delay = -1.0);
        int slips_start = slips;
        rx_shift   = 0.5;
        sent       = 0;
        burst_new  = 1'b1;
        burst_left = length;
        @(posedge rx_clk);
        #1 lock = 1'b1;
        // the loss comes at a random time after the edge that writes the last entry
        if (loss_after >= 0) begin
            while (sent < loss_after)
                @(posedge rx_clk);
            @(posedge rx_clk);
        end else begin
            while (burst_left > 0)
                @(posedge rx_clk);
            repeat (idle + 1) @(posedge rx_clk);
        end
        if (delay < 0.0)
            #($urandom_range(0, 79) / 10.0);
        else
            #(delay);
        // A burst shorter than the drain ends in the same drain.
        if (loss_open)
            merged++;
        lock      = 1'b0;
        loss_at   = $realtime;
        loss_open = 1'b1;
        repeat (low_cycles) @(posedge rx_clk);
        #($urandom_range(0, 79) / 10.0);
        if (slips - slips_start < slips_min || slips - slips_start > slips_max)
            fail($sformatf("%s: %0d slips, expected %0d to %0d", name, slips - slips_start, slips_min, slips_max));
        else
            passed++;
    endtask

    task automatic wait_drained(input string name);
        repeat (4 * DEPTH + 40) begin
            @(posedge core_clk);
            if (!loss_open)
                return;
        end
        fail($sformatf("%s: not drained", name));
        loss_open = 1'b0;
    endtask

    int lows [6] = '{4, 5, 7, 12, 30, 60};

    initial begin
        #4000000;
        $fatal(1, "watchdog");
    end

    initial begin
        repeat (20) @(posedge core_clk);
        core_rst_n = 1'b1;
        repeat (20) @(posedge core_clk);
        if (!drained)
            fail("not drained after reset with the lane down");

        // lock lost after each of the first entries and at every cycle of a
        // 64-entry stretch, at every rx phase
        for (int pass = 0; pass < 2; pass++)
            for (int at = 1; at < 72; at++)
                trial($sformatf("loss at %0d", at), 120, at, 0, lows[(at + pass) % 6], 0, 0);
        wait_drained("losses in bursts");

        // Lock lost just after a write, with the buffer nearly empty. Where the
        // pointer settles a cycle after lane_up, the drain must still wait for it.
        for (int at = 1; at <= 4; at++)
            for (int phase = 0; phase < 32; phase++)
                trial($sformatf("early loss at %0d", at), 20, at, 0, 12, 0, 0, 0.1 + 0.05 * phase);
        wait_drained("early losses");

        // lock lost between bursts, before the buffer runs empty
        for (int idle = 0; idle <= DEPTH / 2 - 5; idle++)
            for (int phase = 0; phase < 4; phase++)
                trial($sformatf("loss %0d after a burst", idle), 40, -1, idle, lows[phase], 0, 0);
        wait_drained("losses after bursts");

        // a long gap runs the buffer empty with the lane up: one underflow slip
        for (int phase = 0; phase < 4; phase++)
            trial("long gap", 40, -1, DEPTH + 10, 30, 1, 1);
        wait_drained("long gaps");

        // a new burst without a lock loss waits for half fill
        check_centre = 1'b1;
        for (int gap = 1; gap < DEPTH / 2 - 3; gap++) begin
            gap_at     = 50;
            gap_length = gap;
            trial($sformatf("resync after %0d", gap), 120, -1, 0, 20, 0, 0);
        end
        gap_at       = -1;
        check_centre = 1'b0;
        wait_drained("resync");

        // rx faster than core: overflow slips, entries skipped but never read twice
        skip_ok = 1'b1;
        rx_half = 3.8;
        trial("overflow", 900, -1, 0, 30, 1, 100);
        wait_drained("overflow");
        rx_half = 4.0;
        if (skipped == 0)
            fail("overflow skipped no entry");
        skip_ok = 1'b0;

        // A stretch of slow rx cycles inside one burst takes 0.75 x DEPTH
        // entries from the fill, which runs the buffer empty once from the
        // centre and leaves it short of a second empty after the refill.
        fork
            trial("underflow in a burst", 300 + 15 * DEPTH / 2, -1, 0, 30, 1, 1);
            begin
                wait (sent == 200);
                rx_half = 4.4;
                wait (sent == 200 + 15 * DEPTH / 2);
                rx_half = 4.0;
            end
        join
        wait_drained("underflow in a burst");

        // rx slower than core: underflow slips, nothing skipped
        rx_half = 4.2;
        trial("underflow", 900, -1, 0, 30, 1, 100);
        wait_drained("underflow");
        rx_half = 4.0;

        if (written.size() != 0)
            fail($sformatf("%0d entries never read", written.size()));
        if (gray_steps < 4 * SPAN)
            fail("too few Gray steps");

        $display("tb_elastic_buf DEPTH %0d: %0d Gray steps, %0d drains (%0d losses merged), %0d slips, %0d skipped",
                 DEPTH, gray_steps, drained_runs, merged, slips, skipped);
        $display("tb_elastic_buf DEPTH %0d: %0d passed, %0d failed", DEPTH, passed, failed);
        if (failed != 0)
            $fatal(1, "elastic buffer check failed");
        $finish;
    end

endmodule
