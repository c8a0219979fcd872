--- a/rtl/ponrx_lane_rx.v
+++ b/rtl/ponrx_lane_rx.v
@@ -12,7 +12,8 @@
     input  wire        sigdet_async,
     output reg         wr_valid,
     output reg  [10:0] wr_entry,
-    output wire        in_sync
+    output wire        in_sync,
+    output wire        sigdet_low
 );
 
     integer k;
@@ -69,6 +70,13 @@
 
     wire sigdet_rise = sigdet_sync & ~sigdet_age[0];
 
+    // Once the second stage shows rx_sigdet low, the groups in decode and in
+    // the write register can hold bits from after the fall. Both go out
+    // with code_err set: the one in decode through wr_entry[9], the one in
+    // the write register through sigdet_low, which the top ORs into the
+    // entry as the buffer takes it.
+    assign sigdet_low = ~sigdet_sync;
+
     // Until two cycles after a sigdet rise, the older word of the window can
     // still hold line noise from ahead of the first idle, and a comma
     // pattern there would set a false offset. We take no comma from those
@@ -112,8 +120,8 @@
         end else begin
             if (hunting)
                 offset <= comma_first;
-            hunt        <= hunting ? ~comma_take : lose_sync;
-            group_valid <= hunting ? comma_take : ~lose_sync;
+            hunt        <= hunting ? ~comma_take : lose_sync | sigdet_low;
+            group_valid <= hunting ? comma_take : ~lose_sync & ~sigdet_low;
             group_first <= hunting & comma_take;
         end
     end
@@ -159,7 +167,7 @@
     end
 
     always @(posedge clk) begin
-        wr_entry <= {group_first, code_err, k_flag, data};
+        wr_entry <= {group_first, code_err | sigdet_low, k_flag, data};
     end
 
 endmodule
--- a/rtl/ponrx.v
+++ b/rtl/ponrx.v
@@ -127,8 +127,10 @@
             wire        rx_core_rst_n;
             wire        rx_lane_rst_n;
             wire        wr_valid;
+            wire [10:0] lane_entry;
             wire [10:0] wr_entry;
             wire        in_sync;
+            wire        sigdet_low;
             wire        rd_valid;
             wire [10:0] rd_entry;
             wire [5:0]  rd_fill;
@@ -163,10 +165,13 @@
                 .code_in      (rx_code[10*p+9:10*p]),
                 .sigdet_async (rx_sigdet[p]),
                 .wr_valid     (wr_valid),
-                .wr_entry     (wr_entry),
-                .in_sync      (in_sync)
+                .wr_entry     (lane_entry),
+                .in_sync      (in_sync),
+                .sigdet_low   (sigdet_low)
             );
 
+            assign wr_entry = {lane_entry[10], lane_entry[9] | sigdet_low, lane_entry[8:0]};
+
             // lane state seen from core_clk
             ponrx_sync u_lane_up_sync (
                 .clk   (core_clk_root),
