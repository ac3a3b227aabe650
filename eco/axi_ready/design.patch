--- a/design.json
+++ b/design.json
@@ -114,7 +114,8 @@
       "+test=lane_reset",
       "+test=link_errors",
       "+test=registers",
-      "+test=rob_slots"
+      "+test=rob_slots",
+      "+test=arbitration"
     ],
     "timescale": "1ns/1ps"
   },
