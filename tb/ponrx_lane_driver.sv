`timescale 1ns / 1ps
// One SerDes lane: recovered clock, 10-bit code groups, signal detect and lock
module ponrx_lane_driver
    import ponrx_tb_pkg::*;
(
    output logic       rx_clk,
    output logic [9:0] rx_code,
    output logic       rx_sigdet,
    output logic       rx_lock
);

    real period_ns = 8.0;
    real phase_ns = 0.0;
    real stretch_ns = 0.0;
    bit  running = 0;

    // symbols: [10] random word, [9] K, [8] invalid group, [7:0] value
    int     symbol_queue[$];
    frame_t symbol_frame[$];
    int     symbol_mark[$];
    frame_t frame_queue[$];
    bit     bit_queue[$];
    bit     disparity = 0;
    int     idle_before = 0;
    int     idles_after = 6;
    bit     line_on = 0;
    frame_t current = null;

    // marks of the first bit of /S/ (1) and the last bit of /T/ (2)
    longint bits_pushed = 0;
    longint bits_popped = 0;
    longint mark_position[$];
    int     mark_kind[$];
    frame_t mark_frame[$];
    int     pins_kind[$];
    frame_t pins_frame[$];

    // rx_clk edges since the clock started
    longint edge_count = 0;

    // frames go on sending while lock is low, as a SerDes that still sees light would
    bit     send_while_down = 0;

    tb_random source = new(1);

    initial begin
        rx_clk = 0;
        rx_code = 10'd0;
        rx_sigdet = 0;
        rx_lock = 0;
    end

    // Clock, with one stretched low phase when a new burst moves the phase.
    // A negative stretch shortens it, which lets a lane run ahead of core_clk.
    initial begin
        wait (running);
        #(phase_ns);
        forever begin
            rx_clk = 1;
            #(period_ns / 2.0);
            rx_clk = 0;
            #(period_ns / 2.0 + stretch_ns);
            stretch_ns = 0.0;
        end
    end

    function automatic void push_symbol(bit is_k, bit [7:0] value, bit invalid, frame_t owner, int mark);
        symbol_queue.push_back({22'd0, is_k, invalid, value});
        symbol_frame.push_back(owner);
        symbol_mark.push_back(mark);
    endfunction

    function automatic void push_idle();
        // /I1/ restores negative disparity, /I2/ keeps it
        push_symbol(1, 8'hBC, 0, null, 0);
        push_symbol(0, 8'h50, 0, null, 0);
    endfunction

    function automatic void expand_frame(frame_t f);
        bit [7:0] preamble[5];
        bit [7:0] crc;
        int count = f.data.size();
        int total;

        preamble[0] = 8'hD5;
        preamble[1] = 8'h55;
        preamble[2] = 8'h55;
        preamble[3] = f.llid[15:8];
        preamble[4] = f.llid[7:0];
        crc = crc8_preamble(preamble);
        if (f.fault == FAULT_CRC8)
            crc = crc ^ 8'h10;

        push_symbol(1, 8'hFB, 0, f, 1);
        push_symbol(0, 8'h55, 0, f, 0);
        push_symbol(0, (f.fault == FAULT_PREAMBLE) ? 8'h57 : 8'hD5, 0, f, 0);
        push_symbol(0, 8'h55, 0, f, 0);
        push_symbol(0, 8'h55, 0, f, 0);
        push_symbol(0, f.llid[15:8], 0, f, 0);
        push_symbol(0, f.llid[7:0], 0, f, 0);
        push_symbol(0, crc, 0, f, 0);
        for (int i = 0; i < count; i++) begin
            if (f.fault == FAULT_K_IN_FRAME && i == f.fault_at)
                push_symbol(1, 8'h1C, 0, f, 0);
            else if (f.fault == FAULT_BAD_CODE && i == f.fault_at)
                push_symbol(0, f.data[i], 1, f, 0);
            else if (f.line_error && i == count - 1)
                push_symbol(0, f.data[i] ^ 8'h01, 0, f, 0);
            else
                push_symbol(0, f.data[i], 0, f, 0);
        end
        push_symbol(1, 8'hFD, 0, f, 2);
        push_symbol(1, 8'hF7, 0, f, 0);
        total = 8 + count + 2;
        if (total % 2 == 1)
            push_symbol(1, 8'hF7, 0, f, 0);
        for (int i = 0; i < idles_after; i++)
            push_idle();
    endfunction

    function automatic void refill_symbols();
        if (symbol_queue.size() > 0)
            return;
        if (idle_before > 0) begin
            push_idle();
            idle_before -= 2;
            return;
        end
        if (line_on && frame_queue.size() > 0) begin
            frame_t f = frame_queue.pop_front();
            expand_frame(f);
            return;
        end
        push_idle();
    endfunction

    function automatic void encode_next();
        int symbol;
        frame_t owner;
        int mark;
        bit [9:0] word;

        refill_symbols();
        symbol = symbol_queue.pop_front();
        owner = symbol_frame.pop_front();
        mark = symbol_mark.pop_front();
        if (symbol[10])
            word = 10'(source.next());
        else if (symbol[8])
            word = invalid_code(disparity);
        else
            word = encode_8b10b(symbol[9], symbol[7:0], disparity);
        if (mark == 1) begin
            mark_position.push_back(bits_pushed);
            mark_kind.push_back(1);
            mark_frame.push_back(owner);
        end
        if (mark == 2) begin
            mark_position.push_back(bits_pushed + 9);
            mark_kind.push_back(2);
            mark_frame.push_back(owner);
        end
        if (owner != null && mark == 1)
            current = owner;
        for (int i = 0; i < 10; i++)
            bit_queue.push_back(word[i]);
        bits_pushed += 10;
    endfunction

    always @(posedge rx_clk) begin
        bit [9:0] word;

        edge_count++;

        // the word on the pins is captured at this edge
        while (pins_kind.size() > 0) begin
            int kind;
            frame_t f;
            kind = pins_kind.pop_front();
            f = pins_frame.pop_front();
            if (f != null) begin
                if (kind == 1 && !f.cut) begin
                    f.started = 1;
                    f.start_time = $realtime;
                    f.start_edge = edge_count;
                end
                if (kind == 2 && !f.cut) begin
                    f.ended = 1;
                    f.end_time = $realtime;
                    if (current == f)
                        current = null;
                end
            end
        end

        while (bit_queue.size() < 10)
            encode_next();
        for (int i = 0; i < 10; i++)
            word[i] = bit_queue.pop_front();
        while (mark_position.size() > 0 && mark_position[0] < bits_popped + 10) begin
            void'(mark_position.pop_front());
            pins_kind.push_back(mark_kind.pop_front());
            pins_frame.push_back(mark_frame.pop_front());
        end
        bits_popped += 10;
        rx_code <= #(0.5) word;
    end

    // control from the testbench

    task automatic start_clock(real period, real phase);
        period_ns = period;
        phase_ns = phase;
        running = 1;
    endtask

    // move the clock by one low phase within a burst
    task automatic skew(real amount);
        stretch_ns = amount;
        @(posedge rx_clk);
        @(posedge rx_clk);
    endtask

    task automatic wait_edges(int count);
        repeat (count)
            @(posedge rx_clk);
    endtask

    function automatic void push_frame(frame_t f);
        frame_queue.push_back(f);
    endfunction

    // Idles after /T/R/, six by default. Three give the shortest gap that a
    // gigabit receiver must take, 64 bit times from the FCS to /S/.
    function automatic void set_gap(int idles);
        idles_after = idles;
    endfunction

    // invalid code groups behind whatever is queued
    function automatic void push_noise(int count);
        for (int i = 0; i < count; i++)
            push_symbol(0, 8'h00, 1, null, 0);
    endfunction

    // random words, as the SerDes gives them with no light on the fibre
    function automatic void push_random(int count);
        for (int i = 0; i < count; i++) begin
            symbol_queue.push_back(1 << 10);
            symbol_frame.push_back(null);
            symbol_mark.push_back(0);
        end
    endfunction

    // a comma with valid data groups behind it, on which a hunting aligner
    // takes a false sync
    function automatic void push_false_sync(int count);
        push_symbol(1, 8'hBC, 0, null, 0);
        for (int i = 0; i < count; i++)
            push_symbol(0, 8'(source.next()), 0, null, 0);
    endfunction

    // A comma, an idle and /S/ with a preamble that lacks its SLD, put
    // ahead of whatever is queued. A lane that takes the comma counts one
    // preamble error.
    function automatic void push_false_start();
        bit [8:0] start[9] = '{9'h1BC, 9'h050, 9'h1FB, 9'h055, 9'h055, 9'h055, 9'h055, 9'h055, 9'h055};
        for (int i = 8; i >= 0; i--) begin
            symbol_queue.push_front({22'd0, start[i][8], 1'b0, start[i][7:0]});
            symbol_frame.push_front(null);
            symbol_mark.push_front(0);
        end
    endfunction

    task automatic drop_sigdet();
        rx_sigdet <= #(0.5) 0;
    endtask

    function automatic bit busy();
        return current != null || frame_queue.size() > 0;
    endfunction

    // Queue f behind pairs more idle pairs on an idle line, and return the
    // edge that will capture the first bit of its /S/. Call it between edges.
    function automatic longint push_frame_after(frame_t f, int pairs);
        longint position = bits_pushed + 10 * symbol_queue.size() + 20 * pairs;
        idle_before = 2 * pairs;
        frame_queue.push_back(f);
        return edge_count + 2 + (position - bits_popped) / 10;
    endfunction

    // lock alone, with the line as it is
    function automatic void raise_lock();
        rx_lock = 1;
    endfunction

    // Drop lock and signal detect. The frame on the line is cut and the
    // symbols behind it are lost; frames not yet begun wait for the next burst.
    task automatic lock_down(bit with_sigdet, output frame_t cut);
        cut = null;
        @(posedge rx_clk);
        rx_lock <= #(0.5) 0;
        if (with_sigdet)
            rx_sigdet <= #(0.5) 0;
        if (send_while_down)
            return;
        line_on = 0;
        if (current != null)
            if (!current.ended) begin
                current.cut = 1;
                cut = current;
            end
        current = null;
        symbol_queue.delete();
        symbol_frame.delete();
        symbol_mark.delete();
        mark_position.delete();
        mark_kind.delete();
        mark_frame.delete();
        pins_kind.delete();
        pins_frame.delete();
        idle_before = 0;
    endtask

    // Drop lock just after rx edge number target. The count is read clear
    // of the edge, and late is set when that edge has already passed.
    task automatic lock_down_at(longint target, bit with_sigdet, output frame_t cut, output bit late);
        #(0.1);
        late = edge_count >= target;
        while (edge_count < target - 1) begin
            @(posedge rx_clk);
            #(0.1);
        end
        lock_down(with_sigdet, cut);
    endtask

    // Start a burst: move the clock phase by stretch, slip the bit stream by
    // offset bits, raise signal detect and lock lock_delay edges later and
    // send idles code groups before the first frame.
    task automatic burst_up(real stretch, int offset, int lock_delay, int idles, bit raise_sigdet);
        stretch_ns = stretch;
        @(posedge rx_clk);
        if (stretch > 0.0)
            @(posedge rx_clk);
        bit_queue.delete();
        for (int i = 0; i < offset; i++)
            bit_queue.push_back(source.next() & 1);
        bits_popped = 0;
        bits_pushed = offset;
        disparity = 0;
        symbol_queue.delete();
        symbol_frame.delete();
        symbol_mark.delete();
        idle_before = idles;
        line_on = 1;
        if (raise_sigdet)
            rx_sigdet <= #(0.5) 1;
        repeat (lock_delay)
            @(posedge rx_clk);
        rx_lock <= #(0.5) 1;
    endtask

endmodule
