--- a/model/README.rst
+++ b/model/README.rst
@@ -10,8 +10,11 @@ final-size hold) and the top (final-size FIFOs, binner, histograms, epoch
 timer, scan and threshold broadcast, register file) one core edge at a time.
 It follows the scan's timeline to the edge: THRESHOLD takes each new value at
 its compare, BINNED is cleared at B+629, and the broadcast runs from B+630 to
-B+657 unless the threshold hold, sampled at B+630, stops it. REVISION reads
-0x00000100 at all times and ignores writes. It uses only the Python 3 standard
+B+657 unless the threshold hold, sampled at B+630, stops it. A class 3
+packet, the switch's network control traffic, takes queue 0 whatever its
+count, and every other class takes the number of its class's thresholds that
+the count reaches. REVISION reads 0x00000101 (base revision 1, metal revision
+1) at all times and ignores writes. It uses only the Python 3 standard
 library, and reads WAYS from ``rtl/mlfq_pkg.sv``.
 
 The model also counts the reads and writes of every flow table bank. A packet
@@ -195,7 +198,7 @@ scale with WAYS.
      - A 4-cycle core reset in mid-traffic, descriptors one edge before and
        at ready, a read right after it, then a core reset 100 cycles into a
        scan, after which THRESHOLD, BINNED and EPOCH_COUNT read their reset
-       values, and REVISION reads 0x00000100.
+       values, and REVISION reads 0x00000101.
    * - reset_mgmt
      - 5,236
      - Traffic throughout, with a window in which the testbench applies its
--- a/model/mlfq_model.py
+++ b/model/mlfq_model.py
@@ -26,6 +26,8 @@ REGISTER_HOLD_OFF = 48
 SCAN_COMPARE = 117
 SCAN_CLEAR = 627
 COUNT_MAX = (1 << 32) - 1
+# network control traffic, never demoted
+CONTROL_CLASS = 3
 TCP = 6
 FLAG_FIN = 1
 FLAG_RST = 4
@@ -44,8 +46,8 @@ REG_BINNED = 0x0040
 REG_QUANTILE = 0x0100
 REG_THRESHOLD = 0x0200
 BLOCK_ID = 0x4D4C4651
-# base revision 1, metal revision 0
-REVISION = 0x00000100
+# base revision 1, metal revision 1
+REVISION = 0x00000101
 CONTROL_RESET = 0x00000401
 CONTROL_MASK = 0x00001F03
 CONTROL_HOLD = 0x00000002
@@ -317,14 +319,15 @@ class Partition:
         op8 = self.operations.get(n - 7)
         if op8 is not None and op8.kind == PACKET:
             base = op8.cls * THRESHOLDS
-            queue = 0
+            reached = 0
             for i in range(THRESHOLDS):
                 if op8.new_count >= self.active[base + i]:
-                    queue += 1
+                    reached += 1
+            queue = 0 if op8.cls == CONTROL_CLASS else reached
             op8.result = op8.result | queue << 16
             if self.events is not None:
-                self.log("demote", cls=op8.cls, count=op8.new_count)
-            if self.events is not None and self.active != RESET_THRESHOLDS:
+                self.log("demote", cls=op8.cls, count=op8.new_count, reached=reached)
+            if self.events is not None and self.active != RESET_THRESHOLDS and op8.cls != CONTROL_CLASS:
                 plain = sum(op8.new_count >= t for t in RESET_THRESHOLDS[:THRESHOLDS])
                 if plain != queue:
                     self.log("queue_changed", queue=queue, plain=plain)
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -208,6 +208,42 @@ def test_forwarding_at_gap(gap):
         assert (result >> 21) & 1 == (1 if index == 0 else 0)
 
 
+
+# class 3 stays in queue 0 past every threshold, other classes demote on the same counts
+@pytest.mark.parametrize("cls", range(m.CLASSES))
+def test_control_class_kept_in_queue_0(cls):
+    lengths = [64, 1000, 3100] + [16383] * (m.RESET_THRESHOLDS[m.THRESHOLDS - 1] // 16383 + 1)
+    packets = len(lengths)
+    stim = idle_lines(8, 0) + idle_lines(80)
+    for index, length in enumerate(lengths):
+        stim.append(m.stim_line(1, [packet(index, length, cls=cls)] * 4))
+    stim += idle_lines(40)
+    outputs, _ = m.run(stim, WAYS)
+    counts = [sum(lengths[:index + 1]) for index in range(packets)]
+    plain = [sum(count >= t for t in m.RESET_THRESHOLDS[:m.THRESHOLDS]) for count in counts]
+    assert set(plain) == set(range(m.THRESHOLDS + 1))
+    for partition in range(m.PARTITIONS):
+        results = [out[partition] for out in outputs if out and out[partition] is not None]
+        assert len(results) == packets
+        queues = [(result >> 16) & 7 for result in results]
+        assert queues == ([0] * packets if cls == m.CONTROL_CLASS else plain)
+        assert [(result >> 19) & 3 for result in results] == [cls] * packets
+        assert [result & 0xFFFF for result in results] == list(range(packets))
+
+
+# the control class keeps queue 0 under any active thresholds, class 2 beside it does not
+def test_control_class_ignores_active_thresholds():
+    block = m.Block(WAYS)
+    for line in idle_lines(8, 0) + idle_lines(80):
+        block.step(*m.split_stim(line))
+    for partition in block.partitions:
+        partition.active = [1] * m.SLOTS
+    results = []
+    for line in [m.stim_line(1, [packet(1, 64, cls=3), packet(2, 64, cls=2)] * 2)] + idle_lines(20):
+        results += [result for result in block.step(*m.split_stim(line)) if result is not None]
+    assert sorted(((r >> 19) & 3, (r >> 16) & 7) for r in results) == [(2, 7)] * 2 + [(3, 0)] * 2
+
+
 def test_two_flows_one_set_interleaved():
     rng = g.Run("unit", 0, 5, WAYS)
     first = rng.flow(set_index=9, cls=2, protocol=17)
@@ -557,7 +593,7 @@ def test_revision_is_read_only_and_fixed():
     probes = {edge: [m.REG_REVISION, 0x001C, m.REG_EPOCH_COUNT] for edge in edges}
     stim = [m.stim_line(0 if line < 8 else 1, [None] * 4) for line in range(420)]
     _, block = m.run(stim, WAYS, writes, probes)
-    assert [block.samples[(edge, m.REG_REVISION)] for edge in edges] == [0x00000100] * len(edges)
+    assert [block.samples[(edge, m.REG_REVISION)] for edge in edges] == [0x00000101] * len(edges)
     assert [block.samples[(edge, 0x001C)] for edge in edges] == [0] * len(edges)
     assert block.samples[(400, m.REG_EPOCH_COUNT)] == 0
 
