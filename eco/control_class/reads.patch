--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -785,6 +785,13 @@
         restore_lane(run, 0, first, saved)
 
 
+# Class 3's thresholds decide no queue from release 2.2 on, so only a read shows them:
+# every class 3 slot that the every-third reads leave out
+def control_threshold_reads():
+    slots = range(m.CONTROL_CLASS * m.THRESHOLDS, (m.CONTROL_CLASS + 1) * m.THRESHOLDS)
+    return [m.REG_THRESHOLD + 4 * slot for slot in slots if slot % 3]
+
+
 def run_aging(ways):
     run = Run("aging", KIND_TRAFFIC, 1505, ways)
     rng = run.rng
@@ -832,7 +839,8 @@
     last_final = max(f["edge"] for n, f in events if n == "binned")
     place_quiet_reads(run, [m.REG_EPOCH_COUNT, m.REG_STATUS]
                       + [m.REG_BINNED + 4 * i for i in range(8)]
-                      + [m.REG_THRESHOLD + 4 * i for i in range(0, m.SLOTS, 3)],
+                      + [m.REG_THRESHOLD + 4 * i for i in range(0, m.SLOTS, 3)]
+                      + control_threshold_reads(),
                       max(last_final + 20, last + SCAN_WINDOW + 10), spacing=10)
     landing_windows(run)
     run.extend(max(op.high for op in run.registers) + 100)
@@ -858,6 +866,10 @@
     run.require("thresholds move queues", lambda r: r.count("queue_changed") >= 50)
     run.require("several epochs advance",
                 lambda r: sum(f["advanced"] for n, f in r.events if n == "boundary") >= 5)
+    run.require("class 3 thresholds read after a computed set", lambda r: any(
+        op.check and op.expect != m.RESET_THRESHOLDS[(op.address - m.REG_THRESHOLD) // 4]
+        for op in r.registers if not op.write
+        and m.REG_THRESHOLD + 4 * m.CONTROL_CLASS * m.THRESHOLDS <= op.address < m.REG_THRESHOLD + 4 * m.SLOTS))
     run.require("nonzero BINNED read", lambda r: any(
         op.check and op.expect and m.REG_BINNED <= op.address < m.REG_BINNED + 32
         for op in r.registers))
