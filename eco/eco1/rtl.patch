--- a/rtl/ponrx_elastic_buf.v
+++ b/rtl/ponrx_elastic_buf.v
@@ -184,7 +184,10 @@
                     read       = ~empty;
                     state_next = DRAIN;
                 end else if (empty) begin
-                    slip       = 1'b1;
+                    // The aligner writes four errored groups before it
+                    // loses sync, so a buffer that runs empty behind an
+                    // errored group is at a burst's end, not slipping.
+                    slip       = ~rd_entry[9];
                     state_next = IDLE;
                 end else if (above_max) begin
                     slip       = 1'b1;
--- a/rtl/ponrx_lane_rx.v
+++ b/rtl/ponrx_lane_rx.v
@@ -72,9 +72,11 @@
     // Until two cycles after a sigdet rise, the older word of the window can
     // still hold line noise from ahead of the first idle, and a comma
     // pattern there would set a false offset. We take no comma from those
-    // windows, whether the lane was in reset or not.
-    wire window_noisy = sigdet_sync & ~sigdet_age[1];
-    wire comma_take   = comma_seen & ~window_noisy;
+    // windows, whether the lane was in reset or not. Nor do we take one
+    // while sigdet is low, so that a dark line between bursts, with rx_lock
+    // held high, gives no false sync on its noise.
+    wire comma_allowed = sigdet_sync & sigdet_age[1];
+    wire comma_take    = comma_seen & comma_allowed;
 
     // aligner state
     reg       hunt;
