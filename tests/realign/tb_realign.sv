// Realignment after signal detect: idle code groups from rx_sigdet rising at the pins to the
// first aligned group written, with rx_lock 0, 1 and 2 cycles after it, at every rx phase and bit offset
`timescale 1ns/1ps

module tb_realign;
    import ponrx_8b10b_model::*;

    localparam IDLES      = 16;
    localparam LIMIT      = 6;
    localparam LAT_LIMIT  = 5;
    localparam PHASES     = 32;

    logic       clk    = 1'b0;
    logic       lock   = 1'b0;
    logic       sigdet = 1'b0;
    logic [9:0] code_in;
    wire        lane_rst_n;
    wire        wr_valid;
    wire [10:0] wr_entry;
    wire        in_sync;

    always #4 clk = ~clk;

    ponrx_reset_sync u_lane_rst_sync (
        .clk       (clk),
        .rst_n_in  (lock),
        .test_mode (1'b0),
        .rst_n_out (lane_rst_n)
    );

    ponrx_lane_rx dut (
        .clk          (clk),
        .rst_n        (lane_rst_n),
        .code_in      (code_in),
        .sigdet_async (sigdet),
        .wr_valid     (wr_valid),
        .wr_entry     (wr_entry),
        .in_sync      (in_sync)
    );

    // Word n goes onto the pins at edge n and is captured at edge n + 1.
    bit     line [$];
    longint edges = 0;
    bit     tx_rd = 1'b0;

    typedef struct {
        logic [10:0] entry;
        longint      edge_no;
    } write_t;

    write_t writes [$];

    function automatic logic [9:0] take_word();
        logic [9:0] word;
        for (int i = 0; i < 10; i++)
            word[i] = (line.size() != 0) ? line.pop_front() : 1'($urandom);
        return word;
    endfunction

    function automatic void put_group(input logic [7:0] value, input bit k);
        logic [9:0] word = encode(value, k, tx_rd);
        for (int i = 0; i < 10; i++)
            line.push_back(word[i]);
    endfunction

    initial code_in = take_word();

    always @(posedge clk) begin
        edges++;
        if (wr_valid)
            writes.push_back('{wr_entry, edges});
        code_in <= take_word();
    end

    int lock_delay = 2;
    int lock_first = 0;
    int lock_last  = 2;
    int worst      = 0;
    int worst_lat  = 0;
    int trials     = 0;
    int failed     = 0;
    int sweep_worst = 0;
    string worst_case = "";

    // One trial: noise up to word `start`, then the idle stream from bit `offset`
    // of word start + 1. rx_sigdet rises in one of 32 steps over the two cycles
    // from edge start, so the first idle bit reaches the pins in the cycle after
    // the rise (steps 0 to 15) or in the cycle of the rise (steps 16 to 31).
    task automatic trial(input int phase, input int offset, input bit odd);
        longint start;
        int     first;
        int     i0 = -1;
        int     i1 = -1;
        int     comma;
        int     groups_passed;
        int     latency;
        logic [10:0] expect_entry;

        @(posedge clk);
        #1;
        start = edges + 12;
        line.delete();
        for (longint n = edges + 1; n <= start; n++)
            for (int b = 0; b < 10; b++)
                line.push_back(1'($urandom));
        for (int b = 0; b < offset; b++)
            line.push_back(1'($urandom));
        tx_rd = 1'($urandom);
        for (int g = 0; g < IDLES; g++)
            if ((g % 2 == 0) != odd)
                put_group(8'hBC, 1'b1);
            else
                put_group(8'h50, 1'b0);
        for (int d = 1; d <= 8; d++)
            put_group(d[7:0], 1'b0);
        for (int g = 0; g < 10; g++)
            put_group((g % 2 == 0) ? 8'hBC : 8'h50, g % 2 == 0);

        first = writes.size();
        do begin
            @(posedge clk);
            #0.1;
        end while (edges < start);
        #(0.15 + 0.5 * phase) sigdet = 1'b1;
        #(8.0 * lock_delay) lock = 1'b1;
        repeat (IDLES + 16) @(posedge clk);

        // trace the first write through the data byte 01
        for (int w = first; w < writes.size(); w++) begin
            if (i0 < 0 && writes[w].entry[10])
                i0 = w;
            if (i1 < 0 && writes[w].entry[8:0] == 9'h001 && !writes[w].entry[9])
                i1 = w;
        end
        trials++;
        if (i0 < 0 || i1 < 0 || i1 < i0 || writes[i1].edge_no - writes[i0].edge_no != i1 - i0) begin
            $display("CHECK FAIL no aligned write traced (phase %0.2f ns, offset %0d, odd %0d)", 0.25 + 0.5 * phase,
                     offset, odd);
            failed++;
        end else begin
            comma = IDLES - (i1 - i0);
            for (int w = i0; w < i1; w++) begin
                expect_entry = ((comma + w - i0) % 2 == 0) != odd ? 11'h1BC : 11'h050;
                if (w == i0)
                    expect_entry = expect_entry | 11'h400;
                if (writes[w].entry != expect_entry) begin
                    $display("CHECK FAIL write %h, expected %h (phase %0.2f ns, offset %0d)", writes[w].entry,
                             expect_entry, 0.25 + 0.5 * phase, offset);
                    failed++;
                end
            end
            groups_passed = comma + 1;
            latency = int'(writes[i1].edge_no - (start + 1 + IDLES + 1));
            if (groups_passed > worst) begin
                worst      = groups_passed;
                worst_case = $sformatf("sigdet %0.2f ns after the last noise word, bit offset %0d, %s first", 0.25 + 0.5 * phase,
                                       offset, odd ? "D16.2" : "K28.5");
            end
            if (latency > worst_lat)
                worst_lat = latency;
        end

        lock   = 1'b0;
        sigdet = 1'b0;
        repeat (6) @(posedge clk);
    endtask

    initial begin
        #2000000;
        $fatal(1, "watchdog");
    end

    // +lock_delay=N runs that delay alone
    initial begin
        if ($value$plusargs("lock_delay=%d", lock_delay)) begin
            lock_first = lock_delay;
            lock_last  = lock_delay;
        end
        repeat (8) @(posedge clk);
        for (int delay = lock_first; delay <= lock_last; delay++) begin
            lock_delay = delay;
            worst      = 0;
            trials     = 0;
            for (int phase = 0; phase < PHASES; phase++)
                for (int offset = 0; offset < 10; offset++)
                    for (int odd = 0; odd < 2; odd++)
                        trial(phase, offset, odd[0]);
            $display("realign: rx_lock %0d rx_clk cycles after rx_sigdet, %0d trials, worst case %0d idle groups, %s",
                     lock_delay, trials, worst, worst_case);
            $display("FIGURE realign_max_groups_lock%0d %0d", lock_delay, worst);
            if (worst > sweep_worst)
                sweep_worst = worst;
        end

        $display("FIGURE realign_max_groups %0d", sweep_worst);
        $display("FIGURE lane_to_buffer_cycles %0d", worst_lat);
        if (sweep_worst > LIMIT) begin
            $display("CHECK FAIL realign_max_groups %0d is above %0d", sweep_worst, LIMIT);
            failed++;
        end
        if (worst_lat > LAT_LIMIT) begin
            $display("CHECK FAIL lane_to_buffer_cycles %0d is above %0d", worst_lat, LAT_LIMIT);
            failed++;
        end
        if (failed != 0)
            $fatal(1, "realignment check failed");
        $display("CHECK PASS realignment");
        $finish;
    end

endmodule
