--- a/designs/mlfq_demoter.json
+++ b/designs/mlfq_demoter.json
@@ -77,8 +77,8 @@
       "+test=heavymiss",
       "+test=regport",
       "+test=reset_core",
-      "+test=reset_mgmt",
-      "+test=reset_both"
+      "+test=reset_both",
+      "+test=control_class"
     ],
     "timescale": "1ns/1ps"
   },
--- a/designs/mlfq_partition.json
+++ b/designs/mlfq_partition.json
@@ -66,8 +66,8 @@
       "+test=heavymiss",
       "+test=regport",
       "+test=reset_core",
-      "+test=reset_mgmt",
-      "+test=reset_both"
+      "+test=reset_both",
+      "+test=control_class"
     ],
     "timescale": "1ns/1ps",
     "instance": "dut.u_partition0"
--- a/model/README.rst
+++ b/model/README.rst
@@ -193,6 +193,21 @@
        cycles in 20. Epochs and thresholds go on while epoch_id waits, sizes
        are dropped, and an expired flow in the next set is swept under the
        hold override. Idle epochs are written as 0, which behaves as 1.
+   * - control_class
+     - 8,303
+     - In every partition a ladder flow of each class and a second one of
+       class 3 take their counts 64 bytes below each of the seven reset
+       thresholds and then exactly onto it, interleaved with same-flow
+       bursts of 2 to 4. Before them, class 3 misses in a full set of class
+       3 flows evict three victims, whose sizes are class 3's only binned
+       sizes, and class 3's quantiles are written as 0. The scan at the first
+       boundary (EPOCH_LENGTH 1,280) therefore puts every class 3 threshold
+       at 1 byte, and after the swap at the second boundary, mixed traffic
+       of every class and one more packet of each ladder flow follow, so
+       every class 3 packet reaches all seven thresholds. REVISION and ID
+       are read during the ladders. From line 3,070 the run carries the
+       mgmt reset case: reset_mgmt's traffic, evictions, reads and 4,000-line
+       window, drawn from its own seed and moved on by 3,070 lines.
    * - reset_core
      - 6,801
      - A 4-cycle core reset in mid-traffic, descriptors one edge before and
@@ -202,7 +217,8 @@
    * - reset_mgmt
      - 5,236
      - Traffic throughout, with a window in which the testbench applies its
-       own mgmt resets and transfers.
+       own mgmt resets and transfers. Release 2.2 runs it as the second part
+       of control_class and not on its own.
    * - reset_both
      - 6,001
      - Ten 4-cycle core resets in traffic, each with descriptors one edge
@@ -226,6 +242,21 @@
 REVISION reads lengthen regport and reset_mgmt and shift the threshold hold
 part of regport by 252 cycles. The stimulus of every other run is unchanged.
 
+Release 2.2 keeps class 3 in queue 0 and reads REVISION as 0x00000101, so the
+expected results or the register reads of every run change, and the release
+2.2 build writes them all again with control_class. Every run but the reset
+runs, which send no class 3 traffic, has class 3 results that change. The
+threshold hold part of regport draws its traffic from seed 2428 instead of
+2427, because class 3 results no longer tell a swap's two sets apart, and with
+2427 one class of one swap in partition 3 was told apart by one result where
+two are needed. The stimulus of every other run is unchanged.
+
+The release 2.2 bench has twelve runs, so control_class carries the mgmt reset
+case after its class 3 part, and reset_mgmt is not run on its own. The class 3
+part keeps its stimulus and results line for line. The testbench's cut
+writes to QUANTILE[3][0] come after the swap that sets class 3's thresholds to
+1 byte, and no class 3 traffic follows them.
+
 Bank counts
 -----------
 
@@ -285,6 +316,10 @@
        register (QUANTILE[3][0]) in the transfers that it cuts, because
        these runs send no class 3 traffic and its value cannot change a
        result.
+   * - 7
+     - control_class
+     - As for reset_mgmt, with one window of mgmt resets in the part after
+       the class 3 traffic.
 
 A stim line's descriptors are sampled at the edge that ends that line's cycle,
 so the result of the descriptor on line c is on expect line c + 12. Bit 93 of
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -33,6 +33,7 @@
 KIND_RESET_CORE = 4
 KIND_RESET_MGMT = 5
 KIND_RESET_BOTH = 6
+KIND_CONTROL = 7
 
 # core cycles a transfer may take to land after its start, and a whole transfer
 LAND_SLACK = 40
@@ -1246,20 +1247,31 @@
 
 
 # management reset
-def run_reset_mgmt(ways):
-    run = Run("reset_mgmt", KIND_RESET_MGMT, 2111, ways)
-    start(run)
-    first = FIRST_LINE
-    end = 5200
+MGMT_SEED = 2111
+
+
+def mgmt_reset_part(run, offset):
+    """Traffic with evictions around the bench's mgmt reset window, from line 'offset' on."""
+    first = offset + FIRST_LINE
+    end = offset + 5200
     for p in range(m.PARTITIONS):
         background(run, p, first + p, end, 0.5, classes=TRAFFIC_CLASSES)
         evicting(run, p, 90 + p, first, end, 11)
-    place_quiet_reads(run, [m.REG_ID, m.REG_STATUS, m.REG_REVISION], 400)
-    run.windows.append((700, 4000))
-    place_quiet_reads(run, [m.REG_ID, m.REG_CONTROL, m.REG_EPOCH_COUNT, m.REG_REVISION], 4800)
+    place_quiet_reads(run, [m.REG_ID, m.REG_STATUS, m.REG_REVISION], offset + 400)
+    run.windows.append((offset + 700, 4000))
+    place_quiet_reads(run, [m.REG_ID, m.REG_CONTROL, m.REG_EPOCH_COUNT, m.REG_REVISION], offset + 4800)
     landing_windows(run)
     run.extend(max(op.high for op in run.registers) + 100)
-    run.require("evictions in mid-traffic", lambda r: r.count("evict") > 100)
+    # a partition's event index counts edges from the run's first reset, so it is at least the
+    # line less the reset lines
+    run.require("evictions in mid-traffic", lambda r: sum(
+        1 for n, f in r.events if n == "evict" and f["index"] >= offset) > 100)
+
+
+def run_reset_mgmt(ways):
+    run = Run("reset_mgmt", KIND_RESET_MGMT, MGMT_SEED, ways)
+    start(run)
+    mgmt_reset_part(run, 0)
     return run
 
 
@@ -1868,7 +1880,9 @@
 
 
 # threshold hold, the second part of the register port run
-HOLD_SEED = 2427
+# 2427 until release 2.2, whose class 3 results no longer tell a swap apart, which left one
+# class of one swap told apart by a single result
+HOLD_SEED = 2428
 HOLD_RESET = 4
 HOLD_SETS = 5
 HOLD_LOAD = 0.14
@@ -1936,6 +1950,8 @@
 
 
 def queue_of(count, thresholds, cls):
+    if cls == m.CONTROL_CLASS:
+        return 0
     base = cls * m.THRESHOLDS
     return sum(count >= t for t in thresholds[base:base + m.THRESHOLDS])
 
@@ -2020,6 +2036,8 @@
     if swap["other"] is None or swap["distinct"] < HOLD_DISTINCT:
         return False
     for cls in range(m.CLASSES):
+        if cls == m.CONTROL_CLASS:
+            continue
         base = cls * m.THRESHOLDS
         chosen = slice(base, base + m.THRESHOLDS)
         if (swap["active"][chosen] != swap["other"][chosen]
@@ -2241,6 +2259,127 @@
                 "the set to the edge, in every partition", pinned)
 
 
+# control class
+CONTROL_SEED = 2202
+CONTROL_EPOCH = 1280
+CONTROL_FILL = (12000, 16384)
+CONTROL_EVICTIONS = 3
+CONTROL_QUIET = 40
+CONTROL_TAIL = 400
+
+
+def ladder_lengths(rng):
+    """Lengths that take a new flow 64 bytes below each reset threshold, then exactly onto it,
+    then a few packets past the last."""
+    lengths = []
+    count = 0
+    for threshold in m.RESET_THRESHOLDS[:m.THRESHOLDS]:
+        below = threshold - 64
+        while below - count > 16383:
+            lengths.append(min(rng.randrange(*CONTROL_FILL), below - count - 64))
+            count += lengths[-1]
+        lengths += [below - count, 64]
+        count = threshold
+    return lengths + [rng.randrange(*CONTROL_FILL) for _ in range(4)]
+
+
+def run_control_class(ways):
+    run = Run("control_class", KIND_CONTROL, CONTROL_SEED, ways)
+    rng = run.rng
+    start(run)
+    control_slots = range(m.CONTROL_CLASS * m.THRESHOLDS, (m.CONTROL_CLASS + 1) * m.THRESHOLDS)
+
+    # Quantile 0 puts every class 3 threshold of the second epoch's set at 1 byte, so that the
+    # whole second part reaches all seven.
+    run.write(10, m.REG_EPOCH_LENGTH, CONTROL_EPOCH)
+    for slot in control_slots:
+        run.write(12, m.REG_QUANTILE + 4 * slot, 0)
+    first_boundary = 11 + CONTROL_EPOCH - 1
+    swap = first_boundary + CONTROL_EPOCH
+    first = FIRST_LINE
+
+    # class 3 misses in a full set of class 3 flows, whose victims give its histogram sizes
+    eviction_sets = [rng.randrange(m.SETS) for _ in range(m.PARTITIONS)]
+    for p in range(m.PARTITIONS):
+        for index in range(ways + CONTROL_EVICTIONS):
+            run.send(first + 3 * index + p, p, run.flow(set_index=eviction_sets[p], cls=m.CONTROL_CLASS,
+                                                         protocol=17), rng.randrange(64, 1500))
+
+    # a ladder flow of every class, two of class 3, interleaved with same-flow bursts
+    ladders = []
+    ladder_end = 0
+    for p in range(m.PARTITIONS):
+        flows = [run.flow(cls=cls, protocol=6, avoid=eviction_sets) for cls in range(m.CLASSES)]
+        flows.append(run.flow(cls=m.CONTROL_CLASS, protocol=17, avoid=eviction_sets))
+        ladders += [(p, flow) for flow in flows]
+        pending = [[flow, ladder_lengths(rng)] for flow in flows]
+        line = first
+        while any(lengths for _, lengths in pending):
+            if run.busy(line, p):
+                line += 1
+                continue
+            flow, lengths = rng.choice([entry for entry in pending if entry[1]])
+            burst = rng.randrange(2, 5) if rng.random() < 0.2 else 1
+            while burst and lengths and not run.busy(line, p):
+                run.send(line, p, flow, lengths.pop(0), 0x10 if flow.protocol == 6 else 0)
+                line += 1
+                burst -= 1
+        ladder_end = max(ladder_end, line)
+
+    # REVISION and ID in the middle of the ladders
+    run.read_at_edge(first + 800, m.REG_REVISION, must=True)
+    run.read_at_edge(first + 900, m.REG_ID, must=True)
+    revision_read = run.registers[-2]
+
+    # after the swap: every ladder flow once more, then mixed traffic of every class
+    for p in range(m.PARTITIONS):
+        for index, flow in enumerate(flow for partition, flow in ladders if partition == p):
+            run.send(swap + 2 + index, p, flow, 1500, 0x10 if flow.protocol == 6 else 0)
+    for p in range(m.PARTITIONS):
+        background(run, p, swap - CONTROL_QUIET, swap + CONTROL_TAIL, 0.9, avoid=eviction_sets)
+    run.extend(swap + CONTROL_TAIL + 100)
+
+    # The mgmt reset case follows with the traffic, reads and window of reset_mgmt. The
+    # testbench's cut writes go to QUANTILE[3][0] from then on, so they change no set that
+    # class 3 traffic sees.
+    run.rng = random.Random(MGMT_SEED)
+    mgmt_reset_part(run, len(run.lines))
+
+    def demotes(r, p, cls):
+        return [f for n, f in r.events if n == "demote" and f["partition"] == p and f["cls"] == cls]
+
+    def swap_index(r, p):
+        return min((f["index"] for n, f in r.events if n == "swap" and f["partition"] == p
+                    and list(f["active"]) != m.RESET_THRESHOLDS), default=None)
+
+    every = range(m.PARTITIONS)
+    run.require("the ladders end before the second boundary, which makes the computed set active",
+                lambda r: ladder_end < swap - CONTROL_QUIET
+                and boundaries_of(r.events)[:2] == [first_boundary, swap]
+                and all(swap_index(r, p) is not None for p in every))
+    run.require("class 3 counts 64 bytes below and exactly at each of the seven reset thresholds, "
+                "in every partition", lambda r: all(
+                    {t - 64, t} <= {f["count"] for f in demotes(r, p, m.CONTROL_CLASS)
+                                    if f["index"] < swap_index(r, p)}
+                    for p in every for t in m.RESET_THRESHOLDS[:m.THRESHOLDS]))
+    run.require("every class reaches every number of thresholds, in every partition", lambda r: all(
+        {f["reached"] for f in demotes(r, p, cls)} >= set(range(m.THRESHOLDS + 1))
+        for p in every for cls in range(m.CLASSES)))
+    run.require("the second set puts class 3 thresholds at 1 byte, and at least 20 class 3 packets, "
+                "some below 1 KiB, reach all seven after the swap, in every partition", lambda r: all(
+                    all(f["active"][slot] == 1 for slot in control_slots)
+                    for n, f in r.events if n == "swap" and f["index"] == swap_index(r, f["partition"]))
+                and all(len([f for f in demotes(r, p, m.CONTROL_CLASS) if f["index"] >= swap_index(r, p)
+                             and f["reached"] == m.THRESHOLDS]) >= 20 for p in every)
+                and all(any(f["count"] < m.RESET_THRESHOLDS[0] for f in demotes(r, p, m.CONTROL_CLASS)
+                            if f["index"] >= swap_index(r, p)) for p in every))
+    run.require("other classes demote after the swap, in every partition", lambda r: all(
+        any(f["reached"] > 0 for cls in range(m.CONTROL_CLASS) for f in demotes(r, p, cls)
+            if f["index"] >= swap_index(r, p)) for p in every))
+    run.require("REVISION read", lambda r: revision_read.check and revision_read.expect == m.REVISION)
+    return run
+
+
 RUNS = {
     "workload": run_workload,
     "capacity": run_capacity,
@@ -2254,6 +2393,7 @@
     "reset_core": run_reset_core,
     "reset_mgmt": run_reset_mgmt,
     "reset_both": run_reset_both,
+    "control_class": run_control_class,
 }
 
 
@@ -2264,7 +2404,7 @@
         run = RUNS[name](ways)
         stim, expect = build(run)
         run.params[0] = len(stim)
-        if run.kind in (KIND_RESET_CORE, KIND_RESET_MGMT, KIND_RESET_BOTH):
+        if run.kind in (KIND_RESET_CORE, KIND_RESET_MGMT, KIND_RESET_BOTH, KIND_CONTROL):
             run.params.append(len(run.windows))
             for first, length in run.windows:
                 run.params += [first, length]
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -8,8 +8,9 @@
 first rising edge at 3.001 ns. Scan inputs are held at 0.
 
 The testbench finds ``tests/cases`` two folders above its own source file, so
-the patched copy of release 1.1 reads its own vectors although it is run from
-the project root, where ``tests/cases`` holds those of release 1.0.
+the patched copy of release 2.2 in ``build/metal/src/`` reads its own vectors
+although it is run from the project root, where ``tests/cases`` holds those of
+release 2.1.
 
 Every core cycle the testbench drives core_rst_n and the four descriptor ports
 from ``stim.hex`` just after the falling edge. At the rising edge that ends the
@@ -77,6 +78,14 @@
      - Inside the window that the vectors leave free, a mgmt reset of 4 cycles
        in mid-traffic, then at each mgmt cycle of a write and of a read.
        Whatever does not fit in the window runs after the last stim line.
+   * - control_class
+     - Fails the run at a class 3 result in a queue other than 0 and at a
+       result whose latency is not exactly 12 cycles, whatever the vectors
+       expect, and when a partition gives no class 3 result or no result
+       above queue 0 in one of classes 0 to 2. Prints each partition's class
+       3 results and the highest queue of each other class. The run also
+       carries the mgmt reset case, and its window in ``params.hex`` is
+       handled as reset_mgmt's, so a control_class run without one fails.
    * - reset_both
      - A mgmt reset together with every core reset of the stimulus, each
        cutting a write that started 0, 1, 2 and more mgmt cycles before it,
@@ -88,7 +97,7 @@
 testbench starts an access in the first mgmt cycle after the reset ends (or,
 for a core reset, as soon as the cut transfer has completed) and checks:
 
-- that it is acknowledged and REVISION reads 0x00000100, then that ID reads
+- that it is acknowledged and REVISION reads 0x00000101, then that ID reads
   0x4D4C4651,
 - that the written register reads the value before the cut or the written
   value after a mgmt reset, and its reset value or the written value after a
@@ -106,15 +115,16 @@
 REVISION reads
 --------------
 
-REVISION (0x0018) holds one value in release 2.1, 0x00000100, which the
+REVISION (0x0018) holds one value in release 2.2, 0x00000101, which the
 testbench takes from the interface and not from the RTL package. It is read:
 
 - by the vectors among the reset values of regport, after a write to it, twice
   in the threshold hold's traffic, in the first mgmt cycle after regport's
-  second core reset, in the middle of the workload window and with the other
-  reads of the three reset runs,
+  second core reset, in the middle of the workload window, in the ladders of
+  control_class and with the other reads of the reset runs and of
+  control_class's mgmt reset part,
 - by the testbench as the first access after each reset of the reset runs
-  (the checks above), which puts a read in the first mgmt cycle after every
+  and of control_class's mgmt reset window (the checks above), which puts a read in the first mgmt cycle after every
   mgmt reset, the one in mid-traffic included, and after both resets
   together,
 - after nine core resets of reset_core's own, with no transfer in flight,
@@ -129,9 +139,11 @@
 the runs the reads were acknowledged 68.8 to 75.6 core cycles after it. With
 the hold-off cut to 36 cycles in a copy of the RTL one of the nine reads came
 at 55.4 ns and reset_core failed, while a cut to 40 cycles passed, because the
-interface leaves the crossing's exact length open. A metal revision of 1 in a
-copy failed workload, regport, reset_core, reset_mgmt and reset_both with
-``REVISION expected 0x00000100, got 0x00000101``.
+interface leaves the crossing's exact length open. Release 2.1's RTL, whose
+metal revision is 0, fails regport, reset_core and reset_both of release 2.2
+with ``expected 0x00000101, got 0x00000100`` at their first REVISION read, and
+every other run, control_class included, at its first class 3 result above
+queue 0.
 
 Edge-exact operations
 ---------------------
--- a/tb/mlfq_tb.sv
+++ b/tb/mlfq_tb.sv
@@ -27,8 +27,12 @@
   localparam int HOLD_OFF_CYCLES = 48;
   localparam int PHASE_STEPS = 9;
 
-  // release 2.1's REVISION: base revision 1, metal revision 0
-  localparam logic [31:0] REVISION_VALUE = 32'h0000_0100;
+  // release 2.2's REVISION: base revision 1, metal revision 1
+  localparam logic [31:0] REVISION_VALUE = 32'h0000_0101;
+
+  // network control traffic, which is never demoted
+  localparam logic [1:0] CONTROL_CLASS = 2'd3;
+  localparam int RESULT_LATENCY = 12;
 
   // run kinds of params.hex word 3
   localparam int KIND_CAPACITY = 1;
@@ -36,6 +40,7 @@
   localparam int KIND_RESET_CORE = 4;
   localparam int KIND_RESET_MGMT = 5;
   localparam int KIND_RESET_BOTH = 6;
+  localparam int KIND_CONTROL = 7;
 
   typedef enum int {CUT_NONE, CUT_MGMT, CUT_CORE, CUT_BOTH, CUT_STIM} cut_t;
 
@@ -114,6 +119,7 @@
   int second_last = 0;
   int flow_count = 0;
   int window_count = 0;
+  bit mgmt_windows = 1'b0;
   int window_line [MAX_WINDOWS];
   int window_length [MAX_WINDOWS];
   logic [15:0] scratch_address = '0;
@@ -156,6 +162,9 @@
   int offered_in_mgmt_reset = 0;
   int checked_in_mgmt_reset = 0;
   int revision_reads = 0;
+  int control_results [PARTITIONS];
+  int other_results [PARTITIONS];
+  int queue_max [PARTITIONS][CLASSES];
 
   // end of run
   task automatic finish_run(input bit pass);
@@ -320,8 +329,10 @@
       end
     end
 
-    // reset runs: reset windows and the register that cut transfers may write
-    if (run_kind == KIND_RESET_CORE || run_kind == KIND_RESET_MGMT || run_kind == KIND_RESET_BOTH) begin
+    // Reset windows and the register that cut transfers may write. control_class carries the
+    // mgmt reset case after its class 3 traffic, so its windows are mgmt resets as well.
+    mgmt_windows = run_kind == KIND_RESET_MGMT || run_kind == KIND_CONTROL;
+    if (run_kind == KIND_RESET_CORE || run_kind == KIND_RESET_BOTH || mgmt_windows) begin
       window_count = int'(params_mem[4]);
       if (window_count < 1 || window_count > MAX_WINDOWS) begin
         fail($sformatf("params.hex gives %0d reset windows", window_count));
@@ -336,7 +347,7 @@
         end
         for (int line = window_line[i] - 1; line <= window_line[i] + window_length[i]; line++) begin
           bit in_reset;
-          in_reset = line >= window_line[i] && line < window_line[i] + window_length[i] && run_kind != KIND_RESET_MGMT;
+          in_reset = line >= window_line[i] && line < window_line[i] + window_length[i] && !mgmt_windows;
           if (stim_mem[line][STIM_BITS-1] !== !in_reset) begin
             fail($sformatf("stim.hex line %0d has core_rst_n %b, which does not match reset window %0d", line, stim_mem[line][STIM_BITS-1], i));
             return;
@@ -364,6 +375,9 @@
       offered_window[p] = 0;
       results_window[p] = 0;
       old_flows_second[p] = 0;
+      control_results[p] = 0;
+      other_results[p] = 0;
+      foreach (queue_max[p][c]) queue_max[p][c] = 0;
     end
   end
 
@@ -459,6 +473,7 @@
               if (sampled - 1 >= window_first && sampled - 1 <= window_last) results_window[p]++;
               if (sampled - 1 >= second_first && sampled - 1 <= second_last && !result_data[p][RESULT_NEW_FLOW])
                 old_flows_second[p]++;
+              if (run_kind == KIND_CONTROL) control_result(p, latency, result_data[p]);
             end
           end
         end
@@ -471,6 +486,20 @@
     end
   end
 
+  // Class 3 must be in queue 0 whatever the vectors expect, and every result 12 edges late
+  task automatic control_result(input int p, input int latency, input logic [RESULT_BITS-1:0] data);
+    if (latency != RESULT_LATENCY)
+      fail($sformatf("result%0d for handle 0x%04h after %0d cycles, not %0d", p, data[15:0], latency, RESULT_LATENCY));
+    if (data[20:19] == CONTROL_CLASS) begin
+      control_results[p]++;
+      if (data[18:16] != 3'd0)
+        fail($sformatf("result%0d for handle 0x%04h of class 3 in queue %0d", p, data[15:0], data[18:16]));
+    end else begin
+      other_results[p]++;
+      if (int'(data[18:16]) > queue_max[p][data[20:19]]) queue_max[p][data[20:19]] = int'(data[18:16]);
+    end
+  endtask
+
   // register port rules at the management edge
   always @(posedge mgmt_clk) begin
     mgmt_edge++;
@@ -818,14 +847,14 @@
 
   // first mgmt cycle of a window's bench item
   function automatic int window_start(input int index);
-    if (run_kind == KIND_RESET_MGMT) return mgmt_cycle_before(line_time(window_line[index])) + 1;
+    if (mgmt_windows) return mgmt_cycle_before(line_time(window_line[index])) + 1;
     return mgmt_cycle_before(line_time(window_line[index])) - stim_cut_offset(index);
   endfunction
 
   // Leave out a reset_core window cut that would delay the next operation of the list, because
   // the list's writes must land where the vectors expect them.
   task automatic run_window(input int index, input int next_op);
-    if (run_kind == KIND_RESET_MGMT) begin
+    if (mgmt_windows) begin
       wait_mgmt_cycle(window_start(index));
       mgmt_items(line_time(window_line[index] + window_length[index]));
       if (mgmt_item == 0) fail("the mgmt reset window is too short for one reset in mid-traffic");
@@ -965,7 +994,7 @@
                    mgmt_edge, reg_transfers, reg_checks, latest_start));
 
     // resets that the stimulus leaves to the bench, after its last line
-    if (run_kind == KIND_RESET_CORE || run_kind == KIND_RESET_MGMT || run_kind == KIND_RESET_BOTH) begin
+    if (run_kind == KIND_RESET_CORE || run_kind == KIND_RESET_BOTH || mgmt_windows) begin
       wait (stim_done);
       repeat (DRAIN_CYCLES) @(posedge core_clk);
       @(negedge mgmt_clk);
@@ -973,7 +1002,7 @@
         cut_writes_core();
         for (int k = 0; k < PHASE_STEPS && !bench_over; k++) revision_after_core_reset(k);
       end
-      if (run_kind == KIND_RESET_MGMT) mgmt_items(1.0e12);
+      if (mgmt_windows) mgmt_items(1.0e12);
       if (run_kind == KIND_RESET_BOTH) cut_writes_both();
       note($sformatf("bench-driven resets done: %0d transfers cut, %0d reads checked, %0d of them REVISION", cut_transfers, reg_checks, revision_reads));
     end
@@ -1015,6 +1044,18 @@
       end
       note($sformatf("FIGURE capacity_pct %0.2f", 100.0 * lowest / flow_count));
     end
+
+    if (run_kind == KIND_CONTROL) begin
+      for (int p = 0; p < PARTITIONS; p++) begin
+        note($sformatf("partition %0d: %0d class 3 results, all in queue 0; %0d results of classes 0 to 2, queues up to %0d, %0d and %0d",
+                       p, control_results[p], other_results[p], queue_max[p][0], queue_max[p][1], queue_max[p][2]));
+        if (control_results[p] == 0) fail($sformatf("partition %0d gave no class 3 result", p));
+        for (int c = 0; c < CLASSES; c++) begin
+          if (c != int'(CONTROL_CLASS) && queue_max[p][c] == 0)
+            fail($sformatf("partition %0d demoted no result of class %0d", p, c));
+        end
+      end
+    end
   endtask
 
   // watchdog over the whole run
