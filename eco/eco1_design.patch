--- a/design.json
+++ b/design.json
@@ -69,7 +69,13 @@
       "+test=tokens +seed=7",
       "+test=picks +seed=8",
       "+test=random +seed=11",
-      "+test=random +seed=12"
+      "+test=random +seed=12",
+      "+test=bist_rerun +sram_fault=3 +sram_fault_ns=8000 +poll_gap=0 +seed=21",
+      "+test=bist_rerun +sram_fault=13 +sram_fault_ns=8000 +poll_gap=6 +seed=22",
+      "+test=bist_phase +seed=23",
+      "+test=bist_cfg_phase +seed=24",
+      "+test=bist_cases +seed=25",
+      "+test=bist_reset +seed=26"
     ]
   },
   "spec": "doc/plan.rst",
