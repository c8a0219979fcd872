--- a/tb/ponrx_lane_driver.sv
+++ b/tb/ponrx_lane_driver.sv
@@ -14,7 +14,7 @@
     real stretch_ns = 0.0;
     bit  running = 0;
 
-    // symbols: [10] random word, [9] K, [8] invalid group, [7:0] value
+    // symbols: [11] bit slip of [3:0] bits, [10] random word, [9] K, [8] invalid group, [7:0] value
     int     symbol_queue[$];
     frame_t symbol_frame[$];
     int     symbol_mark[$];
@@ -144,6 +144,12 @@
         symbol = symbol_queue.pop_front();
         owner = symbol_frame.pop_front();
         mark = symbol_mark.pop_front();
+        if (symbol[11]) begin
+            for (int i = 0; i < symbol[3:0]; i++)
+                bit_queue.push_back(source.next() & 1);
+            bits_pushed += symbol[3:0];
+            return;
+        end
         if (symbol[10])
             word = 10'(source.next());
         else if (symbol[8])
@@ -259,6 +265,25 @@
             push_symbol(0, 8'(source.next()), 0, null, 0);
     endfunction
 
+    // Four invalid groups, on which the aligner loses sync, then a slip of
+    // slip bits and a valid code stream of about count groups at the new
+    // offset: idles and /S/ with a preamble that lacks its SLD, over and
+    // over. A lane that syncs on it counts one preamble error for each /S/
+    // that it decodes.
+    function automatic void push_false_offset(int count, int slip);
+        push_noise(4);
+        symbol_queue.push_back((1 << 11) | slip);
+        symbol_frame.push_back(null);
+        symbol_mark.push_back(0);
+        for (int sent = 0; sent < count; sent += 11) begin
+            push_idle();
+            push_idle();
+            push_symbol(1, 8'hFB, 0, null, 0);
+            for (int i = 0; i < 6; i++)
+                push_symbol(0, 8'h55, 0, null, 0);
+        end
+    endfunction
+
     // A comma, an idle and /S/ with a preamble that lacks its SLD, put
     // ahead of whatever is queued. A lane that takes the comma counts one
     // preamble error.
--- a/tb/ponrx_tb.sv
+++ b/tb/ponrx_tb.sv
@@ -2103,6 +2103,15 @@
         lane_sends_while_down(p, 0);
     endtask
 
+    function automatic void lane_false_offset(int p, int count, int slip);
+        case (p)
+            0: u_lane0.push_false_offset(count, slip);
+            1: u_lane1.push_false_offset(count, slip);
+            2: u_lane2.push_false_offset(count, slip);
+            default: u_lane3.push_false_offset(count, slip);
+        endcase
+    endfunction
+
     function automatic void lane_false_start(int p);
         case (p)
             0: u_lane0.push_false_start();
@@ -2125,10 +2134,17 @@
     int dark_checks[4] = '{0, 0, 0, 0};
 
     // Random words with rx_sigdet still high, ahead of the usual noise, at
-    // two burst ends of each lane. +late=N sets their length. A sync taken
-    // on them can last into the dark time, which is therefore not checked.
+    // the first two checked burst ends of each lane. +late=N sets their
+    // length. A sync taken on them must end with the fall, so their dark
+    // times are checked as the others are.
+    // +false_offset sends a valid code stream there instead, slipped off
+    // the burst's offset, from four groups ahead of it on into the dark
+    // time. The aligner loses the burst's offset and syncs on the stream
+    // while rx_sigdet is still high, so it keeps decoding /S/ groups until
+    // the fall ends the sync.
     int held_late = 40;
     int late_ends[4] = '{0, 0, 0, 0};
+    bit false_offset = 0;
 
     // error counters 0 to 8 and the slip counter of port p
     task automatic read_error_counters(int p, output int counts[10]);
@@ -2161,9 +2177,10 @@
                                p, i, int'(16'(end_counts[i] - start_counts[i])), lane_edge_count(p) - fall_edge));
     endtask
 
-    // The model takes up to two preamble errors for each late end.
-    function automatic void allow_noise_preambles(int p);
-        for (int i = 0; i < 2; i++) begin
+    // The model takes up to two preamble errors for each late end of random
+    // words, and one for each /S/ of a false offset stream ahead of the fall.
+    function automatic void allow_noise_preambles(int p, int count);
+        for (int i = 0; i < count; i++) begin
             frame_t noise = new_frame(p, 16'h0000, 64);
             u_model.force_outcome(noise, 0, 0, MASK_NONE | (1 << REASON_CRC8));
             u_model.accounted.push_back(noise);
@@ -2176,21 +2193,30 @@
         for (int burst = 0; burst < 10; burst++) begin
             frame_t f;
             int guard = held_guards[(burst + 3 * p) % 10];
-            int late = (burst % 5 == 2) ? held_late : 0;
+            int late = (guard >= DARK_CHECKED && late_ends[p] < 2) ? held_late : 0;
             for (int i = 0; i < 2; i++) begin
                 f = new_frame(p, any_llid(p), source.range(64, 160));
                 lane_push(p, f);
             end
             wait_frame_end(f);
-            if (late > 0) begin
-                lane_noise_part(p, 2, late);
-                allow_noise_preambles(p);
+            if (late > 0 && false_offset) begin
+                int slip = 1 + (3 * p + late_ends[p]) % 9;
+                lane_false_offset(p, late + guard + 40 + 4000, slip);
+                allow_noise_preambles(p, (late + 14) / 11 + 2);
                 late_ends[p]++;
+                if (verbose)
+                    $display("lane %0d false offset stream slipped by %0d bits", p, slip);
+            end else begin
+                if (late > 0) begin
+                    lane_noise_part(p, 2, late);
+                    allow_noise_preambles(p, 2);
+                    late_ends[p]++;
+                end
+                lane_noise(p, (burst + p) % 3, guard + 40 + (guard >= DARK_CHECKED ? 4000 : 0));
             end
-            lane_noise(p, (burst + p) % 3, guard + 40 + (guard >= DARK_CHECKED ? 4000 : 0));
             lane_edges(p, 14 + late);
             lane_dark(p);
-            if (guard >= DARK_CHECKED && late == 0)
+            if (guard >= DARK_CHECKED)
                 check_dark(p, guard);
             else
                 lane_edges(p, guard);
@@ -2215,6 +2241,9 @@
         end
         if ($value$plusargs("late=%d", held_late))
             watchdog_cycles += 4 * held_late;
+        false_offset = $test$plusargs("false_offset");
+        if (false_offset)
+            $display("late ends carry a valid code stream at a false offset");
         start_up(3, 127);
         m_axis_tready <= #(1) 1;
         wait_core(200);
--- a/tests/lane/tb_lane_rx.sv
+++ b/tests/lane/tb_lane_rx.sv
@@ -11,6 +11,10 @@
     wire         wr_valid;
     wire  [10:0] wr_entry;
     wire         in_sync;
+    wire         sigdet_low;
+
+`ifdef LANE_WITHOUT_SIGDET_LOW
+    assign sigdet_low = 1'b0;
 
     ponrx_lane_rx dut (
         .clk          (clk),
@@ -21,6 +25,18 @@
         .wr_entry     (wr_entry),
         .in_sync      (in_sync)
     );
+`else
+    ponrx_lane_rx dut (
+        .clk          (clk),
+        .rst_n        (rst_n),
+        .code_in      (code_in),
+        .sigdet_async (sigdet),
+        .wr_valid     (wr_valid),
+        .wr_entry     (wr_entry),
+        .in_sync      (in_sync),
+        .sigdet_low   (sigdet_low)
+    );
+`endif
 
     always #4 clk = ~clk;
 
@@ -126,10 +142,13 @@
         code_in = take_word();
     end
 
+    // The top ORs sigdet_low into the code error bit of the entry as the
+    // buffer takes it, so each write is recorded here with that mark, from
+    // the values that stand before this edge.
     always @(posedge clk) begin
         edges++;
         if (wr_valid)
-            writes.push_back('{wr_entry, edges});
+            writes.push_back('{{wr_entry[10], wr_entry[9] | sigdet_low, wr_entry[8:0]}, edges});
         code_in <= take_word();
     end
 
@@ -396,8 +415,142 @@
                 end
     endtask
 
+    // Signal detect falling inside a burst
+    // The fall reaches the pins between the edges that capture words f - 1
+    // and f, early (ahead of word f) or late (after it), and the first
+    // synchronizer stage takes it at the edge that captures word f (fast)
+    // or one edge later (slow). The synchronizer here is the plain one, so
+    // the slow case moves the fall just past that edge, which the first
+    // stage then sees as a metastable flop that settled to the old level.
+    // Group n is the one whose first bit is in word n. The aligner writes
+    // the groups before the two marked ones good and nothing after them.
+    // The table gives, relative to f, the first group that holds a bit from
+    // after the fall and the groups from before it that are lost, by
+    // resolution (fast, slow), place (early, late) and offset (0, 1 to 9).
+    int fall_first_after [2][2][2] = '{'{'{0, -1}, '{1, 0}}, '{'{0, -1}, '{1, 0}}};
+    int fall_lost        [2][2][2] = '{'{'{2, 1}, '{3, 2}}, '{'{1, 0}, '{2, 1}}};
+    int fall_marked      [2]       = '{-2, -1};
+    int fall_trials = 0;
+
+    // noise behind the fall: /S/ with its preamble, /T/R/, or /T/R/ as the
+    // last groups ahead of the fall and /S/ behind it
+    task automatic sigdet_fall_trial(input int offset, input bit late, input bit slow, input int kind);
+        string  name = $sformatf("sigdet fall %s %s offset %0d %s", slow ? "slow" : "fast", late ? "late" : "early",
+                                 offset, kind == 0 ? "/S/ behind" : kind == 1 ? "/T/ behind" : "/T/ ahead");
+        int     first;
+        int     from_group;
+        longint data_start;
+        longint fall_word;
+        longint boundary;
+        longint first_after = -1;
+        longint marked;
+        longint last_n = -1;
+        int     lost;
+        bit     zero_offset = (offset == 0);
+
+        reset_lane();
+        sigdet = 1'b1;
+        wait_line();
+        from_group = groups.size();
+        put_offset(offset, 1'b0);
+        repeat (4) put_idle();
+        data_start = appended;
+        put_group(8'hFB, 1'b1);
+        fall_word = data_start / 10 + 14;
+        boundary = 10 * (fall_word + late);
+        while (appended + (kind == 2 ? 30 : 10) <= boundary)
+            put_data(1);
+        if (kind == 2) begin
+            put_group(8'hFD, 1'b1);
+            if (appended + 10 <= boundary)
+                put_group(8'hF7, 1'b1);
+        end
+        for (int i = 0; i < 3; i++) begin
+            if (kind == 1) begin
+                put_group(8'hFD, 1'b1);
+                put_group(8'hF7, 1'b1);
+                put_group(8'hF7, 1'b1);
+            end else begin
+                put_group(8'hFB, 1'b1);
+                repeat (6) put_group(8'h55, 1'b0);
+            end
+        end
+
+        wait_taken(data_start - 50);
+        first = writes.size();
+        release_lane();
+        while (edges < fall_word + slow)
+            wait_edges(1);
+        if (edges != fall_word + slow)
+            fail($sformatf("%s: the fall was set up too late", name));
+        #(slow ? 0 : 2) sigdet = 1'b0;
+        wait_line();
+        wait_edges(10);
+
+        // groups in the trial by their first word
+        for (int g = from_group; g < groups.size(); g++)
+            if (groups[g].first_bit + 9 >= boundary) begin
+                first_after = groups[g].first_bit / 10;
+                break;
+            end
+        if (first_after != fall_word + fall_first_after[slow][late][!zero_offset])
+            fail($sformatf("%s: first group after the fall is in word %0d, the table says %0d", name, first_after,
+                           fall_word + fall_first_after[slow][late][!zero_offset]));
+        marked = fall_word + fall_marked[slow];
+
+        for (int w = first; w < writes.size(); w++) begin
+            logic [10:0] e = writes[w].entry;
+            longint      n = writes[w].edge_no - 5;
+            int          index = -1;
+            for (int g = from_group; g < groups.size(); g++)
+                if (groups[g].first_bit / 10 == n) begin
+                    index = g;
+                    break;
+                end
+            if (index < 0) begin
+                fail($sformatf("%s: write %0d at edge %0d matches no group", name, w - first, writes[w].edge_no));
+                continue;
+            end
+            if (w > first && n != last_n + 1)
+                fail($sformatf("%s: write %0d is group of word %0d after word %0d", name, w - first, n, last_n));
+            last_n = n;
+            if (groups[index].first_bit + 9 >= boundary && !e[9])
+                fail($sformatf("%s: group of word %0d holds bits from after the fall and was written good as %h",
+                               name, n, e));
+            if (n > marked + 1)
+                fail($sformatf("%s: group of word %0d written as %h after the last marked group", name, n, e));
+            else if (n >= marked) begin
+                if (e[10] || !e[9])
+                    fail($sformatf("%s: group of word %0d written as %h, expected errored", name, n, e));
+                else
+                    passed++;
+            end else if (e[10] != (w == first) || e[9] || e[8] != groups[index].k || e[7:0] != groups[index].value)
+                fail($sformatf("%s: group of word %0d written as %h, expected %s%h", name, n, e,
+                               groups[index].k ? "K" : "D", groups[index].value));
+            else
+                passed++;
+        end
+        if (first >= writes.size() || writes[first].entry != 11'h5BC)
+            fail($sformatf("%s: the burst does not start with K28.5", name));
+        if (last_n != marked + 1)
+            fail($sformatf("%s: last write is the group of word %0d, expected %0d", name, last_n, marked + 1));
+        lost = int'(first_after - marked);
+        if (lost != fall_lost[slow][late][!zero_offset])
+            fail($sformatf("%s: %0d groups from before the fall lost, the table says %0d", name, lost,
+                           fall_lost[slow][late][!zero_offset]));
+        fall_trials++;
+    endtask
+
+    task automatic test_sigdet_fall();
+        for (int slow = 0; slow < 2; slow++)
+            for (int late = 0; late < 2; late++)
+                for (int offset = 0; offset < 10; offset++)
+                    for (int kind = 0; kind < 3; kind++)
+                        sigdet_fall_trial(offset, late[0], slow[0], kind);
+    endtask
+
     initial begin
-        #1000000;
+        #2000000;
         $fatal(1, "watchdog");
     end
 
@@ -408,6 +561,8 @@
         test_disparity();
         test_sigdet();
         test_sigdet_noise();
+        test_sigdet_fall();
+        $display("tb_lane_rx: %0d signal detect falls, each write against the fall tables", fall_trials);
         $display("tb_lane_rx: worst realignment on a sigdet hunt %0d idle groups", worst_hunt);
         $display("tb_lane_rx: %0d passed, %0d failed", passed, failed);
         if (failed != 0)
