--- a/tests/lane/tb_elastic_buf.sv
+++ b/tests/lane/tb_elastic_buf.sv
@@ -57,6 +57,7 @@
     int          gap_length    = 0;
     int          since_release = 0;
     int          sent          = 0;
+    int          errored_tail  = 0;
     logic [8:0]  seq           = 9'd0;
 
     always @(posedge rx_clk or negedge rx_lane_rst_n) begin
@@ -73,7 +74,7 @@
                     burst_new = 1'b1;
             end else if (since_release >= 2 && burst_left > 0) begin
                 wr_valid  <= 1'b1;
-                wr_entry  <= {burst_new, 1'b0, seq};
+                wr_entry  <= {burst_new, burst_left <= errored_tail, seq};
                 seq       = seq + 9'd1;
                 burst_new = 1'b0;
                 burst_left--;
@@ -303,6 +304,14 @@
             trial("long gap", 40, -1, DEPTH + 10, 30, 1, 1);
         wait_drained("long gaps");
 
+        // The same gap behind the four errored groups that the aligner writes
+        // before it loses sync is a burst's end, with no slip.
+        errored_tail = 4;
+        for (int phase = 0; phase < 4; phase++)
+            trial("long gap behind errors", 40, -1, DEPTH + 10, 30, 0, 0);
+        errored_tail = 0;
+        wait_drained("long gaps behind errors");
+
         // a new burst without a lock loss waits for half fill
         check_centre = 1'b1;
         for (int gap = 1; gap < DEPTH / 2 - 3; gap++) begin
--- a/tests/lane/tb_lane_rx.sv
+++ b/tests/lane/tb_lane_rx.sv
@@ -309,9 +309,8 @@
             fail($sformatf("disparity: %0d errored writes, expected 1", errors));
     endtask
 
-    // Signal detect rising before and after reset release. A rise that
-    // reaches the second synchronizer stage after the aligner has found the
-    // idles starts a second hunt and a second burst.
+    // Signal detect rising before and after reset release. No comma is
+    // taken while signal detect is low, so every case gives one burst.
     task automatic test_sigdet();
         for (int advance = -4; advance <= 6; advance++) begin
             int     first;
@@ -342,7 +341,7 @@
                 end
             join
             wait_line();
-            check_writes($sformatf("sigdet %0d cycles before release", advance), first, from_group, advance >= 2 ? 1 : 2);
+            check_writes($sformatf("sigdet %0d cycles before release", advance), first, from_group, 1);
         end
     endtask
 
