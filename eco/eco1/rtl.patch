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
