`timescale 1ns / 1ps
// Reference model and scoreboard of the stream, REPORT records and counters
//
// Frames are queued per context entry {port, LLID[6:0]} in arrival order. The
// outcome of each frame is a set: whether it may or must reach the stream and
// which discard reasons may count it. Overflow and depth limits depend on when
// the output frees cells, which the model bounds from above, so a frame that
// could meet a full buffer may be dropped and is then counted by reason.
module ponrx_model
    import ponrx_tb_pkg::*;
(
    input logic        core_clk,
    input logic        core_rst_n,
    input logic        m_axis_tvalid,
    input logic        m_axis_tready,
    input logic [63:0] m_axis_tdata,
    input logic [7:0]  m_axis_tkeep,
    input logic        m_axis_tlast,
    input logic [49:0] m_axis_tuser,
    input logic        rpt_valid,
    input logic        rpt_ready,
    input logic [63:0] rpt_data,
    input logic        rpt_last
);

    localparam int MASK_ALL = 32'h3FF;

    // time base
    real       period_ns = 8.0;
    real       edge0_ns = 0.0;
    bit [31:0] time_base = 32'd0;
    int        cycle = 0;

    // context mirror
    bit [14:0] ctx_expected[512];
    bit        ctx_enable[512];
    int        ctx_limit[512];

    frame_t pending[512][$];
    frame_t unstarted[$];
    frame_t accounted[$];
    frame_t reports[4][$];
    int     port_cells[4];
    bit     unknown_window = 0;
    int     slip_allowed[4];
    int     slip_needed[4];

    // stream and record assembly
    byte unsigned beat_bytes[$];
    bit [49:0]    frame_user = 50'd0;
    bit           in_frame = 0;
    int           first_beat_cycle = 0;
    bit [63:0]    record_beats[$];
    bit           last_valid = 0;
    bit           last_ready = 0;
    bit [63:0]    last_data = 64'd0;
    bit [7:0]     last_keep = 8'd0;
    bit           last_tlast = 0;
    bit [49:0]    last_user = 50'd0;
    bit           last_rpt_valid = 0;
    bit           last_rpt_ready = 0;
    bit [63:0]    last_rpt_data = 64'd0;
    bit           last_rpt_last = 0;
    int           reset_cycles = 0;
    bit           armed = 0;

    // results
    int  errors = 0;
    string first_error = "";
    int  frames_delivered = 0;
    int  records_delivered = 0;
    int  beats_total = 0;
    int  bubbles = 0;
    real stamp_error_max_ns = 0.0;
    real stamp_error_low = 1.0e9;
    real stamp_error_high = -1.0e9;
    int  stamp_misses = 0;
    int  stamps_checked = 0;

    initial begin
        for (int e = 0; e < 512; e++) begin
            ctx_expected[e] = 15'd0;
            ctx_enable[e] = 0;
            ctx_limit[e] = 0;
        end
        for (int p = 0; p < 4; p++) begin
            port_cells[p] = 0;
            slip_allowed[p] = 0;
            slip_needed[p] = 0;
        end
        init_contexts();
    end

    function automatic void fail(string message);
        errors++;
        if (errors == 1)
            first_error = message;
        if (errors <= 30)
            $display("ERROR at cycle %0d: %s", cycle, message);
    endfunction

    // state left by the init sweep
    function automatic void init_contexts();
        for (int e = 0; e < 512; e++) begin
            ctx_expected[e] = (e % 128 == 127) ? 15'h7FFF : 15'd0;
            ctx_enable[e] = (e % 128 == 127);
            ctx_limit[e] = (e % 128 == 127) ? 127 : 0;
        end
    endfunction

    function automatic void set_context(int entry, bit [14:0] expected, bit enable, int limit);
        ctx_expected[entry] = expected;
        ctx_enable[entry] = enable;
        ctx_limit[entry] = limit;
    endfunction

    function automatic int entry_of(frame_t f);
        return f.port * 128 + int'(f.llid[6:0]);
    endfunction

    function automatic void add_frame(frame_t f);
        unstarted.push_back(f);
    endfunction

    // fate of a frame whose /S/ has reached the pins
    function automatic void classify(frame_t f);
        int entry = entry_of(f);
        bit fits;
        bit depth_ok;
        int depth = 0;

        f.match = ctx_enable[entry] && ctx_expected[entry] == f.llid[14:0];
        accounted.push_back(f);
        if (f.cut)
            return;
        if (unknown_window) begin
            f.may_deliver = 1;
            f.must_deliver = 0;
            f.reason_mask = MASK_ALL;
            f.uncounted = 1;
            if (f.is_report) begin
                reports[f.port].push_back(f);
                return;
            end
        end else if (f.fault == FAULT_CRC8 || f.fault == FAULT_PREAMBLE) begin
            f.reason_mask = 1 << REASON_CRC8;
        end else if (f.fault == FAULT_K_IN_FRAME || f.fault == FAULT_BAD_CODE) begin
            f.reason_mask = 1 << REASON_CODE;
        end else if (f.data.size() > 1518) begin
            f.reason_mask = 1 << REASON_GIANT;
        end else if (f.data.size() < 64) begin
            f.reason_mask = 1 << REASON_RUNT;
        end else if (f.fault == FAULT_FCS) begin
            f.reason_mask = 1 << REASON_FCS;
        end else if (f.is_report) begin
            if (!f.must_deliver)
                f.may_deliver = 1;
            f.reason_mask = MASK_NONE;
            reports[f.port].push_back(f);
            return;
        end else if (!f.match) begin
            f.reason_mask = 1 << REASON_LLID_MISS;
        end else begin
            for (int i = 0; i < pending[entry].size(); i++)
                if (!pending[entry][i].uncounted)
                    depth++;
            fits = port_cells[f.port] + f.cells() <= 64;
            depth_ok = depth < ctx_limit[entry];
            f.may_deliver = 1;
            f.must_deliver = fits && depth_ok;
            f.reason_mask = (fits ? 0 : (1 << REASON_NO_BUFFER)) | (depth_ok ? 0 : (1 << REASON_DEPTH));
        end
        if (f.may_deliver) begin
            pending[entry].push_back(f);
            port_cells[f.port] += f.cells();
            f.counted_in_queue = 1;
        end
    endfunction

    // A directed test may narrow the outcome once the frame is classified.
    function automatic void force_outcome(frame_t f, bit may_deliver, bit must_deliver, int mask);
        int entry = entry_of(f);
        f.may_deliver = may_deliver;
        f.must_deliver = must_deliver;
        f.reason_mask = mask;
        if (!may_deliver && f.counted_in_queue) begin
            for (int i = 0; i < pending[entry].size(); i++)
                if (pending[entry][i] == f) begin
                    pending[entry].delete(i);
                    break;
                end
            release_cells(f);
        end
    endfunction

    function automatic void release_cells(frame_t f);
        if (f.counted_in_queue) begin
            port_cells[f.port] -= f.cells();
            f.counted_in_queue = 0;
        end
    endfunction

    // Once the design is quiet, a frame still waiting was dropped.
    function automatic void settle();
        for (int e = 0; e < 512; e++)
            for (int i = pending[e].size() - 1; i >= 0; i--) begin
                frame_t f;
                f = pending[e][i];
                if (f.ended || f.cut) begin
                    pending[e].delete(i);
                    f.resolved = 1;
                    release_cells(f);
                end
            end
    endfunction

    // A core reset loses every queued frame; those still arriving are unknown.
    function automatic void core_reset_seen();
        for (int p = 0; p < 4; p++)
            last_index[p] = -1;
        for (int e = 0; e < 512; e++) begin
            for (int i = 0; i < pending[e].size(); i++) begin
                pending[e][i].may_deliver = 1;
                pending[e][i].must_deliver = 0;
                pending[e][i].reason_mask = MASK_ALL;
                pending[e][i].uncounted = 1;
                release_cells(pending[e][i]);
            end
        end
        for (int p = 0; p < 4; p++) begin
            for (int i = 0; i < reports[p].size(); i++) begin
                reports[p][i].must_deliver = 0;
                reports[p][i].uncounted = 1;
            end
            port_cells[p] = 0;
        end
        foreach (accounted[i])
            if (!accounted[i].resolved)
                accounted[i].uncounted = 1;
        init_contexts();
    endfunction

    function automatic real arrival_quanta_error(bit [31:0] stamp, real arrival_ns);
        real quanta = (arrival_ns - edge0_ns) / (2.0 * period_ns);
        longint whole = longint'($floor(quanta));
        bit [31:0] expected = time_base + 32'(whole);
        int difference = int'(stamp - expected);
        return real'(difference) - (quanta - real'(whole));
    endfunction

    function automatic void check_stamp(frame_t f, bit [31:0] stamp, string what);
        real error = arrival_quanta_error(stamp, f.start_time);
        real error_ns = (error < 0.0 ? -error : error) * 2.0 * period_ns;
        stamps_checked++;
        if (error_ns > stamp_error_max_ns)
            stamp_error_max_ns = error_ns;
        if (error > stamp_error_high)
            stamp_error_high = error;
        if (error < stamp_error_low)
            stamp_error_low = error;
        if (error > 1.0 || error < -1.0) begin
            stamp_misses++;
            if (stamp_misses <= 3)
                $display("stamp miss: %s port %0d LLID %h serial %0d: stamp %h is %.2f quanta from the arrival",
                         what, f.port, f.llid, f.serial, stamp, error);
        end
    endfunction

    // compare a delivered frame with the oldest candidates of its entry
    function automatic void frame_seen();
        int port = int'(frame_user[17:16]);
        bit [15:0] llid = frame_user[15:0];
        int entry = port * 128 + int'(llid[6:0]);
        int found = -1;

        for (int i = 0; i < pending[entry].size(); i++) begin
            frame_t f = pending[entry][i];
            bit same = (f.llid == llid) && (f.data.size() == beat_bytes.size());
            if (same)
                for (int b = 0; b < beat_bytes.size(); b++)
                    if (f.data[b] != beat_bytes[b]) begin
                        same = 0;
                        break;
                    end
            if (same) begin
                found = i;
                break;
            end
        end
        if (found < 0) begin
            fail($sformatf("stream frame on port %0d LLID %h of %0d bytes matches no expected frame",
                           port, llid, beat_bytes.size()));
            foreach (accounted[i]) begin
                frame_t f;
                bit same;
                f = accounted[i];
                same = f.data.size() == beat_bytes.size();
                for (int b = 0; b < beat_bytes.size() && same; b++)
                    if (f.data[b] != beat_bytes[b])
                        same = 0;
                if (same)
                    $display("  it is serial %0d, fault %0d, outcome mask %h, may %0d, resolved %0d, delivered %0d",
                             f.serial, f.fault, f.reason_mask, f.may_deliver, f.resolved, f.delivered);
            end
            for (int i = 0; i < pending[entry].size(); i++) begin
                frame_t f;
                int same = 0;
                f = pending[entry][i];
                while (same < f.data.size() && same < beat_bytes.size() && f.data[same] == beat_bytes[same])
                    same++;
                $display("  candidate serial %0d LLID %h of %0d bytes agrees on its first %0d bytes",
                         f.serial, f.llid, f.data.size(), same);
                if (same >= 8 && beat_bytes.size() == f.data.size() + 8) begin
                    int tail = 0;
                    while (tail < f.data.size() - same &&
                           f.data[f.data.size() - 1 - tail] == beat_bytes[beat_bytes.size() - 1 - tail])
                        tail++;
                    $display("  with 8 bytes inserted at byte %0d, it agrees again on its last %0d bytes",
                             same, tail);
                    $write("  inserted bytes");
                    for (int b = 0; b < 8; b++)
                        $write(" %h", beat_bytes[same + b]);
                    $write(", frame bytes 0 to 23");
                    for (int b = 0; b < 24; b++)
                        $write(" %h", f.data[b]);
                    $display("");
                end
            end
            return;
        end
        for (int i = 0; i < found; i++) begin
            frame_t skipped = pending[entry].pop_front();
            skipped.resolved = 1;
            release_cells(skipped);
            if (skipped.must_deliver)
                fail($sformatf("port %0d LLID %h serial %0d was lost: a later frame of its queue came first",
                               skipped.port, skipped.llid, skipped.serial));
        end
        check_llid_order(port, int'(llid[6:0]));
        begin
            frame_t f = pending[entry].pop_front();
            if (!f.may_deliver)
                fail($sformatf("port %0d LLID %h serial %0d came out but must be discarded",
                               f.port, f.llid, f.serial));
            f.delivered = 1;
            f.resolved = 1;
            f.done_cycle = cycle;
            f.first_cycle = first_beat_cycle;
            release_cells(f);
            if (!f.uncounted)
                check_stamp(f, frame_user[49:18], "stream");
            frames_delivered++;
        end
    endfunction

    // Within a port the non-empty LLIDs take turns in index order. A frame
    // that had surely been committed when the previous frame of its port was
    // picked must not be passed over. Picks run up to two frames ahead and
    // commits lag frame ends, hence the margins.
    int last_index[4] = '{-1, -1, -1, -1};
    int last_first[4] = '{0, 0, 0, 0};
    localparam int COMMIT_MARGIN = 400;
    localparam int PICK_MARGIN = 400;

    function automatic int cycle_at(real t);
        return int'($floor((t - edge0_ns) / period_ns));
    endfunction

    function automatic void check_llid_order(int port, int index);
        int previous = last_index[port];
        if (previous >= 0) begin
            for (int step = 1; step < 128; step++) begin
                int between = (previous + step) % 128;
                if (between == index)
                    break;
                for (int i = 0; i < pending[port * 128 + between].size(); i++) begin
                    frame_t g;
                    g = pending[port * 128 + between][i];
                    if (g.must_deliver && g.ended &&
                        cycle_at(g.end_time) + COMMIT_MARGIN + PICK_MARGIN <= last_first[port]) begin
                        fail($sformatf("port %0d served LLID index %0d after %0d while index %0d waited (serial %0d)",
                                       port, index, previous, between, g.serial));
                        break;
                    end
                end
            end
        end
        last_index[port] = index;
        last_first[port] = first_beat_cycle;
    endfunction

    function automatic void record_seen();
        int port = int'(record_beats[0][49:48]);
        int found = -1;

        if (record_beats[0][63:50] != 0)
            fail("REPORT record beat 0 has bits [63:50] set");
        for (int i = 0; i < reports[port].size(); i++) begin
            frame_t f = reports[port][i];
            bit same = f.llid == record_beats[0][47:32];
            for (int k = 1; k <= 6 && same; k++) begin
                bit [63:0] expected = 64'd0;
                for (int b = 0; b < 8; b++) begin
                    int index = 16 + 8 * (k - 1) + b;
                    if (index < 60)
                        expected[8 * b +: 8] = f.data[index];
                end
                if (record_beats[k] != expected)
                    same = 0;
            end
            if (same) begin
                found = i;
                break;
            end
        end
        if (found < 0) begin
            fail($sformatf("REPORT record of port %0d LLID %h matches no REPORT sent", port,
                           record_beats[0][47:32]));
            return;
        end
        for (int i = 0; i < found; i++) begin
            frame_t skipped = reports[port].pop_front();
            skipped.resolved = 1;
            if (skipped.must_deliver)
                fail($sformatf("REPORT serial %0d of port %0d was lost before a later one", skipped.serial, port));
        end
        begin
            frame_t f = reports[port].pop_front();
            f.delivered = 1;
            f.resolved = 1;
            f.done_cycle = cycle;
            if (!f.uncounted)
                check_stamp(f, record_beats[0][31:0], "REPORT");
            records_delivered++;
        end
    endfunction

    always @(posedge core_clk) begin
        cycle <= cycle + 1;

        // classify frames whose /S/ has been captured
        for (int i = unstarted.size() - 1; i >= 0; i--) begin
            frame_t f;
            f = unstarted[i];
            if (f.started || f.cut) begin
                unstarted.delete(i);
                if (f.started)
                    classify(f);
                else begin
                    f.resolved = 1;
                    f.reason_mask = MASK_NONE;
                end
            end
        end

        // outputs mean nothing before the first core reset has acted
        if (!core_rst_n)
            armed <= 1;

        if (!core_rst_n || !armed) begin
            reset_cycles <= core_rst_n ? 0 : reset_cycles + 1;
            if (reset_cycles >= 1 && (m_axis_tvalid || rpt_valid))
                fail("tvalid or rpt_valid high during core reset");
            beat_bytes.delete();
            record_beats.delete();
            in_frame <= 0;
            last_valid <= 0;
            last_rpt_valid <= 0;
        end else begin
            reset_cycles <= 0;

            // a held transfer keeps its payload
            if (last_valid && !last_ready) begin
                if (!m_axis_tvalid)
                    fail("tvalid fell before the beat was taken");
                else if (m_axis_tdata != last_data || m_axis_tkeep != last_keep ||
                         m_axis_tlast != last_tlast || m_axis_tuser != last_user)
                    fail("stream beat changed while held");
            end
            if (last_rpt_valid && !last_rpt_ready) begin
                if (!rpt_valid)
                    fail("rpt_valid fell before the beat was taken");
                else if (rpt_data != last_rpt_data || rpt_last != last_rpt_last)
                    fail("REPORT beat changed while held");
            end
            last_valid <= m_axis_tvalid;
            last_ready <= m_axis_tready;
            last_data <= m_axis_tdata;
            last_keep <= m_axis_tkeep;
            last_tlast <= m_axis_tlast;
            last_user <= m_axis_tuser;
            last_rpt_valid <= rpt_valid;
            last_rpt_ready <= rpt_ready;
            last_rpt_data <= rpt_data;
            last_rpt_last <= rpt_last;

            if (in_frame && !m_axis_tvalid)
                bubbles++;
            if (m_axis_tvalid && m_axis_tready) begin
                beats_total++;
                if (!in_frame)
                    first_beat_cycle = cycle;
                if (in_frame && m_axis_tuser != frame_user)
                    fail("tuser changed inside a frame");
                if (!in_frame)
                    frame_user = m_axis_tuser;
                if (!m_axis_tlast && m_axis_tkeep != 8'hFF)
                    fail($sformatf("tkeep %h on a beat that is not the last", m_axis_tkeep));
                if (m_axis_tlast && (m_axis_tkeep == 8'h00 || (m_axis_tkeep & (m_axis_tkeep + 8'd1)) != 8'h00))
                    fail($sformatf("tkeep %h on the last beat", m_axis_tkeep));
                for (int b = 0; b < 8; b++)
                    if (m_axis_tkeep[b])
                        beat_bytes.push_back(m_axis_tdata[8 * b +: 8]);
                if (beat_bytes.size() > 1518 && beat_bytes.size() <= 1526)
                    fail($sformatf("stream frame on port %0d longer than 1518 bytes", frame_user[17:16]));
                in_frame <= !m_axis_tlast;
                if (m_axis_tlast) begin
                    frame_seen();
                    beat_bytes.delete();
                end
            end

            if (rpt_valid && rpt_ready) begin
                record_beats.push_back(rpt_data);
                if (rpt_last != (record_beats.size() == 7)) begin
                    fail($sformatf("rpt_last %0d on record beat %0d", rpt_last, record_beats.size() - 1));
                    foreach (record_beats[i])
                        $display("  beat %0d: %h", i, record_beats[i]);
                end
                if (rpt_last || record_beats.size() == 7) begin
                    record_seen();
                    record_beats.delete();
                end
            end
        end
    end

    // Expected counters over the accounted frames. Ranges come from frames
    // whose outcome is a set.
    int  count_min[4][12];
    int  count_max[4][12];
    int  discard_min[4];
    int  discard_max[4];

    function automatic void close_accounts();
        for (int p = 0; p < 4; p++) begin
            for (int i = 0; i < 12; i++) begin
                count_min[p][i] = 0;
                count_max[p][i] = 0;
            end
            discard_min[p] = 0;
            discard_max[p] = 0;
            count_max[p][9] = slip_allowed[p];
            count_min[p][9] = slip_needed[p];
        end
        foreach (accounted[i]) begin
            frame_t f = accounted[i];
            int p = f.port;
            if (f.uncounted)
                continue;
            if (f.is_report && f.reason_mask == MASK_NONE) begin
                if (f.delivered) begin
                    count_min[p][11]++;
                    count_max[p][11]++;
                end else if (f.must_deliver) begin
                    fail($sformatf("REPORT serial %0d of port %0d never came out", f.serial, p));
                end else begin
                    count_min[p][10]++;
                    count_max[p][10]++;
                end
                continue;
            end
            if (f.delivered)
                continue;
            if (f.must_deliver) begin
                fail($sformatf("port %0d LLID %h serial %0d (%0d bytes) never came out (cut %0d, ended %0d, at %.1f ns)",
                               p, f.llid, f.serial, f.data.size(), f.cut, f.ended, f.end_time));
                continue;
            end
            if (f.reason_mask == 0) begin
                fail($sformatf("port %0d serial %0d has no outcome", p, f.serial));
                continue;
            end
            begin
                int reasons = 0;
                int only = 0;
                for (int r = 1; r <= 9; r++)
                    if (f.reason_mask[r]) begin
                        reasons++;
                        only = r;
                        count_max[p][counter_of_reason(r)]++;
                    end
                if (reasons == 1 && !f.reason_mask[0])
                    count_min[p][counter_of_reason(only)]++;
                if (!f.reason_mask[0])
                    discard_min[p]++;
                if (reasons > 0)
                    discard_max[p]++;
            end
        end
    endfunction

    // counter entry figures of one context entry
    function automatic void entry_expected(int entry, output int committed, output int octets,
                                 output int discarded_min, output int discarded_max);
        committed = 0;
        octets = 0;
        discarded_min = 0;
        discarded_max = 0;
        foreach (accounted[i]) begin
            frame_t f = accounted[i];
            if (f.uncounted || entry_of(f) != entry || f.is_report)
                continue;
            if (f.delivered) begin
                committed++;
                octets += f.data.size();
            end else if (f.match && f.reason_mask[8:1] != 0) begin
                discarded_max++;
                if (!f.reason_mask[0] && !f.reason_mask[REASON_CRC8])
                    discarded_min++;
            end
        end
    endfunction

    // one failure for all stamps, with their spread
    function automatic void close_stamps();
        $display("stamps checked %0d, error from %.2f to %.2f quanta", stamps_checked, stamp_error_low,
                 stamp_error_high);
        if (stamp_misses > 0)
            fail($sformatf("%0d of %0d stamps are more than one quantum from the arrival (%.2f to %.2f)",
                           stamp_misses, stamps_checked, stamp_error_low, stamp_error_high));
    endfunction

    function automatic bit all_quiet();
        if (unstarted.size() > 0 || in_frame || record_beats.size() > 0)
            return 0;
        return 1;
    endfunction

    function automatic void new_accounts();
        accounted.delete();
        for (int p = 0; p < 4; p++) begin
            slip_allowed[p] = 0;
            slip_needed[p] = 0;
        end
    endfunction

endmodule
