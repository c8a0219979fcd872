// Lane front end: alignment at every bit offset, write latency, sync loss and hunt restarts
`timescale 1ns/1ps

module tb_lane_rx;
    import ponrx_8b10b_model::*;

    logic        clk    = 1'b0;
    logic        rst_n  = 1'b0;
    logic        sigdet = 1'b1;
    logic [9:0]  code_in;
    wire         wr_valid;
    wire  [10:0] wr_entry;
    wire         in_sync;

    ponrx_lane_rx dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .code_in      (code_in),
        .sigdet_async (sigdet),
        .wr_valid     (wr_valid),
        .wr_entry     (wr_entry),
        .in_sync      (in_sync)
    );

    always #4 clk = ~clk;

    int passed = 0;
    int failed = 0;

    task automatic fail(input string text);
        $error("%s", text);
        failed++;
    endtask

    // serial line
    // Bit b of the line sits in word b/10, which the input register
    // captures at edge b/10 + 1.
    typedef struct {
        logic [7:0] value;
        bit         k;
        bit         err;
        longint     first_bit;
    } group_t;

    bit     line [$];
    group_t groups [$];
    longint appended = 0;
    longint taken    = 0;
    bit     tx_rd    = 1'b0;
    int     next_data = 0;

    function automatic void put_bits(input logic [9:0] bits, input int count);
        for (int i = 0; i < count; i++)
            line.push_back(bits[i]);
        appended += longint'(count);
    endfunction

    function automatic void put_group(input logic [7:0] value, input bit k);
        logic [9:0] word;
        groups.push_back('{value, k, 1'b0, appended});
        word = encode(value, k, tx_rd);
        put_bits(word, 10);
    endfunction

    function automatic void put_idle();
        put_group(8'hBC, 1'b1);
        put_group(8'h50, 1'b0);
    endfunction

    // data values are unique within a scenario, so each written entry can be traced
    function automatic void put_data(input int count);
        for (int i = 0; i < count; i++) begin
            logic [7:0] value;
            do begin
                value     = next_data[7:0];
                next_data = next_data + 1;
            end while (value == 8'h50);
            put_group(value, 1'b0);
            if (i % 9 == 4)
                put_group(8'hFB, 1'b1);
        end
    endfunction

    function automatic void put_raw(input logic [9:0] word, input bit err);
        groups.push_back('{8'h00, 1'b0, err, appended});
        put_bits(word, 10);
        tx_rd = rd_after(word, tx_rd);
    endfunction

    function automatic void put_noise(input int count);
        for (int i = 0; i < count; i++)
            line.push_back(1'($urandom));
        appended += longint'(count);
    endfunction

    // pad so that the next group starts at the given bit of a word
    function automatic void put_offset(input int offset, input bit noise);
        int pad = (offset - int'(appended % 10) + 10) % 10;
        if (noise)
            put_noise(pad + 10);
        else
            put_bits(10'b0101010101, pad);
    endfunction

    function automatic logic [9:0] take_word();
        logic [9:0] word;
        if (line.size() < 10)
            put_idle();
        for (int i = 0; i < 10; i++)
            word[i] = line.pop_front();
        taken += 10;
        return word;
    endfunction

    // writes seen at the buffer, with the edge that stores them
    typedef struct {
        logic [10:0] entry;
        longint      edge_no;
    } write_t;

    write_t writes [$];
    longint edges = 0;

    initial begin
        put_idle();
        code_in = take_word();
    end

    always @(posedge clk) begin
        edges++;
        if (wr_valid)
            writes.push_back('{wr_entry, edges});
        code_in <= take_word();
    end

    task automatic wait_edges(input int count);
        repeat (count) @(posedge clk);
        #1;
    endtask

    // until only filler idles are left on the line
    task automatic wait_line();
        while (appended - taken > 20)
            @(posedge clk);
        wait_edges(8);
    endtask

    task automatic wait_taken(input longint position);
        while (taken < position)
            @(posedge clk);
    endtask

    // Splits the writes from `first` on into bursts, traces each burst to
    // the groups through its data values and checks content and latency.
    task automatic check_writes(input string name, input int first, input int from_group, input int bursts_expected);
        int bursts = 0;
        int i = first;
        while (i < writes.size()) begin
            int start = i;
            int stop;
            int anchor = -1;
            int base;
            if (!writes[i].entry[10]) begin
                fail($sformatf("%s: write %0d outside a burst", name, i));
                return;
            end
            stop = i + 1;
            while (stop < writes.size() && !writes[stop].entry[10])
                stop++;
            bursts++;
            for (int w = start; w < stop && anchor < 0; w++) begin
                logic [10:0] e = writes[w].entry;
                if (!e[9] && !e[8] && e[7:0] != 8'h50) begin
                    for (int g = from_group; g < groups.size(); g++)
                        if (!groups[g].k && !groups[g].err && groups[g].value == e[7:0]) begin
                            anchor = g - (w - start);
                            break;
                        end
                end
            end
            // A burst of idles alone can't be traced, so only its pattern is checked.
            if (anchor < 0) begin
                for (int w = start; w < stop; w++) begin
                    logic [10:0] e = writes[w].entry;
                    logic [10:0] idle = ((w - start) % 2 == 0) ? 11'h1BC : 11'h050;
                    if (e != (idle | ((w == start) ? 11'h400 : 11'h000)))
                        fail($sformatf("%s: write %0d is %h in a burst of idles", name, w, e));
                    else
                        passed++;
                end
                i = stop;
                continue;
            end
            for (int w = start; w < stop; w++) begin
                group_t      g = groups[anchor + w - start];
                logic [10:0] e = writes[w].entry;
                longint      latency = writes[w].edge_no - (g.first_bit / 10 + 1);
                bit          good;
                good = (e[10] == (w == start)) && (e[9] == g.err) && (g.err || (e[8] == g.k && e[7:0] == g.value));
                if (!good)
                    fail($sformatf("%s: write %0d is %h, group %0d is %s%h err %0d", name, w, e, anchor + w - start,
                                   g.k ? "K" : "D", g.value, g.err));
                else if (latency != 4)
                    fail($sformatf("%s: group %0d written %0d edges after capture", name, anchor + w - start, latency));
                else
                    passed++;
            end
            if (!(groups[anchor].k && groups[anchor].value == 8'hBC))
                fail($sformatf("%s: burst does not start on K28.5", name));
            i = stop;
        end
        if (bursts != bursts_expected)
            fail($sformatf("%s: %0d bursts, expected %0d", name, bursts, bursts_expected));
    endtask

    task automatic reset_lane();
        @(posedge clk);
        #1 rst_n = 1'b0;
    endtask

    task automatic release_lane();
        @(posedge clk);
        #1 rst_n = 1'b1;
    endtask

    // alignment at every bit offset
    task automatic test_offsets();
        for (int offset = 0; offset < 10; offset++)
            for (int variant = 0; variant < 4; variant++) begin
                int     first;
                int     from_group;
                longint data_start;
                reset_lane();
                wait_line();
                from_group = groups.size();
                tx_rd = variant[0];
                put_offset(offset, 1'b1);
                if (variant[1])
                    put_group(8'h50, 1'b0);
                repeat (4) put_idle();
                data_start = appended;
                put_data(30);
                repeat (3) put_idle();
                wait_taken(data_start - 50);
                first = writes.size();
                release_lane();
                wait_line();
                check_writes($sformatf("offset %0d variant %0d", offset, variant), first, from_group, 1);
            end
    endtask

    // sync kept through three errors, lost on four, then found at a new offset
    task automatic test_sync_loss();
        int     first;
        int     from_group;
        int     errors = 0;
        longint data_start;
        reset_lane();
        wait_line();
        from_group = groups.size();
        put_offset(3, 1'b1);
        repeat (3) put_idle();
        data_start = appended;
        put_data(10);
        wait_taken(data_start - 40);
        first = writes.size();
        release_lane();
        repeat (3) put_raw(from_text("1111000101"), 1'b1);
        put_data(10);
        repeat (4) put_raw(from_text("1111000101"), 1'b1);
        put_bits(10'b101, 3);
        repeat (3) put_idle();
        put_data(10);
        wait_line();
        check_writes("sync loss", first, from_group, 2);
        for (int w = first; w < writes.size(); w++)
            errors += writes[w].entry[9];
        if (errors != 7)
            fail($sformatf("sync loss: %0d errored writes, expected 7", errors));
    endtask

    // a group in the wrong disparity column
    task automatic test_disparity();
        int     first;
        int     from_group;
        int     errors = 0;
        longint data_start;
        reset_lane();
        wait_line();
        from_group = groups.size();
        put_offset(7, 1'b1);
        repeat (3) put_idle();
        data_start = appended;
        put_data(5);
        wait_taken(data_start - 40);
        first = writes.size();
        release_lane();
        begin
            bit         wrong = ~tx_rd;
            logic [9:0] word = encode(8'h00, 1'b0, wrong);
            put_raw(word, 1'b1);
        end
        put_data(5);
        wait_line();
        check_writes("disparity", first, from_group, 1);
        for (int w = first; w < writes.size(); w++)
            errors += writes[w].entry[9];
        if (errors != 1)
            fail($sformatf("disparity: %0d errored writes, expected 1", errors));
    endtask

    // Signal detect rising before and after reset release. A rise that
    // reaches the second synchronizer stage after the aligner has found the
    // idles starts a second hunt and a second burst.
    task automatic test_sigdet();
        for (int advance = -4; advance <= 6; advance++) begin
            int     first;
            int     from_group;
            longint data_start;
            reset_lane();
            sigdet = 1'b0;
            wait_line();
            from_group = groups.size();
            put_offset(5, 1'b1);
            repeat (6) put_idle();
            data_start = appended;
            put_data(24);
            wait_taken(data_start - 110);
            first = writes.size();
            fork
                begin
                    if (advance < 0)
                        wait_edges(-advance);
                    else
                        @(posedge clk);
                    #3 sigdet = 1'b1;
                end
                begin
                    if (advance >= 0)
                        wait_edges(advance);
                    release_lane();
                end
            join
            wait_line();
            check_writes($sformatf("sigdet %0d cycles before release", advance), first, from_group, advance >= 2 ? 1 : 2);
        end
    endtask

    // Signal detect rising in a lane that is out of reset, with line noise up
    // to the first idle. The first idle bit reaches the pins in the cycle of
    // the rise (lead 0) or in the next one (lead 1).
    int worst_hunt = 0;

    task automatic test_sigdet_noise();
        if (!rst_n)
            release_lane();
        for (int round = 0; round < 32; round++)
            for (int offset = 0; offset < 10; offset++)
                for (int odd = 0; odd < 2; odd++) begin
                    int     lead = round % 2;
                    string  name = $sformatf("sigdet hunt round %0d offset %0d odd %0d", round, offset, odd);
                    int     first;
                    int     from_group;
                    longint idle_word;
                    longint position;
                    sigdet = 1'b0;
                    wait_line();
                    from_group = groups.size();
                    put_noise(30);
                    put_offset(offset, 1'b1);
                    idle_word = appended / 10;
                    tx_rd = 1'($urandom);
                    if (odd)
                        put_group(8'h50, 1'b0);
                    repeat (6) put_idle();
                    put_data(10);
                    repeat (3) put_idle();

                    do begin
                        @(posedge clk);
                        #1;
                    end while (taken < 10 * (idle_word + 1 - lead));
                    sigdet = 1'b1;

                    // Writes stored up to the fourth edge come from before the new hunt.
                    wait_edges(4);
                    first = writes.size();
                    wait_line();
                    check_writes(name, first, from_group, 1);
                    if (first < writes.size()) begin
                        position = writes[first].edge_no - 5 - idle_word + 1;
                        if (position > worst_hunt)
                            worst_hunt = int'(position);
                        if (position > 6)
                            fail($sformatf("%s: first idle group written is %0d of the idles", name, position));
                    end
                end
    endtask

    initial begin
        #1000000;
        $fatal(1, "watchdog");
    end

    initial begin
        wait_edges(10);
        test_offsets();
        test_sync_loss();
        test_disparity();
        test_sigdet();
        test_sigdet_noise();
        $display("tb_lane_rx: worst realignment on a sigdet hunt %0d idle groups", worst_hunt);
        $display("tb_lane_rx: %0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "lane front end check failed");
        $finish;
    end

endmodule
