diff --git a/model/README.rst b/model/README.rst
index 14637b3..aaef5da 100644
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
@@ -52,6 +54,20 @@ landing window (the landing edge minus 4 to 40 core cycles after the start,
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
+outcome is meant to depend on it. The testbench sees at the pins whether they
+land there (Testbench, Edge-exact operations). A read
+marked exact is checked over its own landing window even within 700 cycles of a
+boundary. It is used only where the scan's timeline gives the value's changes
+to the edge.
+
 The register file takes no request during a core reset and for 48 core
 cycles after it. A write made during a core reset therefore lands at the end
 of that hold-off whatever the shift, so the parity run holds its first reset
@@ -98,9 +114,28 @@ scale with WAYS.
        packet wants the evicted flow at gaps 0 to 3, and misses two cycles
        behind a new flow of their set.
    * - regport
-     - 11,419
+     - 31,661
      - Every register at reset, RW registers written and read back, writes to
-       RO, WO and unmapped addresses ignored, back-to-back accesses.
+       RO, WO and unmapped addresses ignored, back-to-back accesses. These
+       first 11,419 cycles are release 1.0's run. A 4-cycle core reset then
+       starts the threshold hold of release 1.1, in traffic whose size mix
+       changes with every epoch. The reset and the EPOCH_LENGTH written during
+       it fix the first boundary, and each later length is written early in
+       its epoch. The hold set while set pending is 0 keeps the set in use
+       over two boundaries, while BINNED, THRESHOLD (also before B+630) and
+       the scans go on. Cleared, the next broadcast goes out and the boundary
+       after it makes the set active. Set while a set is pending, that set is
+       kept from the next boundary on. Edge-exact writes set and clear the
+       hold at B+629, B+630, B+631 and B+644. Edge-exact STATUS reads see the
+       bank toggle at B, scan busy and set pending at B+2 and set pending at
+       B+630, each from both sides. A second core reset comes while the hold
+       is set and a set is pending, and the first scan after it broadcasts.
+       STATUS and CONTROL are read after every change. After every boundary
+       from the second on, at least 10 results in each partition, 2 of them
+       in each class whose thresholds differ, have a queue that the other
+       outcome of the last broadcast would change. At every boundary that
+       changes the set, two new flows in each partition, accepted at B-5 and
+       B-4, take the old and the new set's queue.
    * - aging
      - 12,202
      - Epochs of 1,024 cycles and idle epochs 1 with mixed traffic: finished
@@ -159,6 +194,14 @@ scale with WAYS.
 Every directed case runs in all four partitions at once with flows of its
 own, because a fault in one partition's copy of the logic is only seen there.
 
+Release 1.1 changes three reads of the release 1.0 runs. The last STATUS reads
+of aging and drain come after a broadcast, so they find set pending (bit 18)
+at 1, and regport reads CONTROL as 0x00001F03 after writing 0xFFFFFFFF. The
+release 1.1 build therefore writes aging, drain and regport again. The
+stimulus and expected results of aging and drain do not change, and the
+release 1.0 part of regport keeps its stimulus, results and register
+operations, with that one read's value changed.
+
 Run parameters
 --------------
 
@@ -198,7 +241,8 @@ runs, the first and last line that carries a descriptor) and the run kind.
        result.
 
 A stim line's descriptors are sampled at the edge that ends that line's cycle,
-so the result of the descriptor on line c is on expect line c + 12.
+so the result of the descriptor on line c is on expect line c + 12. Bit 93 of
+a ``regs.hex`` line marks an edge-exact operation.
 
 Known limits
 ------------
@@ -214,6 +258,11 @@ checks one second-best victim of 512 KiB or more per partition, so a fault
 in the lower count bits of that path can go unseen.
 
 Register reads are checked only where the value is settled over the landing
-window, so counters read in busy traffic are left unchecked. The model does not
+window, so counters read in busy traffic are left unchecked. The edge-exact
+operations of regport hold only at the core period of 0.952 ns and the mgmt
+clock of the testbench. At another period, such as 0.950 or 0.954 ns, they
+land elsewhere and the run fails. The compare edges of THRESHOLD within a
+scan are checked at the pins by one read in regport, and to the edge only by
+the unit tests. The model does not
 cover scan shift, the register port front end's own handshake or mgmt_clk
 reset, which the testbench checks itself.
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 5f8d388..56becd3 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -41,6 +41,10 @@ READ_MARGIN = 4
 SCAN_WINDOW = 700
 WRITE_SHIFTS = (35, 150)
 
+# An edge-exact write is started only where the mgmt edge that launches its request lies
+# 0.2 to 0.75 ns before a core edge, well clear of a race with the synchronizer.
+LAUNCH_GAP = (0.2, 0.75)
+
 
 # clock conversions
 def first_core_edge(mgmt_cycle):
@@ -57,6 +61,32 @@ def mgmt_cycle_for(edge):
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
@@ -79,7 +109,7 @@ class Flow:
 
 class RegisterOp:
     __slots__ = ("earliest", "write", "address", "value", "expect", "check",
-                 "must", "low", "high")
+                 "must", "low", "high", "timed", "exact")
 
     def __init__(self, earliest, write, address, value=0, must=False):
         self.earliest = earliest
@@ -89,6 +119,8 @@ class RegisterOp:
         self.expect = 0
         self.check = False
         self.must = must
+        self.timed = False
+        self.exact = False
 
 
 class Run:
@@ -198,10 +230,16 @@ class Run:
 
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
 
@@ -223,7 +261,7 @@ def simulate(run, shift=0, probes=None, events=None):
     writes = {}
     for op in run.registers:
         if op.write:
-            writes.setdefault(op.low + shift, []).append((op.address, op.value))
+            writes.setdefault(op.low + (0 if op.timed else shift), []).append((op.address, op.value))
     stim = [m.stim_line(rst, descs) for rst, descs in run.lines]
     outputs, block = m.run(stim, run.ways, writes, probes, events, run.check_age)
     return stim, outputs, block
@@ -261,7 +299,9 @@ def build(run):
     run.block = block
     expect = expect_words(run, outputs)
 
-    # write timing must not change any result
+    # Write timing must not change any result. Edge-exact writes stay at their landing edge,
+    # because their outcome is meant to depend on it, and the run's edge-exact reads and
+    # results show that edge at the pins.
     for shift in WRITE_SHIFTS:
         if not any(op.write for op in run.registers):
             break
@@ -288,7 +328,10 @@ def build(run):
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
@@ -387,7 +430,7 @@ def write_run(run, stim, expect, folder):
         handle.write(HEADER + "\n")
         for op in run.registers:
             word = (op.earliest << 96 | int(op.write) << 95 | int(op.check) << 94
-                    | op.address << 64 | op.value << 32 | op.expect)
+                    | int(op.timed) << 93 | op.address << 64 | op.value << 32 | op.expect)
             handle.write(f"{word:032x}\n")
         handle.write("f" * 32 + "\n")
     with open(folder / "params.hex", "w") as handle:
@@ -1785,9 +1828,370 @@ def run_regport(ways):
     run.extend(max(op.high for op in run.registers) + 200)
     run.require("all reads settled", lambda r: all(op.check for op in r.registers
                                                    if not op.write))
+    hold_part(run)
     return run
 
 
+# threshold hold, the second part of the register port run
+HOLD_SEED = 2427
+HOLD_RESET = 4
+HOLD_SETS = 5
+HOLD_LOAD = 0.14
+HOLD_REPEAT = 0.35
+HOLD_SHAPES = [(64, 1500), (900, 16000), (64, 6000), (3000, 16000), (200, 2500),
+               (64, 16000), (1500, 9000), (100, 700)]
+HOLD_READS = [3, 10, 24]
+HOLD_DISTINCT = 10
+HOLD_CLASS_DISTINCT = 2
+HOLD_CONTROL = m.CONTROL_RESET | m.CONTROL_HOLD
+
+# Edge-exact hold writes at scans 7 to 14: offset from the broadcast's first edge B+630 and
+# the new hold. The sample at B+630 takes the value from before that edge.
+HOLD_EDGES = {7: (0, 0), 8: (-1, 1), 9: (-1, 0), 10: (0, 1), 11: (1, 0), 12: (1, 1),
+              13: (14, 0), 14: (14, 1)}
+
+# Edge-exact STATUS reads, by scan, as offsets from its boundary B. A read returns the value
+# from before its landing edge, so these see each change from both sides: the bank toggle at
+# B, the rise of scan busy and the fall of set pending at B+2, and the rise of set pending at
+# B+630.
+HOLD_STATUS_EDGES = {0: [0], 1: [1, 631], 2: [2], 4: [630], 6: [3]}
+
+# held (1) or made (0) for the scans of boundaries 0 to 15 and the first scan after the reset
+HOLD_OUTCOMES = [0, 0, 1, 1, 0, 0, 1, 1, 1, 0, 0, 1, 0, 1, 0, 0, 0]
+
+# STATUS bits
+STATUS_BUSY = 16
+STATUS_BANK = 17
+STATUS_PENDING = 18
+
+# Probes go on the lines whose descriptors are accepted at B-5 and B-4, the last edge that
+# demotes with the old set and the first that demotes with the new one.
+PROBE_LINES = (6, 5)
+PROBE_LEAD = 20
+
+
+def hold_status(k, offset):
+    """STATUS bits that an edge-exact read landing at B+offset of scan k returns."""
+    bits = {STATUS_BANK: (k + (offset > 0)) % 2, STATUS_BUSY: int(offset > 2)}
+    if offset <= 2:
+        bits[STATUS_PENDING] = int(k > 0 and HOLD_OUTCOMES[k - 1] == 0)
+    elif offset <= 630:
+        bits[STATUS_PENDING] = 0
+    else:
+        bits[STATUS_PENDING] = int(HOLD_OUTCOMES[k] == 0)
+    return bits
+
+
+def hold_traffic(run, partition, first, last, shapes, reserved):
+    """One-packet and short flows in a few sets, so that every miss soon evicts a final size."""
+    rng = run.rng
+    sets = rng.sample(range(m.SETS), HOLD_SETS)
+    recent = []
+    for line in range(first, last + 1):
+        if run.busy(line, partition) or rng.random() >= HOLD_LOAD or line in reserved:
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
+def queue_of(count, thresholds, cls):
+    base = cls * m.THRESHOLDS
+    return sum(count >= t for t in thresholds[base:base + m.THRESHOLDS])
+
+
+def boundary_probes(run, stepper, boundary, probes):
+    """In each partition whose active set the boundary changes, two new flows of one length
+    that the old and the new set put into different queues, accepted at B-5 and B-4."""
+    stepper.advance(boundary - PROBE_LEAD)
+    for p, part in enumerate(stepper.block.partitions):
+        old, new = tuple(part.active), tuple(part.shadow)
+        choices = []
+        for cls in range(m.CLASSES):
+            base = cls * m.THRESHOLDS
+            edges = set(old[base:base + m.THRESHOLDS] + new[base:base + m.THRESHOLDS])
+            for length in sorted({t - d for t in edges for d in (0, 1)}):
+                if (64 <= length <= 16383
+                        and queue_of(length, old, cls) != queue_of(length, new, cls)):
+                    choices.append((cls, length))
+        if not choices:
+            continue
+        cls, length = run.rng.choice(choices)
+        for lead, seen, other in zip(PROBE_LINES, (old, new), (new, old)):
+            line = boundary - lead
+            handle = run.send(line, p, run.flow(cls=cls), length)
+            probes.append({"boundary": boundary, "partition": p, "line": line, "handle": handle,
+                           "queue": queue_of(length, seen, cls),
+                           "other": queue_of(length, other, cls)})
+
+
+def hold_swaps(run):
+    """Per partition, each threshold swap with the set it made active, the set that the other
+    outcome of its broadcast would have made active, and the results that tell them apart,
+    in all and by class."""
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
+                             "distinct": 0, "classes": [0] * m.CLASSES})
+            active[p] = fields["active"]
+            counting[p] = True
+            if p == m.PARTITIONS - 1:
+                broadcast = None
+        elif name == "demote" and counting[p]:
+            swap = swaps[p][-1]
+            if swap["other"] is not None:
+                cls = fields["cls"]
+                count = fields["count"]
+                if queue_of(count, swap["active"], cls) != queue_of(count, swap["other"], cls):
+                    swap["distinct"] += 1
+                    swap["classes"][cls] += 1
+    return swaps
+
+
+def swap_told_apart(swap):
+    """Results tell the set in use from the other outcome's, and so does each class whose
+    thresholds differ between the two."""
+    if swap["other"] is None or swap["distinct"] < HOLD_DISTINCT:
+        return False
+    for cls in range(m.CLASSES):
+        base = cls * m.THRESHOLDS
+        chosen = slice(base, base + m.THRESHOLDS)
+        if (swap["active"][chosen] != swap["other"][chosen]
+                and swap["classes"][cls] < HOLD_CLASS_DISTINCT):
+            return False
+    return True
+
+
+def hold_part(run):
+    """Release 1.1's threshold hold, after a core reset that ends the release 1.0 part."""
+    run.rng = random.Random(HOLD_SEED)
+    first_reset = len(run.lines)
+    run.hold_reset(first_reset, HOLD_RESET)
+    ready = ready_line(first_reset + HOLD_RESET - 1)
+    cursor = [first_reset]
+
+    def append(edge, write, address, value=0, timed=False, exact=False):
+        """An operation at core edge 'edge', or once the one before has had its time."""
+        if timed:
+            cycle = exact_cycle(edge)
+            if cycle is None:
+                raise RuntimeError(f"{run.name}: no safe mgmt cycle lands at core edge {edge}")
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
+        return offsets + HOLD_STATUS_EDGES.get(k, [])
+
+    def length_before(b, k):
+        """Length of the epoch from boundary b that places scan k's edge-exact operations."""
+        offsets = exact_offsets(k)
+        return next(e for e in range(m.EPOCH_FLOOR, m.EPOCH_FLOOR + 300)
+                    if all(exact_cycle(b + e + offset) is not None for offset in offsets))
+
+    # The core reset starts the epoch timer, so the first boundary is e(L+2) of the length L
+    # written during the reset, and each later one comes a written length after the one
+    # before. Every length is written long before the timer reaches it, so no boundary depends
+    # on the edge at which a write lands.
+    length = length_before(first_reset + HOLD_RESET + 2, 0)
+    append(first_reset + 10, True, m.REG_EPOCH_LENGTH, length)
+    boundaries = [first_reset + HOLD_RESET + 2 + length]
+    status_checks = []
+    edge_checks = []
+    control_checks = []
+    threshold_reads = {}
+    binned_reads = []
+
+    def expect_status(edge, pending, exact=False):
+        op = append(edge, False, m.REG_STATUS, exact=exact)
+        status_checks.append((op, pending))
+
+    def edge_status(b, k, offset):
+        op = append(b + offset, False, m.REG_STATUS, timed=True)
+        edge_checks.append((op, hold_status(k, offset)))
+
+    def expect_control(edge, hold):
+        op = append(edge, False, m.REG_CONTROL)
+        control_checks.append((op, HOLD_CONTROL if hold else m.CONTROL_RESET))
+
+    for k in range(16):
+        b = boundaries[k]
+
+        # STATUS to the edge around the boundary and B+2
+        for offset in HOLD_STATUS_EDGES.get(k, []):
+            if offset < 600:
+                edge_status(b, k, offset)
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
+        for offset in HOLD_STATUS_EDGES.get(k, []):
+            if offset > 600:
+                edge_status(b, k, offset)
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
+    second_reset = boundaries[15] + 1100
+    run.hold_reset(second_reset, HOLD_RESET)
+    second_ready = ready_line(second_reset + HOLD_RESET - 1)
+    first_after = second_reset + HOLD_RESET + 2 + m.EPOCH_FLOOR
+    second_after = first_after + m.EPOCH_FLOOR
+    end = second_after + 600
+    append(second_reset + 10, True, m.REG_EPOCH_LENGTH, m.EPOCH_FLOOR)
+    expect_control(second_reset + 200, 0)
+    expect_status(second_reset + 400, 0)
+    expect_status(first_after + 720, 1)
+    expect_control(first_after + 800, 0)
+    landing_windows(run)
+
+    # traffic whose size mix changes with every epoch, so every scan gives a set of its own
+    planned = boundaries[:16] + [first_after, second_after]
+    edges = boundaries[:16] + [second_reset, first_after, second_after]
+    reserved = {b - lead for b in planned for lead in PROBE_LINES}
+
+    def shapes(line):
+        epoch = len([edge for edge in edges if edge <= line])
+        return HOLD_SHAPES[epoch % len(HOLD_SHAPES)]
+
+    run.extend(end + 1)
+    for p in range(m.PARTITIONS):
+        hold_traffic(run, p, ready + p, second_reset - 1, shapes, reserved)
+        hold_traffic(run, p, second_ready + 1 + p, end - 40, shapes, reserved)
+
+    # probes at each boundary, chosen from the sets that the model holds just before it
+    probes = []
+    stepper = Stepper(run)
+    for b in planned:
+        boundary_probes(run, stepper, b, probes)
+    run.extend(max(end, max(op.high for op in run.registers) + 100))
+
+    run.require("the boundaries fall where the plan put them",
+                lambda r: boundaries_of(r.events) == planned)
+    run.require("every broadcast made or held as planned",
+                lambda r: [f["held"] for n, f in r.events if n == "broadcast"] == HOLD_OUTCOMES)
+    run.require("STATUS to the edge on both sides of B, B+2 and B+630", lambda r: all(
+        op.check and all((op.expect >> bit) & 1 == value for bit, value in bits.items())
+        for op, bits in edge_checks))
+    run.require("STATUS bit 18 read as planned", lambda r: all(
+        op.check and (op.expect >> STATUS_PENDING) & 1 == pending
+        for op, pending in status_checks))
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
+        return all(len(swaps[p]) == len(planned)
+                   and all(swap_told_apart(swap) for swap in swaps[p][1:16] + swaps[p][17:])
+                   for p in range(m.PARTITIONS))
+    run.require("after every boundary from the second on, results tell the set in use from "
+                "the one that the other outcome of its broadcast would give, in every partition "
+                "and every class whose thresholds differ", told_apart)
+
+    # every boundary after a made broadcast changes the set, and its probes pin it to the edge
+    changing = [planned[k + 1] for k in range(15) if HOLD_OUTCOMES[k] == 0] + [second_after]
+
+    def pinned(r):
+        for probe in probes:
+            result = r.outputs[probe["line"] + 12][probe["partition"]]
+            if (result is None or result & 0xFFFF != probe["handle"]
+                    or (result >> 16) & 7 != probe["queue"] or probe["queue"] == probe["other"]):
+                return False
+        return all(sorted({probe["boundary"] for probe in probes if probe["partition"] == p})
+                   == changing for p in range(m.PARTITIONS))
+    run.require("results of packets accepted at B-5 and B-4 show every boundary that changes "
+                "the set to the edge, in every partition", pinned)
+
+
 RUNS = {
     "workload": run_workload,
     "capacity": run_capacity,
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
index f0708e9..7273df9 100644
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
@@ -59,8 +63,11 @@ Runs
    * - capacity
      - Prints the share of second-pass packets that found their flow
        (new_flow 0), lowest partition, over the flows per partition.
-   * - flows, aging, stamps, drain, parity, heavymiss, regport
+   * - flows, aging, stamps, drain, parity, heavymiss
      - Nothing beyond the comparison and the latency figures.
+   * - regport
+     - Fails the run when an edge-exact operation starts after its own mgmt
+       cycle.
    * - reset_core
      - After the last stim line, a core reset of 4 cycles at each core cycle
        of a register write, and at every third cycle of a read.
@@ -93,6 +100,36 @@ that result_valid is 0 after the second edge inside a core reset, and that no
 result carries a handle that was never offered. No output is judged before the
 reset has acted.
 
+Edge-exact operations
+---------------------
+
+The threshold hold part of regport needs some CONTROL writes and STATUS reads
+to land at given core edges, such as B+629, B+630 and B+631 of a scan. The
+testbench sees nothing but the block's ports, and these checks there tell
+that the operations land where the vectors put them:
+
+- The boundaries follow from the core reset of the stimulus and the epoch
+  timer. Every EPOCH_LENGTH is written long before the timer reaches it, so
+  no boundary depends on the edge at which a transfer lands.
+- At every boundary that changes the set in use, a packet accepted at B-5 in
+  each partition is demoted with the old set and one accepted at B-4 with the
+  new set, so the results place the boundary to the edge.
+- Pairs of edge-exact STATUS reads see the bank toggle at B, the rise of scan
+  busy and the fall of set pending at B+2, and the rise of set pending at
+  B+630, each from both sides. A transfer that lands one edge early or late
+  fails a read. The register file applies a write at the edge at which it
+  would capture a read, so the writes land where the reads do.
+- An edge-exact operation that starts after its own mgmt cycle fails the run.
+
+Whether each broadcast was made or held is then seen in STATUS bit 18, read
+after B+630, and in the results after the next boundary. There the vectors
+hold at least 10 results in each partition, 2 of them in each class whose
+thresholds differ, whose queue the other outcome would change. At another
+core period, such as 0.950 or 0.954 ns, the operations land elsewhere and the
+run fails. The interface leaves the apply edge of a transfer open, so the
+run holds only for the crossing that the model takes, two synchronizer
+stages. A design whose crossing differs fails the edge-exact STATUS reads.
+
 Figures
 -------
 
@@ -132,6 +169,13 @@ the register list has an operation of its own, so that the list's writes land
 where the vectors expect them. A run has at most 131,072 stim lines and 4,096
 register operations.
 
+The testbench does not see the threshold broadcast itself. A broadcast that
+sends a whole class's thresholds where the hold should stop it, or leaves
+them out where it should send them, is caught by the results after the next
+boundary. A single threshold sent or left out wrongly is caught only if some
+result of its class falls between its old and new value, which the vectors
+do not ensure.
+
 Latency is taken against the last descriptor offered with the same handle in
 the same partition, so a handle used twice within 12 cycles would be measured
 against the later one. The vectors never do that. After a cut the testbench
diff --git a/tb/mlfq_tb.sv b/tb/mlfq_tb.sv
index 11a6564..573f9f4 100644
--- a/tb/mlfq_tb.sv
+++ b/tb/mlfq_tb.sv
@@ -210,6 +210,21 @@ module mlfq_tb;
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
 
@@ -218,7 +233,7 @@ module mlfq_tb;
       return;
     end
     if (!$value$plusargs("max_mismatches=%d", max_mismatches)) max_mismatches = 1;
-    case_dir = {"tests/cases/", test_name, "/"};
+    case_dir = {source_root(), "tests/cases/", test_name, "/"};
     foreach (params_mem[i]) params_mem[i] = '0;
 
     // read the run parameters
@@ -331,8 +346,8 @@ module mlfq_tb;
       end
     end
 
-    note($sformatf("test %s: %0d core cycles, window %0d to %0d, kind %0d, %0d register operations, core period %0.3f ns",
-             test_name, num_cycles, window_first, window_last, run_kind, num_reg_ops, core_period_ns));
+    note($sformatf("test %s: %0d core cycles, window %0d to %0d, kind %0d, %0d register operations, core period %0.3f ns, vectors in %s",
+             test_name, num_cycles, window_first, window_last, run_kind, num_reg_ops, core_period_ns, case_dir));
     loaded = 1'b1;
   endtask
 
@@ -789,6 +804,10 @@ module mlfq_tb;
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
