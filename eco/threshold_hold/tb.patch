diff --git a/designs/mlfq_demoter.json b/designs/mlfq_demoter.json
index 9815a65..c4cc1ca 100644
--- a/designs/mlfq_demoter.json
+++ b/designs/mlfq_demoter.json
@@ -77,7 +77,8 @@
       "+test=regport",
       "+test=reset_core",
       "+test=reset_mgmt",
-      "+test=reset_both"
+      "+test=reset_both",
+      "+test=hold"
     ],
     "timescale": "1ns/1ps"
   },
diff --git a/model/README.rst b/model/README.rst
index 14637b3..aaa5f2b 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -8,8 +8,10 @@ core cycle does not matter, it gives the four result ports for every cycle. It
 models the four partitions (pipeline P1 to P12, overlays, victim rank, sweep,
 final-size hold) and the top (final-size FIFOs, binner, histograms, epoch
 timer, scan and threshold broadcast, register file) one core edge at a time.
-It uses only the Python 3 standard library, and reads WAYS from
-``rtl/mlfq_pkg.sv``.
+It follows the scan's timeline to the edge: THRESHOLD takes each new value at
+its compare, BINNED is cleared at B+629, and the broadcast runs from B+630 to
+B+657 unless the threshold hold, sampled at B+630, stops it. It uses only the
+Python 3 standard library, and reads WAYS from ``rtl/mlfq_pkg.sv``.
 
 ``gen_cases.py`` builds the testbench runs, simulates each with the model and
 writes the vectors into ``tests/cases/NAME/`` (``stim.hex``, ``expect.hex``,
@@ -52,6 +54,19 @@ landing window (the landing edge minus 4 to 40 core cycles after the start,
 widened for back-to-back ops), and reads of STATUS, BINNED and THRESHOLD are
 left unchecked within 700 cycles after an epoch boundary.
 
+An edge-exact operation lands at the edge that the crossing gives. The front
+end launches the request at mgmt edge m + 1, and the register file applies a
+write, or captures a read, two core edges after the first core edge that
+follows. A read returns the value from before that edge. The generator starts
+such an operation only where that mgmt edge lies 0.2 to 0.75 ns before a core
+edge, so no simulator meets a race in the synchronizer, and only once the
+operation before it has had its 84 core cycles, so the testbench can start it
+on time. Edge-exact writes keep their edge in the shift check, because their
+outcome is meant to depend on it, and the testbench checks the edge. A read
+marked exact is checked over its own landing window even within 700 cycles of a
+boundary. It is used only where the scan's timeline gives the value's changes
+to the edge.
+
 The register file takes no request during a core reset and for 48 core
 cycles after it. A write made during a core reset therefore lands at the end
 of that hold-off whatever the shift, so the parity run holds its first reset
@@ -155,10 +170,31 @@ scale with WAYS.
      - Ten 4-cycle core resets in traffic, each with descriptors one edge
        before and at ready, around which the testbench applies its own mgmt
        resets and transfers, then traffic and register accesses.
+   * - hold
+     - 20,342
+     - The threshold hold of release 1.1, in traffic whose size mix changes
+       with every epoch. A calibration write of EPOCH_LENGTH fixes the
+       boundaries. The hold set while set pending is 0 keeps the set in use
+       over two boundaries, while BINNED, THRESHOLD (also before B+630) and
+       the scans go on. Cleared, the next broadcast goes out and the boundary
+       after it makes the set active. Set while a set is pending, that set is
+       kept from the next boundary on. Edge-exact writes set and clear the
+       hold at B+629, B+630, B+631 and B+644, and edge-exact reads find set
+       pending on both sides of B+630 and of B'+2. A core reset comes while the
+       hold is set and a set is pending, and the first scan after it
+       broadcasts. STATUS and CONTROL are read after every change. After every
+       boundary from the second on, at least 10 results in each partition
+       have a queue that the other outcome of the last broadcast would change.
 
 Every directed case runs in all four partitions at once with flows of its
 own, because a fault in one partition's copy of the logic is only seen there.
 
+Release 1.1 changes three reads of the release 1.0 runs. The last STATUS reads
+of aging and drain come after a broadcast, so they find set pending (bit 18)
+at 1, and regport reads CONTROL as 0x00001F03 after writing 0xFFFFFFFF. The
+release 1.1 build therefore writes aging, drain and regport again with the
+hold run. Their stimulus and expected results do not change.
+
 Run parameters
 --------------
 
@@ -186,6 +222,11 @@ runs, the first and last line that carries a descriptor) and the run kind.
    * - 3
      - regport
      - none
+   * - 7
+     - hold
+     - 4: the calibration write's position in ``regs.hex``; 5: the core edge
+       at which it lands; 6: a count N, then N words, each the first edge
+       (B+630) of a broadcast, with bit 31 set where the hold stopped it
    * - 4, 5, 6
      - reset_core, reset_mgmt, reset_both
      - 4: a count N, then N pairs of a first stim line and a length in
@@ -198,7 +239,8 @@ runs, the first and last line that carries a descriptor) and the run kind.
        result.
 
 A stim line's descriptors are sampled at the edge that ends that line's cycle,
-so the result of the descriptor on line c is on expect line c + 12.
+so the result of the descriptor on line c is on expect line c + 12. Bit 93 of
+a ``regs.hex`` line marks an edge-exact operation.
 
 Known limits
 ------------
@@ -214,6 +256,10 @@ checks one second-best victim of 512 KiB or more per partition, so a fault
 in the lower count bits of that path can go unseen.
 
 Register reads are checked only where the value is settled over the landing
-window, so counters read in busy traffic are left unchecked. The model does not
+window, so counters read in busy traffic are left unchecked. The hold run's
+edge-exact writes hold only at the core period of 0.952 ns and the mgmt clock
+of the testbench. At another period its calibration check fails. The compare
+edges of THRESHOLD within a scan are checked at the pins by one read in the
+hold run, and to the edge only by the unit tests. The model does not
 cover scan shift, the register port front end's own handshake or mgmt_clk
 reset, which the testbench checks itself.
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 5f8d388..a9a1937 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -33,6 +33,7 @@ KIND_REGPORT = 3
 KIND_RESET_CORE = 4
 KIND_RESET_MGMT = 5
 KIND_RESET_BOTH = 6
+KIND_HOLD = 7
 
 # core cycles a transfer may take to land after its start, and a whole transfer
 LAND_SLACK = 40
@@ -41,6 +42,10 @@ READ_MARGIN = 4
 SCAN_WINDOW = 700
 WRITE_SHIFTS = (35, 150)
 
+# An edge-exact write is started only where the mgmt edge that launches its request lies
+# 0.2 to 0.75 ns before a core edge, well clear of a race with the synchronizer.
+LAUNCH_GAP = (0.2, 0.75)
+
 
 # clock conversions
 def first_core_edge(mgmt_cycle):
@@ -57,6 +62,32 @@ def mgmt_cycle_for(edge):
     return cycle
 
 
+def launch(mgmt_cycle):
+    """Core edge at which the synchronizer first samples the request of a transfer started
+    at mgmt cycle m, which the front end launches at mgmt edge m + 1, and the gap in ns."""
+    time_ns = MGMT_FIRST_EDGE + MGMT_PERIOD * (mgmt_cycle + 1)
+    edge = math.floor((time_ns - CORE_FIRST_EDGE) / CORE_PERIOD) + 1
+    return edge, CORE_FIRST_EDGE + CORE_PERIOD * edge - time_ns
+
+
+def exact_landing(mgmt_cycle):
+    """Core edge at which the register file applies a transfer started at mgmt cycle m: two
+    synchronizer stages after the launch, when no earlier transfer is still running."""
+    return launch(mgmt_cycle)[0] + 2
+
+
+def exact_cycle(edge):
+    """Mgmt cycle whose transfer lands exactly at core edge 'edge' with a safe launch gap."""
+    guess = math.floor((CORE_FIRST_EDGE + CORE_PERIOD * (edge - 2) - MGMT_FIRST_EDGE)
+                       / MGMT_PERIOD) - 1
+    for cycle in (guess - 1, guess, guess + 1):
+        if cycle < 0 or exact_landing(cycle) != edge:
+            continue
+        if LAUNCH_GAP[0] <= launch(cycle)[1] <= LAUNCH_GAP[1]:
+            return cycle
+    return None
+
+
 class Flow:
     __slots__ = ("src_ip", "dst_ip", "src_port", "dst_port", "protocol", "cls",
                  "set", "tag", "sent", "name")
@@ -79,7 +110,7 @@ class Flow:
 
 class RegisterOp:
     __slots__ = ("earliest", "write", "address", "value", "expect", "check",
-                 "must", "low", "high")
+                 "must", "low", "high", "timed", "exact")
 
     def __init__(self, earliest, write, address, value=0, must=False):
         self.earliest = earliest
@@ -89,6 +120,8 @@ class RegisterOp:
         self.expect = 0
         self.check = False
         self.must = must
+        self.timed = False
+        self.exact = False
 
 
 class Run:
@@ -110,6 +143,7 @@ class Run:
         self.outputs = None
         self.block = None
         self.windows = []
+        self.calibration = None
 
     # stimulus lines
     def extend(self, length):
@@ -198,10 +232,16 @@ class Run:
 
 def landing_windows(run):
     low = high = -10**9
-    for op in run.registers:
+    for position, op in enumerate(run.registers):
         start = first_core_edge(op.earliest)
-        low = max(start + 1, low + 16)
-        high = max(start + LAND_SLACK, high + TRANSFER_EDGES)
+        if op.timed:
+            if start < high + TRANSFER_EDGES:
+                raise RuntimeError(f"{run.name}: edge-exact operation {position} starts at "
+                                   f"core edge {start}, while the one before may run to {high}")
+            low = high = exact_landing(op.earliest)
+        else:
+            low = max(start + 1, low + 16)
+            high = max(start + LAND_SLACK, high + TRANSFER_EDGES)
         op.low = low
         op.high = high
 
@@ -223,7 +263,7 @@ def simulate(run, shift=0, probes=None, events=None):
     writes = {}
     for op in run.registers:
         if op.write:
-            writes.setdefault(op.low + shift, []).append((op.address, op.value))
+            writes.setdefault(op.low + (0 if op.timed else shift), []).append((op.address, op.value))
     stim = [m.stim_line(rst, descs) for rst, descs in run.lines]
     outputs, block = m.run(stim, run.ways, writes, probes, events, run.check_age)
     return stim, outputs, block
@@ -261,7 +301,8 @@ def build(run):
     run.block = block
     expect = expect_words(run, outputs)
 
-    # write timing must not change any result
+    # Write timing must not change any result. Edge-exact writes stay at their landing edge,
+    # because their outcome is meant to depend on it, and the testbench checks that edge.
     for shift in WRITE_SHIFTS:
         if not any(op.write for op in run.registers):
             break
@@ -288,7 +329,10 @@ def build(run):
         if op.write:
             continue
         low, high = read_window(run, position)
-        if scan_sensitive(op.address):
+        if op.timed:
+            # an edge-exact read returns the value held before its landing edge
+            low = high = op.low - 1
+        elif scan_sensitive(op.address) and not op.exact:
             for scan_low, scan_high in scan_windows:
                 if scan_low <= high and low <= scan_high:
                     low = min(low, scan_low)
@@ -387,7 +431,7 @@ def write_run(run, stim, expect, folder):
         handle.write(HEADER + "\n")
         for op in run.registers:
             word = (op.earliest << 96 | int(op.write) << 95 | int(op.check) << 94
-                    | op.address << 64 | op.value << 32 | op.expect)
+                    | int(op.timed) << 93 | op.address << 64 | op.value << 32 | op.expect)
             handle.write(f"{word:032x}\n")
         handle.write("f" * 32 + "\n")
     with open(folder / "params.hex", "w") as handle:
@@ -1788,6 +1832,275 @@ def run_regport(ways):
     return run
 
 
+# threshold hold
+HOLD_SETS = 5
+HOLD_LOAD = 0.14
+HOLD_REPEAT = 0.35
+HOLD_SHAPES = [(64, 1500), (900, 16000), (64, 6000), (3000, 16000), (200, 2500),
+               (64, 16000), (1500, 9000), (100, 700)]
+HOLD_READS = [3, 10, 24]
+HOLD_DISTINCT = 10
+HOLD_CONTROL = m.CONTROL_RESET | m.CONTROL_HOLD
+
+# Edge-exact hold writes at scans 7 to 14: offset from the broadcast's first edge B+630 and
+# the new hold. The sample at B+630 takes the value from before that edge.
+HOLD_EDGES = {7: (0, 0), 8: (-1, 1), 9: (-1, 0), 10: (0, 1), 11: (1, 0), 12: (1, 1),
+              13: (14, 0), 14: (14, 1)}
+
+# Edge-exact STATUS reads, by scan and offset from its boundary. A read returns the value
+# from before its landing edge, so these see set pending just before and after it rises
+# at B+630 and falls at B'+2.
+HOLD_STATUS_EDGES = {1: (631, 1), 2: (2, 1), 4: (630, 0), 6: (3, 0)}
+
+# held (1) or made (0) for the scans of boundaries 0 to 15 and the first scan after the reset
+HOLD_OUTCOMES = [0, 0, 1, 1, 0, 0, 1, 1, 1, 0, 0, 1, 0, 1, 0, 0, 0]
+
+
+def hold_traffic(run, partition, first, last, shapes):
+    """One-packet and short flows in a few sets, so that every miss soon evicts a final size."""
+    rng = run.rng
+    sets = rng.sample(range(m.SETS), HOLD_SETS)
+    recent = []
+    for line in range(first, last + 1):
+        if run.busy(line, partition) or rng.random() >= HOLD_LOAD:
+            continue
+        low, high = shapes(line)
+        if recent and rng.random() < HOLD_REPEAT:
+            flow = rng.choice(recent[-16:])
+        else:
+            flow = run.flow(set_index=rng.choice(sets), cls=rng.randrange(m.CLASSES))
+            recent.append(flow)
+        length = int(math.exp(rng.uniform(math.log(low), math.log(high))))
+        run.send(line, partition, flow, min(length, 16383))
+
+
+def hold_swaps(run):
+    """Per partition, each threshold swap with the set it made active, the set that the other
+    outcome of its broadcast would have made active, and the results that tell them apart."""
+    swaps = [[] for _ in range(m.PARTITIONS)]
+    active = [tuple(m.RESET_THRESHOLDS)] * m.PARTITIONS
+    counting = [False] * m.PARTITIONS
+    last_index = [-1] * m.PARTITIONS
+    top_index = -1
+    scanned = None
+    broadcast = None
+    for name, fields in run.events:
+        p = fields.get("partition")
+        if p is None:
+            if fields["index"] < top_index:
+                scanned = broadcast = None
+            top_index = fields["index"]
+            if name == "scan":
+                scanned = tuple(fields["thresholds"])
+            elif name == "broadcast":
+                broadcast = (fields["held"], scanned)
+            continue
+        # a core reset restarts the partition's count and its thresholds
+        if fields["index"] < last_index[p]:
+            active[p] = tuple(m.RESET_THRESHOLDS)
+            counting[p] = False
+        last_index[p] = fields["index"]
+        if name == "swap":
+            other = None
+            if broadcast is not None:
+                other = broadcast[1] if broadcast[0] else active[p]
+            swaps[p].append({"edge": fields["index"], "active": fields["active"],
+                             "other": other, "held": broadcast[0] if broadcast else None,
+                             "distinct": 0})
+            active[p] = fields["active"]
+            counting[p] = True
+            if p == m.PARTITIONS - 1:
+                broadcast = None
+        elif name == "demote" and counting[p]:
+            swap = swaps[p][-1]
+            if swap["other"] is not None:
+                base = fields["cls"] * m.THRESHOLDS
+                count = fields["count"]
+                queues = [sum(count >= t for t in chosen[base:base + m.THRESHOLDS])
+                          for chosen in (swap["active"], swap["other"])]
+                swap["distinct"] += queues[0] != queues[1]
+    return swaps
+
+
+def run_hold(ways):
+    run = Run("hold", KIND_HOLD, 2424, ways)
+    start(run)
+    cursor = [0]
+
+    def append(edge, write, address, value=0, timed=False, exact=False):
+        """An operation at core edge 'edge', or once the one before has had its time."""
+        if timed:
+            cycle = exact_cycle(edge)
+            if cycle is None:
+                raise RuntimeError(f"hold: no safe mgmt cycle lands at core edge {edge}")
+        else:
+            cycle = mgmt_cycle_for(max(edge, cursor[0]))
+        op = RegisterOp(cycle, write, address, value, must=not write)
+        op.timed = timed
+        op.exact = exact
+        run.registers.append(op)
+        cursor[0] = first_core_edge(cycle) + 100
+        return op
+
+    def exact_offsets(k):
+        offsets = [630 + HOLD_EDGES[k][0]] if k in HOLD_EDGES else []
+        return offsets + ([HOLD_STATUS_EDGES[k][0]] if k in HOLD_STATUS_EDGES else [])
+
+    def length_before(b, k):
+        """Length of the epoch from boundary b that places scan k's edge-exact operations."""
+        offsets = exact_offsets(k)
+        return next(e for e in range(m.EPOCH_FLOOR, m.EPOCH_FLOOR + 300)
+                    if all(exact_cycle(b + e + offset) is not None for offset in offsets))
+
+    # The calibration write lowers EPOCH_LENGTH below the timer, so the first boundary comes
+    # one edge after it lands and every later edge of the run follows from that landing edge.
+    calibration_edge = next(edge for edge in range(1150, 1300) if exact_cycle(edge) is not None)
+    length = length_before(calibration_edge + 1, 1)
+    calibration = append(calibration_edge, True, m.REG_EPOCH_LENGTH, length, timed=True)
+    boundaries = [calibration_edge + 1]
+    status_checks = []
+    control_checks = []
+    threshold_reads = {}
+    binned_reads = []
+
+    def expect_status(edge, pending, exact=False, timed=False):
+        op = append(edge, False, m.REG_STATUS, exact=exact, timed=timed)
+        status_checks.append((op, pending))
+
+    def expect_control(edge, hold):
+        op = append(edge, False, m.REG_CONTROL)
+        control_checks.append((op, HOLD_CONTROL if hold else m.CONTROL_RESET))
+
+    for k in range(16):
+        b = boundaries[k]
+
+        # set pending rises after B+630 of a made broadcast and falls after B'+2
+        if k in HOLD_STATUS_EDGES and HOLD_STATUS_EDGES[k][0] < 600:
+            expect_status(b + HOLD_STATUS_EDGES[k][0], HOLD_STATUS_EDGES[k][1], timed=True)
+
+        # the next epoch's length places its edge-exact operations on safe mgmt cycles
+        following = 1500 if k == 15 else length_before(b, k + 1)
+        if following != length:
+            append(b + 60, True, m.REG_EPOCH_LENGTH, following)
+            length = following
+
+        if k == 2:
+            # set while nothing is pending: the set in use is kept
+            append(b + 150, True, m.REG_CONTROL, HOLD_CONTROL)
+            expect_status(b + 250, 0, exact=True)
+            expect_control(b + 350, 1)
+        if k == 3:
+            # histograms go on binning: the finished bank's count before its clear at B+629
+            binned_reads.append(append(b + 150, False, m.REG_BINNED + 4 * (2 + k % 2),
+                                       exact=True))
+            # THRESHOLD takes its new value at its compare, long before any broadcast
+            scan_read = append(b + 540, False, m.REG_THRESHOLD + 4 * HOLD_READS[0], exact=True)
+        if k == 4:
+            # cleared: the next broadcast goes out
+            append(b + 150, True, m.REG_CONTROL, m.CONTROL_RESET)
+            expect_control(b + 250, 0)
+        if k in HOLD_EDGES:
+            offset, hold = HOLD_EDGES[k]
+            append(b + 630 + offset, True, m.REG_CONTROL,
+                   HOLD_CONTROL if hold else m.CONTROL_RESET, timed=True)
+        if k in HOLD_STATUS_EDGES and HOLD_STATUS_EDGES[k][0] > 600:
+            expect_status(b + HOLD_STATUS_EDGES[k][0], HOLD_STATUS_EDGES[k][1], timed=True)
+        if k == 15:
+            append(b + 100, True, m.REG_CONTROL, m.CONTROL_RESET)
+
+        # after the broadcast
+        if k in (5, 15):
+            # Set while a set is pending, that set is kept from the next boundary on. After
+            # scan 15 the core reset meets the hold and the pending set.
+            append(b + 680, True, m.REG_CONTROL, HOLD_CONTROL)
+            expect_status(b + 770, 1)
+            expect_control(b + 850, 1)
+        elif k >= 2:
+            made = HOLD_OUTCOMES[k] == 0
+            expect_status(b + 720, int(made))
+            if k in HOLD_EDGES:
+                expect_control(b + 800, HOLD_EDGES[k][1])
+        if k in (2, 3):
+            # THRESHOLD holds the scan's thresholds from B+630 until the next scan's compares
+            threshold_reads[k] = [append(b + 800, False, m.REG_THRESHOLD + 4 * slot, exact=True)
+                                  for slot in HOLD_READS]
+        boundaries.append(b + length)
+
+    # core reset while the hold is set and a set is pending
+    reset_line = boundaries[15] + 1100
+    run.hold_reset(reset_line, 4)
+    ready = ready_line(reset_line + 3)
+    first_after = reset_line + 1030
+    second_after = first_after + m.EPOCH_FLOOR
+    end = second_after + 600
+    append(reset_line + 10, True, m.REG_EPOCH_LENGTH, m.EPOCH_FLOOR)
+    expect_control(reset_line + 200, 0)
+    expect_status(reset_line + 400, 0)
+    expect_status(first_after + 720, 1)
+    expect_control(first_after + 800, 0)
+    landing_windows(run)
+
+    # traffic whose size mix changes with every epoch, so every scan gives a set of its own
+    edges = boundaries[:16] + [reset_line, first_after, second_after]
+
+    def shapes(line):
+        epoch = len([edge for edge in edges if edge <= line])
+        return HOLD_SHAPES[epoch % len(HOLD_SHAPES)]
+
+    run.extend(end + 1)
+    for p in range(m.PARTITIONS):
+        hold_traffic(run, p, FIRST_LINE + p, reset_line - 1, shapes)
+        hold_traffic(run, p, ready + 1 + p, end - 40, shapes)
+    run.extend(max(end, max(op.high for op in run.registers) + 100))
+
+    run.calibration = calibration
+    run.require("the calibration write gives the first boundary one edge after it lands",
+                lambda r: boundaries_of(r.events)[0] == calibration.low + 1)
+    run.require("the boundaries fall where the plan put them",
+                lambda r: boundaries_of(r.events) == boundaries[:16] + [first_after, second_after])
+    run.require("every broadcast made or held as planned",
+                lambda r: [f["held"] for n, f in r.events if n == "broadcast"] == HOLD_OUTCOMES)
+    run.require("STATUS bit 18 read as planned", lambda r: all(
+        op.check and (op.expect >> 18) & 1 == pending for op, pending in status_checks))
+    run.require("CONTROL read as planned", lambda r: all(
+        op.check and op.expect == value for op, value in control_checks))
+    run.require("histograms keep binning under the hold",
+                lambda r: all(op.check and op.expect > 0 for op in binned_reads))
+
+    def thresholds_move(r):
+        in_use = [hold_swaps(r)[0][2]["active"][slot] for slot in HOLD_READS]
+        values = [[op.expect for op in threshold_reads[k]] for k in (2, 3)]
+        return (all(op.check for k in (2, 3) for op in threshold_reads[k])
+                and values[0] != values[1] and in_use not in values
+                and scan_read.check and scan_read.expect == values[1][0]
+                and scan_read.expect not in (values[0][0], in_use[0]))
+    run.require("THRESHOLD keeps changing under the hold, before the broadcast's first edge "
+                "too, and differs from the set in use", thresholds_move)
+
+    def told_apart(r):
+        swaps = hold_swaps(r)
+        for p in range(m.PARTITIONS):
+            if len(swaps[p]) != 18:
+                return False
+            for swap in swaps[p][1:16] + swaps[p][17:]:
+                if swap["other"] is None or swap["distinct"] < HOLD_DISTINCT:
+                    return False
+        return True
+    run.require("after every boundary from the second on, results tell the set in use from "
+                "the one that the other outcome of its broadcast would give, in every partition",
+                told_apart)
+    return run
+
+
+def hold_params(run):
+    """Calibration write and every broadcast, for the testbench's check of thr_valid."""
+    calibration = run.calibration
+    broadcasts = [(f["edge"], f["held"]) for n, f in run.events if n == "broadcast"]
+    words = [run.registers.index(calibration), calibration.low, len(broadcasts)]
+    words += [edge | held << 31 for edge, held in broadcasts]
+    return words
+
+
 RUNS = {
     "workload": run_workload,
     "capacity": run_capacity,
@@ -1801,6 +2114,7 @@ RUNS = {
     "reset_core": run_reset_core,
     "reset_mgmt": run_reset_mgmt,
     "reset_both": run_reset_both,
+    "hold": run_hold,
 }
 
 
@@ -1816,6 +2130,8 @@ def generate(out, names, ways):
             for first, length in run.windows:
                 run.params += [first, length]
             run.params.append(SCRATCH_REGISTER)
+        if run.kind == KIND_HOLD:
+            run.params += hold_params(run)
         if run.params[1] == run.params[2] == 0:
             sent = [line for line, (_, descs) in enumerate(run.lines)
                     if any(d is not None for d in descs)]
diff --git a/model/test_model.py b/model/test_model.py
index 1d4e9c0..e6f0177 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -746,3 +746,45 @@ def test_core_reset_clears_hold_and_pending():
     bench.run_to(reset_edge + 2800)
     assert bench.broadcasts()[-1][1] == 0
     assert bench.active() == SET_4608
+
+
+# edge-exact register writes
+def test_exact_cycle_lands_on_its_edge():
+    found = 0
+    for edge in range(2000, 3000):
+        cycle = g.exact_cycle(edge)
+        if cycle is None:
+            continue
+        found += 1
+        assert g.exact_landing(cycle) == edge
+        assert g.LAUNCH_GAP[0] <= g.launch(cycle)[1] <= g.LAUNCH_GAP[1]
+        assert g.exact_landing(cycle) - g.first_core_edge(cycle) in (10, 11)
+    # one mgmt cycle in 8.4 core cycles, about half of them with a safe gap
+    assert 50 <= found <= 119
+
+
+def timed_run(gap):
+    run = g.Run("unit", 0, 1, WAYS)
+    g.start(run)
+    run.write(20, m.REG_QUANTILE, 5)
+    edge = next(e for e in range(g.first_core_edge(20) + gap, 5000) if g.exact_cycle(e))
+    op = g.RegisterOp(g.exact_cycle(edge), True, m.REG_CONTROL, HOLD_CONTROL)
+    op.timed = True
+    run.registers.append(op)
+    run.extend(edge + 400)
+    return run, edge
+
+
+def test_timed_write_keeps_its_edge_under_shift():
+    run, edge = timed_run(300)
+    probes = {edge - 1: [m.REG_CONTROL], edge: [m.REG_CONTROL]}
+    for shift in (0,) + g.WRITE_SHIFTS:
+        _, _, block = g.simulate(run, shift, probes)
+        assert block.samples[(edge - 1, m.REG_CONTROL)] == m.CONTROL_RESET
+        assert block.samples[(edge, m.REG_CONTROL)] == HOLD_CONTROL
+
+
+def test_timed_write_behind_a_running_operation_is_refused():
+    run, _ = timed_run(60)
+    with pytest.raises(RuntimeError, match="edge-exact operation"):
+        g.landing_windows(run)
diff --git a/tb/README.rst b/tb/README.rst
index f0708e9..a55af42 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -7,6 +7,10 @@ run with ``+test=NAME``. The core clock period comes from ``+period_ns``
 (0.952 ns if it is not given), and the management clock runs at 8 ns with its
 first rising edge at 3.001 ns. Scan inputs are held at 0.
 
+The testbench finds ``tests/cases`` two folders above its own source file, so
+the patched copy of release 1.1 reads its own vectors although it is run from
+the project root, where ``tests/cases`` holds those of release 1.0.
+
 Every core cycle the testbench drives core_rst_n and the four descriptor ports
 from ``stim.hex`` just after the falling edge. At the rising edge that ends the
 cycle it compares the four result ports with ``expect.hex`` wherever that line
@@ -73,6 +77,13 @@ Runs
        cutting a write that started 0, 1, 2 and more mgmt cycles before it,
        and after the last stim line both resets at each mgmt cycle of a
        write.
+   * - hold
+     - Compares thr_valid of all four partitions after every edge with the
+       model's broadcasts, each made (28 edges from B+630) or held (none), and
+       checks that the calibration write of EPOCH_LENGTH landed at the edge
+       that the model assumed, from the first rise of thr_valid 631 edges
+       later. An edge-exact operation that starts after its own mgmt cycle
+       fails the run.
 
 Every cut write goes to the register that ``params.hex`` names for it, a
 QUANTILE of a class that the traffic does not use. After each cut the
@@ -132,6 +143,11 @@ the register list has an operation of its own, so that the list's writes land
 where the vectors expect them. A run has at most 131,072 stim lines and 4,096
 register operations.
 
+The hold run reads the partitions' thr_valid inputs (dut.u_partition0 to 3),
+which the RTL and the netlists both have. It is the only place where the
+testbench looks inside the block, because a held broadcast reaches the ports
+only through the results after the next boundary.
+
 Latency is taken against the last descriptor offered with the same handle in
 the same partition, so a handle used twice within 12 cycles would be measured
 against the later one. The vectors never do that. After a cut the testbench
diff --git a/tb/mlfq_tb.sv b/tb/mlfq_tb.sv
index 11a6564..a6669d6 100644
--- a/tb/mlfq_tb.sv
+++ b/tb/mlfq_tb.sv
@@ -23,6 +23,7 @@ module mlfq_tb;
   localparam int DRAIN_CYCLES = 16;
   localparam int PROGRESS_CYCLES = 5000;
   localparam int MAX_WINDOWS = 16;
+  localparam int BROADCAST_EDGES = 28;
   localparam int DEFAULT_TRANSFER = 6;
 
   // run kinds of params.hex word 3
@@ -31,6 +32,7 @@ module mlfq_tb;
   localparam int KIND_RESET_CORE = 4;
   localparam int KIND_RESET_MGMT = 5;
   localparam int KIND_RESET_BOTH = 6;
+  localparam int KIND_HOLD = 7;
 
   typedef enum int {CUT_NONE, CUT_MGMT, CUT_CORE, CUT_BOTH, CUT_STIM} cut_t;
 
@@ -113,6 +115,11 @@ module mlfq_tb;
   int window_length [MAX_WINDOWS];
   logic [15:0] scratch_address = '0;
   logic [31:0] scratch_reset = '0;
+  int calibration_op = 0;
+  int calibration_landing = 0;
+  int broadcast_count = 0;
+  int broadcast_edge [PARAM_WORDS];
+  bit broadcast_held [PARAM_WORDS];
   bit loaded = 1'b0;
 
   // run state
@@ -210,6 +217,21 @@ module mlfq_tb;
     return 1'b1;
   endfunction
 
+  // Take the vectors from the copy that holds this source, two folders up from it. A patched
+  // copy of the sources is run from the project root, where tests/cases holds the release's
+  // own vectors.
+  function automatic string source_root();
+    string source;
+    int slashes;
+    source = `__FILE__;
+    slashes = 0;
+    for (int i = source.len() - 1; i >= 0; i--) begin
+      if (source[i] == "/") slashes++;
+      if (slashes == 2) return source.substr(0, i);
+    end
+    return "";
+  endfunction
+
   task automatic load_vectors();
     string path;
 
@@ -218,7 +240,7 @@ module mlfq_tb;
       return;
     end
     if (!$value$plusargs("max_mismatches=%d", max_mismatches)) max_mismatches = 1;
-    case_dir = {"tests/cases/", test_name, "/"};
+    case_dir = {source_root(), "tests/cases/", test_name, "/"};
     foreach (params_mem[i]) params_mem[i] = '0;
 
     // read the run parameters
@@ -331,8 +353,31 @@ module mlfq_tb;
       end
     end
 
-    note($sformatf("test %s: %0d core cycles, window %0d to %0d, kind %0d, %0d register operations, core period %0.3f ns",
-             test_name, num_cycles, window_first, window_last, run_kind, num_reg_ops, core_period_ns));
+    // threshold hold: the calibration write and the first edge of every broadcast
+    if (run_kind == KIND_HOLD) begin
+      calibration_op = int'(params_mem[4]);
+      calibration_landing = int'(params_mem[5]);
+      broadcast_count = int'(params_mem[6]);
+      if (calibration_op >= num_reg_ops || calibration_landing < 1 || calibration_landing >= num_cycles) begin
+        fail("params.hex gives no calibration write for the hold run");
+        return;
+      end
+      if (broadcast_count < 1 || broadcast_count > PARAM_WORDS - 7) begin
+        fail($sformatf("params.hex gives %0d broadcasts", broadcast_count));
+        return;
+      end
+      for (int i = 0; i < broadcast_count; i++) begin
+        broadcast_edge[i] = int'(params_mem[7 + i][30:0]);
+        broadcast_held[i] = params_mem[7 + i][31];
+        if (broadcast_edge[i] < 1 || broadcast_edge[i] + BROADCAST_EDGES >= num_cycles) begin
+          fail($sformatf("params.hex broadcast %0d at edge %0d does not lie inside the run", i, broadcast_edge[i]));
+          return;
+        end
+      end
+    end
+
+    note($sformatf("test %s: %0d core cycles, window %0d to %0d, kind %0d, %0d register operations, core period %0.3f ns, vectors in %s",
+             test_name, num_cycles, window_first, window_last, run_kind, num_reg_ops, core_period_ns, case_dir));
     loaded = 1'b1;
   endtask
 
@@ -418,6 +463,7 @@ module mlfq_tb;
         end
       end
       if (cycle == num_cycles - 1) stim_done = 1'b1;
+      if (run_kind == KIND_HOLD && core_reset_acted && cycle >= 0 && cycle < num_cycles) check_broadcast(cycle);
 
       // latency and window counts
       if (core_reset_acted) begin
@@ -450,6 +496,46 @@ module mlfq_tb;
     end
   end
 
+  // The partitions' thr_valid inputs after edge 'cycle' against the model's broadcasts. The
+  // first rise comes 631 edges after the calibration write lands, and tells whether the
+  // register writes of the run land where the model put them.
+  bit calibration_seen = 1'b0;
+  int broadcasts_made = 0;
+  int broadcasts_held = 0;
+  int broadcast_index = 0;
+
+  task automatic check_broadcast(input int cycle);
+    logic [PARTITIONS-1:0] seen;
+    bit want;
+    seen = {dut.u_partition3.thr_valid, dut.u_partition2.thr_valid, dut.u_partition1.thr_valid, dut.u_partition0.thr_valid};
+    if (!calibration_seen && seen !== '0) begin
+      calibration_seen = 1'b1;
+      if (cycle - 631 != calibration_landing) begin
+        fail($sformatf("the calibration write (operation %0d) landed at core edge %0d, the model assumed %0d, so the run's edge-exact writes miss their edges",
+                       calibration_op, cycle - 631, calibration_landing));
+        return;
+      end
+      note($sformatf("calibration write landed at core edge %0d, as the model assumed", cycle - 631));
+    end else if (!calibration_seen && cycle >= calibration_landing + 631) begin
+      fail($sformatf("the calibration write (operation %0d) landed after core edge %0d, which the model assumed, so the run's edge-exact writes miss their edges",
+                     calibration_op, calibration_landing));
+      return;
+    end
+    while (broadcast_index < broadcast_count && cycle > broadcast_edge[broadcast_index] + BROADCAST_EDGES - 1) begin
+      if (broadcast_held[broadcast_index]) broadcasts_held++;
+      else broadcasts_made++;
+      broadcast_index++;
+    end
+    want = broadcast_index < broadcast_count && cycle >= broadcast_edge[broadcast_index] && !broadcast_held[broadcast_index];
+    if (seen !== {PARTITIONS{want}}) begin
+      if (broadcast_index < broadcast_count && cycle >= broadcast_edge[broadcast_index])
+        fail($sformatf("thr_valid of partitions 3 to 0 is %b after edge %0d, B+%0d of a broadcast that the model %s",
+                       seen, cycle, cycle - broadcast_edge[broadcast_index] + 630, broadcast_held[broadcast_index] ? "held" : "made"));
+      else
+        fail($sformatf("thr_valid of partitions 3 to 0 is %b after edge %0d, outside every broadcast of the model", seen, cycle));
+    end
+  endtask
+
   // register port rules at the management edge
   always @(posedge mgmt_clk) begin
     mgmt_edge++;
@@ -789,6 +875,10 @@ module mlfq_tb;
       reg_op_index = i;
       due = int'(op[127:96]) > previous_end ? int'(op[127:96]) : previous_end;
       wait_mgmt_cycle(int'(op[127:96]));
+      if (op[93] && mgmt_edge != int'(op[127:96])) begin
+        fail($sformatf("edge-exact operation %0d started at mgmt cycle %0d, not at %0d", i, mgmt_edge, int'(op[127:96])));
+        break;
+      end
       if (mgmt_edge - due > latest_start) latest_start = mgmt_edge - due;
       reg_access(op[95], op[79:64], op[63:32], rdata);
       previous_end = mgmt_edge;
@@ -915,6 +1005,11 @@ module mlfq_tb;
     window_us = real'(window_last - window_first + 1) * core_period_ns / 1000.0;
 
     note($sformatf("FIGURE cycles %0d", num_cycles));
+    if (run_kind == KIND_HOLD) begin
+      if (!calibration_seen || broadcasts_made + broadcasts_held != broadcast_count)
+        fail($sformatf("%0d of %0d broadcasts of the model were checked at thr_valid", broadcasts_made + broadcasts_held, broadcast_count));
+      note($sformatf("thr_valid of every partition matched %0d broadcasts made and %0d held", broadcasts_made, broadcasts_held));
+    end
     if (offered_total > 0 && results_total == 0) fail("descriptors were offered but no result appeared");
     if (results_total > 0) begin
       note($sformatf("FIGURE latency_min_cycles %0d", latency_min));
