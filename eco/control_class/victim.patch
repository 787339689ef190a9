--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -1729,6 +1729,83 @@
     return line
 
 
+def tie_walk(rng, ways, first):
+    """Ways in an order that passes every ordered pair of ways exactly once, from 'first'."""
+    unused = {way: rng.sample([w for w in range(ways) if w != way], ways - 1) for way in range(ways)}
+    stack, walk = [first], []
+    while stack:
+        way = stack[-1]
+        if unused[way]:
+            stack.append(unused[way].pop())
+        else:
+            walk.append(stack.pop())
+    return walk[::-1]
+
+
+def record_tie_case(run, line, ways, ties):
+    """Misses two cycles behind a FIN to way r of a full set whose only other finished way is p,
+    so that r, ranked from the write register's record, ties with p at rank 2. The walk takes
+    every ordered pair (p, r), with r first in the rotation in even partitions when p < r and in
+    odd ones when p > r. Returns the line after the last case."""
+    rng = run.rng
+    stepper = Stepper(run)
+    stepper.advance(line)
+    states = []
+    for p in range(m.PARTITIONS):
+        part = stepper.block.partitions[p]
+        empty = [s for s in rng.sample(range(m.SETS), m.SETS)
+                 if not any(word >> 63 for word in table_set(part, s))]
+        tie_set, filler_set = empty[:2]
+        members = [run.flow(set_index=tie_set, protocol=6) for _ in range(ways)]
+        filler = run.flow(set_index=filler_set, protocol=17)
+        for index, flow in enumerate(members):
+            run.send(line + index, p, flow, rng.randrange(64, 1519), 0x10)
+        for offset in range(ways, ways + 10):
+            run.send(line + offset, p, filler, 64)
+        states.append((tie_set, filler, part.index + 1 - line))
+
+    # map the members to their ways once every fill is decided
+    stepper.advance(line + ways + 10)
+    ends = []
+    for p in range(m.PARTITIONS):
+        tie_set, filler, offset = states[p]
+        by_way = set_flows(run, stepper.block.partitions[p], tie_set)
+        if any(flow is None or flow.set != tie_set for flow in by_way):
+            raise RuntimeError(f"flows: record tie set {tie_set} of partition {p} not filled")
+        walk = tie_walk(rng, ways, rng.randrange(ways))
+        free = line + ways + 10
+        run.send(free, p, by_way[walk[0]], 64, 0x11)
+        free += 1
+        partner_first = 0
+        for partner, record in zip(walk, walk[1:]):
+            record_first = (partner < record) == (p % 2 == 0)
+            starts = [s for s in range(ways)
+                      if ((record - s) % ways < (partner - s) % ways) == record_first]
+            start_index = rng.choice(starts)
+            miss = free + 2
+            while (miss + offset) % ways != start_index:
+                miss += 1
+            for filler_line in range(free, miss - 2):
+                run.send(filler_line, p, filler, 64)
+
+            # the record's way again at k-1 takes it out, unless a partner-first case leaves it
+            run.send(miss - 2, p, by_way[record], 64, 0x11)
+            ahead_taken = record_first or partner_first % 2 == 0
+            if not record_first:
+                partner_first += 1
+            run.send(miss - 1, p, by_way[record] if ahead_taken else filler, 64,
+                     0x10 if ahead_taken else 0)
+            newcomer = run.flow(set_index=tie_set, protocol=6)
+            run.send(miss, p, newcomer, rng.randrange(64, 1519), 0x10)
+            run.send(miss + 1, p, by_way[record], 64, 0x10)
+            run.send(miss + 2, p, newcomer, 64, 0x10)
+            ties.append((p, miss, tie_set, partner, record, record_first, miss + offset + 6))
+            by_way[partner] = newcomer
+            free = miss + 3
+        ends.append(free)
+    return max(ends)
+
+
 def run_flows(ways):
     run = Run("flows", KIND_TRAFFIC, 1303, ways)
     start(run)
@@ -1772,6 +1849,10 @@
         line = record_rank_case(run, p, line + 20, ways, again)
         ends.append(line)
 
+    # record ties, every partition together
+    ties = []
+    ends.append(record_tie_case(run, max(ends) + 20, ways, ties))
+
     # quiet time: epochs pass, finished flows are swept
     end = max(ends) + 4500
     run.extend(end)
@@ -1812,6 +1893,15 @@
                               for x in results_of(r, p, line, line)))
     run.require("flows ranked from the write register's record stay in place",
                 lambda r: all(not (r.outputs[line + 12][p] >> 21) & 1 for p, line in again))
+    run.require("record ties at rank 2 go by the rotation, record first and partner first",
+                lambda r: all(r.count("evict", partition=p, index=index, set=s, way=partner,
+                                      second=record_first, finished=1) == 1
+                              for p, _, s, partner, _, record_first, index in ties)
+                and all({t[5] for t in ties if t[0] == p} == {True, False} for p in every))
+    run.require("record ties keep the record's flow and the newcomer",
+                lambda r: all(x is not None and not (x >> 21) & 1
+                              for p, miss, *_ in ties
+                              for x in results_of(r, p, miss + 1, miss + 2)))
     run.require("epoch advanced", lambda r: any(f["advanced"] for n, f in r.events
                                                 if n == "boundary"))
     return run
