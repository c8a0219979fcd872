--- a/design.json
+++ b/design.json
@@ -96,7 +96,8 @@
       "+test=reset_ahb",
       "+test=reset_all",
       "+test=ahb",
-      "+test=phase"
+      "+test=phase",
+      "+test=lock_held"
     ],
     "timescale": "1ns/1ps"
   },
