--- a/design.json
+++ b/design.json
@@ -20,13 +20,13 @@
   "clocks": [
     {
       "port": "clk",
-      "period_ns": 1.0416,
-      "target_ns": 1.0416
+      "period_ns": 0.9375,
+      "target_ns": 0.9375
     },
     {
       "port": "reg_clk",
-      "period_ns": 2.0832,
-      "target_ns": 2.0832
+      "period_ns": 1.875,
+      "target_ns": 1.875
     }
   ],
   "reset": {
@@ -75,9 +75,9 @@
   ],
   "platform": "asap7",
   "flow": {
-    "config": "flow/config.mk",
+    "config": "flow/final_1066.mk",
     "sdc": [
-      "constraints/makalu_l1d_func.sdc"
+      "constraints/makalu_l1d_1066_func.sdc"
     ]
   },
   "goal": {
