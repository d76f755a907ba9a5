--- a/design.json
+++ b/design.json
@@ -59,8 +59,8 @@
     "seconds": 40,
     "plusargs": [
       "+test=workload +seed=1",
-      "+test=mbist +seed=1",
-      "+test=mbist +sram_fault=10 +seed=1",
+      "+test=mbist +seed=1 +then=bist_phase:23,bist_cases:25,bist_rerun:21 +sram_late_fault=3 +sram_late_fault_ns=194500 +poll_gap=0",
+      "+test=mbist +sram_fault=10 +sram_fault_until_ns=14000 +seed=1 +then=bist_cfg_phase:24,bist_reset:26,bist_rerun:22 +sram_late_fault=13 +sram_late_fault_ns=270800 +poll_gap=6",
       "+test=resets +seed=2",
       "+test=reset_sweep +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
       "+test=storm +seed=4",
