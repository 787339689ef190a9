diff --git a/model/mlfq_model.py b/model/mlfq_model.py
index ea00e65..e8033fb 100644
--- a/model/mlfq_model.py
+++ b/model/mlfq_model.py
@@ -21,6 +21,10 @@ HOLD_OVERRIDE = 32
 PART_INIT_EDGES = 64
 TOP_INIT_EDGES = 257
 REGISTER_HOLD_OFF = 48
+# scan timeline from its start at B+2: compares from B+119, BINNED clear at B+629,
+# broadcast at B+630 to B+657
+SCAN_COMPARE = 117
+SCAN_CLEAR = 627
 COUNT_MAX = (1 << 32) - 1
 TCP = 6
 FLAG_FIN = 1
@@ -40,7 +44,8 @@ REG_QUANTILE = 0x0100
 REG_THRESHOLD = 0x0200
 BLOCK_ID = 0x4D4C4651
 CONTROL_RESET = 0x00000401
-CONTROL_MASK = 0x00001F01
+CONTROL_MASK = 0x00001F03
+CONTROL_HOLD = 0x00000002
 
 RESET_THRESHOLDS = [1 << (10 + 2 * (slot % THRESHOLDS)) for slot in range(SLOTS)]
 RESET_QUANTILES = [((slot % THRESHOLDS) + 1) * 8192 for slot in range(SLOTS)]
@@ -289,6 +294,8 @@ class Partition:
                 if op8.new_count >= self.active[base + i]:
                     queue += 1
             op8.result = op8.result | queue << 16
+            if self.events is not None:
+                self.log("demote", cls=op8.cls, count=op8.new_count)
             if self.events is not None and self.active != RESET_THRESHOLDS:
                 plain = sum(op8.new_count >= t for t in RESET_THRESHOLDS[:THRESHOLDS])
                 if plain != queue:
@@ -314,6 +321,7 @@ class Partition:
         if inputs.epoch_swap:
             self.active = list(self.shadow)
             self.epoch = inputs.epoch_id
+            self.log("swap", active=tuple(self.active))
         if inputs.thr_valid:
             self.shadow[inputs.thr_index] = inputs.thr_value
         if inputs.inject:
@@ -547,7 +555,10 @@ class Top:
         self.scan_bank = 0
         self.scan_busy = 0
         self.broadcast = deque()
+        self.broadcast_held = 0
+        self.set_pending = 0
         self.clear_at = None
+        self.updates = {}
         self.out_sweep_enable = 0
         self.out_idle = 0
         self.out_inject = 0
@@ -645,9 +656,17 @@ class Top:
 
         # scan and broadcast
         self.out_thr = None
+        for slot, value in self.updates.pop(t, ()):
+            self.threshold[slot] = value
         if self.broadcast:
-            self.out_thr = self.broadcast.popleft()
-            self.threshold[self.out_thr[0]] = self.out_thr[1]
+            # The hold is sampled at the first edge of the broadcast, before this edge's writes.
+            if len(self.broadcast) == SLOTS:
+                self.broadcast_held = (self.control & CONTROL_HOLD) >> 1
+                self.set_pending = 1 - self.broadcast_held
+                self.log("broadcast", edge=edge, held=self.broadcast_held)
+            item = self.broadcast.popleft()
+            if not self.broadcast_held:
+                self.out_thr = item
             if not self.broadcast:
                 self.scan_busy = 0
         if self.clear_at == t:
@@ -658,8 +677,9 @@ class Top:
         if self.scan_at == t:
             self.scan_at = None
             self.scan_busy = 1
+            self.set_pending = 0
             self.next_thresholds = self.scan(self.scan_bank)
-            self.clear_at = t + 2 * BINS + 1
+            self.clear_at = t + SCAN_CLEAR
 
         # top outputs
         self.out_sweep_enable = self.control & 1
@@ -683,7 +703,10 @@ class Top:
             self.write(address, value)
 
     def scan(self, bank):
+        """Thresholds of a scan starting now, with THRESHOLD's updates at their compares."""
+        start = self.index
         thresholds = list(self.threshold)
+        self.updates = {}
         for cls in range(CLASSES):
             total = self.binned[cls][bank]
             bins = self.histogram[cls][bank]
@@ -696,11 +719,13 @@ class Top:
                     running = (running + bins[index]) & ((1 << 40) - 1)
                     for i in range(THRESHOLDS):
                         if found[i] is None and running >= targets[i]:
-                            found[i] = bin_low(index)
+                            found[i] = index
                 for i in range(THRESHOLDS):
                     if found[i] is None:
                         raise ModelError(f"class {cls} target {targets[i]} not reached")
-                    thresholds[cls * THRESHOLDS + i] = found[i]
+                    thresholds[cls * THRESHOLDS + i] = bin_low(found[i])
+                    at = start + SCAN_COMPARE + 2 * found[i]
+                    self.updates.setdefault(at, []).append((cls * THRESHOLDS + i, bin_low(found[i])))
             self.histogram[cls][bank] = [0] * BINS
         self.log("scan", bank=bank, totals=[self.binned[c][bank] for c in range(CLASSES)],
                  thresholds=thresholds)
@@ -723,7 +748,8 @@ class Top:
         if address == REG_STATUS:
             parts = sum(self.capture_ready[p] << p for p in range(PARTITIONS))
             return ((1 if ready and self.ready else 0) | self.ready << 1 | parts << 2
-                    | self.epoch_id << 8 | self.scan_busy << 16 | self.bank << 17)
+                    | self.epoch_id << 8 | self.scan_busy << 16 | self.bank << 17
+                    | self.set_pending << 18)
         if address == REG_CONTROL:
             return self.control
         if address == REG_EPOCH_LENGTH:
diff --git a/model/test_model.py b/model/test_model.py
index 99a5495..1d4e9c0 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -545,3 +545,204 @@ def test_write_during_reset_waits_for_hold_off():
     landed = 1 + values.index(0x1F00)
     assert landed == 11 + m.REGISTER_HOLD_OFF
     assert set(values[:landed - 1]) == {m.CONTROL_RESET}
+
+
+# threshold hold
+HOLD_CONTROL = m.CONTROL_RESET | m.CONTROL_HOLD
+FIRST_BOUNDARY = 11 + 1023
+SECOND_BOUNDARY = FIRST_BOUNDARY + m.EPOCH_FLOOR
+THIRD_BOUNDARY = SECOND_BOUNDARY + m.EPOCH_FLOOR
+
+
+class HoldBench:
+    """Idle block with 1,024-cycle epochs, exact write edges and sizes placed in the histograms."""
+
+    def __init__(self, writes=None, probes=None):
+        writes = dict(writes or {})
+        writes.setdefault(100, []).insert(0, (m.REG_EPOCH_LENGTH, m.EPOCH_FLOOR))
+        self.events = []
+        self.block = m.Block(WAYS, writes, probes, self.events)
+        self.top = self.block.top
+
+    def run_to(self, edge, rst_n=1):
+        while self.block.edge < edge:
+            self.block.step(0 if self.block.edge < 8 else rst_n, [None] * 4)
+
+    def place(self, cls, size, count):
+        """Sizes binned into the active bank, as the binner would."""
+        bank = self.top.bank
+        self.top.histogram[cls][bank][m.size_bin(size)] += count
+        self.top.binned[cls][bank] += count
+
+    def active(self, partition=0):
+        return self.block.partitions[partition].active[:m.THRESHOLDS]
+
+    def shadow(self, partition=0):
+        return self.block.partitions[partition].shadow[:m.THRESHOLDS]
+
+    def broadcasts(self):
+        return [(f["edge"], f["held"]) for n, f in self.events if n == "broadcast"]
+
+    def sample(self, edge, address):
+        return self.block.samples[(edge, address)]
+
+
+RESET_CLASS0 = m.RESET_THRESHOLDS[:m.THRESHOLDS]
+SET_1408 = [m.bin_low(m.size_bin(1500))] * m.THRESHOLDS
+SET_4608 = [m.bin_low(m.size_bin(5000))] * m.THRESHOLDS
+
+
+def test_hold_bit_reads_back_and_reset_value():
+    writes = {200: [(m.REG_CONTROL, 0xFFFFFFFF)], 300: [(m.REG_CONTROL, 0x00000002)]}
+    probes = {199: [m.REG_CONTROL], 200: [m.REG_CONTROL], 300: [m.REG_CONTROL, m.REG_STATUS]}
+    bench = HoldBench(writes, probes)
+    bench.run_to(320)
+    assert bench.sample(199, m.REG_CONTROL) == m.CONTROL_RESET
+    assert bench.sample(200, m.REG_CONTROL) == 0x1F03
+    assert bench.sample(300, m.REG_CONTROL) == 0x2
+    assert not (bench.sample(300, m.REG_STATUS) >> 18) & 1
+
+
+@pytest.mark.parametrize("offset, held", [(-500, True), (-1, True), (0, False), (1, False),
+                                          (14, False), (27, False)])
+def test_hold_sampled_at_broadcast_first_edge(offset, held):
+    # A hold set at B+629 or earlier stops the broadcast at B+630. One applied at B+630 or later
+    # acts at the next scan. A sample at B+2 would let the set of the broadcast go out at
+    # offset -500.
+    first = FIRST_BOUNDARY + 630
+    probes = {first - 1: [m.REG_STATUS], first: [m.REG_STATUS],
+              SECOND_BOUNDARY + 1: [m.REG_STATUS], SECOND_BOUNDARY + 2: [m.REG_STATUS]}
+    bench = HoldBench({first + offset: [(m.REG_CONTROL, HOLD_CONTROL)]}, probes)
+    bench.run_to(500)
+    bench.place(0, 1500, 10)
+    valid = 0
+    while bench.block.edge < first + 40:
+        bench.run_to(bench.block.edge + 1)
+        valid += bench.top.out_thr is not None
+    assert bench.broadcasts() == [(first, int(held))]
+    assert valid == (0 if held else m.SLOTS)
+    bench.run_to(SECOND_BOUNDARY + 3)
+    pending = [(bench.sample(edge, m.REG_STATUS) >> 18) & 1
+               for edge in (first - 1, first, SECOND_BOUNDARY + 1, SECOND_BOUNDARY + 2)]
+    assert pending == ([0, 0, 0, 0] if held else [0, 1, 1, 0])
+    assert bench.active() == (RESET_CLASS0 if held else SET_1408)
+    # the next scan samples the hold that is now set
+    bench.run_to(SECOND_BOUNDARY + 631)
+    assert bench.broadcasts()[-1] == (SECOND_BOUNDARY + 630, 1)
+
+
+def test_hold_cleared_at_broadcast_first_edge_keeps_it_held():
+    first = FIRST_BOUNDARY + 630
+    writes = {200: [(m.REG_CONTROL, HOLD_CONTROL)],
+              first: [(m.REG_CONTROL, m.CONTROL_RESET)]}
+    bench = HoldBench(writes)
+    bench.run_to(500)
+    bench.place(0, 1500, 10)
+    bench.run_to(SECOND_BOUNDARY + 631)
+    assert bench.broadcasts() == [(first, 1), (SECOND_BOUNDARY + 630, 0)]
+    assert bench.active() == RESET_CLASS0
+    bench.run_to(THIRD_BOUNDARY + 3)
+    assert bench.active() == SET_1408
+
+
+def test_threshold_changes_at_its_compare_not_at_broadcast():
+    # THRESHOLD is the last computed set. During every scan it differs from the set last
+    # broadcast, which the partitions hold in their shadow set until B+630.
+    compare = FIRST_BOUNDARY + 119 + 2 * m.size_bin(1500)
+    probes = {edge: [m.REG_THRESHOLD] for edge in (compare - 1, compare, FIRST_BOUNDARY + 629)}
+    bench = HoldBench(probes=probes)
+    bench.run_to(500)
+    bench.place(0, 1500, 10)
+    bench.run_to(FIRST_BOUNDARY + 629)
+    assert bench.sample(compare - 1, m.REG_THRESHOLD) == 1024
+    assert bench.sample(compare, m.REG_THRESHOLD) == SET_1408[0]
+    assert bench.top.threshold[:m.THRESHOLDS] == SET_1408
+    assert bench.shadow() == RESET_CLASS0
+    bench.run_to(FIRST_BOUNDARY + 660)
+    assert bench.shadow() == SET_1408
+
+
+def test_threshold_keeps_measuring_under_hold():
+    # Under the hold THRESHOLD still takes each scan's thresholds while the partitions keep
+    # the set in use, so THRESHOLD reads the traffic and not the partitions.
+    bench = HoldBench({200: [(m.REG_CONTROL, HOLD_CONTROL)]})
+    bench.run_to(500)
+    bench.place(0, 1500, 10)
+    bench.run_to(SECOND_BOUNDARY - 200)
+    assert bench.top.threshold[:m.THRESHOLDS] == SET_1408
+    bench.place(0, 5000, 10)
+    bench.run_to(THIRD_BOUNDARY + 3)
+    assert bench.top.threshold[:m.THRESHOLDS] == SET_4608
+    assert bench.active() == RESET_CLASS0 and bench.shadow() == RESET_CLASS0
+    assert [held for _, held in bench.broadcasts()] == [1, 1]
+    assert bench.top.binned[0] == [0, 0]
+
+
+def test_scan_timeline_with_and_without_hold():
+    for control in (m.CONTROL_RESET, HOLD_CONTROL):
+        probes = {edge: [m.REG_STATUS, m.REG_BINNED]
+                  for edge in (FIRST_BOUNDARY + 1, FIRST_BOUNDARY + 2, FIRST_BOUNDARY + 628,
+                               FIRST_BOUNDARY + 629, FIRST_BOUNDARY + 656, FIRST_BOUNDARY + 657)}
+        bench = HoldBench({200: [(m.REG_CONTROL, control)]}, probes)
+        bench.run_to(500)
+        bench.place(0, 1500, 10)
+        bench.run_to(FIRST_BOUNDARY + 700)
+        busy = [(bench.sample(edge, m.REG_STATUS) >> 16) & 1
+                for edge in (FIRST_BOUNDARY + 1, FIRST_BOUNDARY + 2, FIRST_BOUNDARY + 656,
+                             FIRST_BOUNDARY + 657)]
+        assert busy == [0, 1, 1, 0]
+        assert bench.sample(FIRST_BOUNDARY + 628, m.REG_BINNED) == 10
+        assert bench.sample(FIRST_BOUNDARY + 629, m.REG_BINNED) == 0
+
+
+def test_hold_set_while_pending_keeps_pending_set():
+    first = FIRST_BOUNDARY + 630
+    probes = {first + 100: [m.REG_STATUS], SECOND_BOUNDARY + 2: [m.REG_STATUS]}
+    bench = HoldBench({first + 100: [(m.REG_CONTROL, HOLD_CONTROL)]}, probes)
+    bench.run_to(500)
+    bench.place(0, 1500, 10)
+    bench.run_to(SECOND_BOUNDARY - 200)
+    bench.place(0, 5000, 10)
+    assert (bench.sample(first + 100, m.REG_STATUS) >> 18) & 1
+    bench.run_to(SECOND_BOUNDARY + 3)
+    assert bench.active() == SET_1408
+    assert not (bench.sample(SECOND_BOUNDARY + 2, m.REG_STATUS) >> 18) & 1
+    bench.run_to(THIRD_BOUNDARY + 3)
+    assert bench.active() == SET_1408
+    assert bench.top.threshold[:m.THRESHOLDS] == SET_4608
+
+
+def test_hold_cleared_broadcasts_next_scan():
+    writes = {200: [(m.REG_CONTROL, HOLD_CONTROL)],
+              SECOND_BOUNDARY + 100: [(m.REG_CONTROL, m.CONTROL_RESET)]}
+    bench = HoldBench(writes)
+    bench.run_to(500)
+    bench.place(0, 1500, 10)
+    bench.run_to(SECOND_BOUNDARY + 629)
+    # clearing sends nothing at once
+    assert bench.active() == RESET_CLASS0 and bench.shadow() == RESET_CLASS0
+    bench.run_to(THIRD_BOUNDARY - 5)
+    assert bench.active() == RESET_CLASS0 and bench.shadow() == SET_1408
+    bench.run_to(THIRD_BOUNDARY + 3)
+    assert bench.active() == SET_1408
+
+
+def test_core_reset_clears_hold_and_pending():
+    first = FIRST_BOUNDARY + 630
+    bench = HoldBench({first + 50: [(m.REG_CONTROL, HOLD_CONTROL)]})
+    bench.run_to(500)
+    bench.place(0, 1500, 10)
+    bench.run_to(first + 100)
+    assert bench.top.control == HOLD_CONTROL and bench.top.set_pending == 1
+    reset_edge = bench.block.edge
+    bench.run_to(reset_edge + 4, rst_n=0)
+    bench.run_to(reset_edge + 20)
+    assert bench.top.control == m.CONTROL_RESET and bench.top.set_pending == 0
+    assert bench.top.threshold == m.RESET_THRESHOLDS and bench.active() == RESET_CLASS0
+    # the first scan after the reset broadcasts as in release 1.0
+    bench.block.pending.append((m.REG_EPOCH_LENGTH, m.EPOCH_FLOOR))
+    bench.run_to(reset_edge + 200)
+    bench.place(0, 5000, 10)
+    bench.run_to(reset_edge + 2800)
+    assert bench.broadcasts()[-1][1] == 0
+    assert bench.active() == SET_4608
