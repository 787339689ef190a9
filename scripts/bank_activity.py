#!/usr/bin/env python3
# Flow table bank activity

import argparse
import json
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

LINE = re.compile(r"^ACTIVITY (bank|macro) (\S+) (.*)$")
PLACE = re.compile(r"u_partition(\d+)\.u_table\.g_way\[(\d+)\]\.g_bank\[(\d+)\]")
FIELDS = {"bank": ("cycles", "reads", "writes"), "macro": ("rclk", "wclk")}


def parse(text):
    """Counts of each bank, keyed by (partition, way, bank), from the counters' lines."""
    counts = {}
    for line in text.splitlines():
        match = LINE.match(line.strip())
        if not match:
            continue
        kind, path, rest = match.groups()
        place = PLACE.search(path)
        words = rest.split()
        values = dict(zip(words[0::2], words[1::2]))
        if not place or any(name not in values for name in FIELDS[kind]):
            raise ValueError(f"cannot read '{line.strip()}'")
        key = tuple(int(number) for number in place.groups())
        entry = counts.setdefault(key, {})
        if FIELDS[kind][0] in entry:
            raise ValueError(f"bank {key} reported twice")
        entry.update({name: int(values[name]) for name in FIELDS[kind]})
    return counts


def read_expected(path):
    """Edges and the reads and writes of every bank that the reference model gives for the run."""
    edges = None
    counts = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or line.startswith("//"):
            continue
        if words[0] == "edges" and len(words) == 2 and words[1].isdigit() and edges is None:
            edges = int(words[1])
            continue
        if len(words) != 5 or not all(word.isdigit() for word in words):
            raise ValueError(f"{path} line {number}: cannot read '{line}'")
        key = tuple(int(word) for word in words[:3])
        if key in counts:
            raise ValueError(f"{path} line {number}: bank {key} given twice")
        counts[key] = (int(words[3]), int(words[4]))
    if edges is None:
        raise ValueError(f"{path}: no edge count")
    return edges, counts


def main():
    parser = argparse.ArgumentParser(description="Count the reads and writes of every flow table bank in one testbench run.")
    parser.add_argument("--design", required=True, help="design description with the block's and the bench's files")
    parser.add_argument("--counters", required=True, help="counter modules and their bind statements")
    parser.add_argument("--models", nargs="*", default=[], help="macro models")
    parser.add_argument("--cells", nargs="*", default=[], help="cell models")
    parser.add_argument("--simulator", required=True, help="command with {files} and {top}")
    parser.add_argument("--test", default="workload", help="testbench run")
    parser.add_argument("--period-ns", default="0.952")
    parser.add_argument("--partitions", type=int, default=4)
    parser.add_argument("--ways", type=int, required=True)
    parser.add_argument("--expected", help="the reference model's reads and writes of every bank in this run")
    parser.add_argument("--out", required=True, help="build folder")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Gather the sources
    design = json.loads(Path(args.design).read_text())
    sources = [*args.cells, *args.models, *design["files"], *design["bench"]["files"], args.counters]
    missing = [path for path in [*sources, *([args.expected] if args.expected else [])] if not Path(path).is_file()]
    if missing:
        print(f"bank_activity: FAIL, missing input {' '.join(missing)}")
        return 1
    model = None
    if args.expected:
        try:
            model = read_expected(args.expected)
        except ValueError as error:
            print(f"bank_activity: FAIL, {error}")
            return 1
    file_list = out / "files.f"
    file_list.write_text("".join(f"{path}\n" for path in sources))

    # Simulate the run
    command = args.simulator.format(files=file_list, top=design["bench"]["top"])
    command += f" +test={args.test} +period_ns={args.period_ns}"
    print(f"bank_activity: run {args.test}: {command}", flush=True)
    log = out / f"{args.test}.log"
    start = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(shlex.split(command), stdout=handle, stderr=subprocess.STDOUT)
    text = log.read_text()
    print(f"bank_activity: simulation ended with exit {result.returncode} after {time.time() - start:.0f} s, log {log}",
          flush=True)
    if result.returncode != 0 or "BENCH PASS" not in text:
        print("\n".join(text.splitlines()[-15:]))
        print(f"bank_activity: FAIL, run {args.test} did not pass, exit {result.returncode}")
        return 1

    # Read the counters of every bank
    try:
        counts = parse(text)
    except ValueError as error:
        print(f"bank_activity: FAIL, {error}")
        return 1
    expected = {(partition, way, bank) for partition in range(args.partitions)
                for way in range(args.ways) for bank in range(2)}
    incomplete = sorted(key for key in expected if set(counts.get(key, {})) != {"cycles", "reads", "writes", "rclk", "wclk"})
    extra = sorted(set(counts) - expected)
    if incomplete or extra:
        print(f"bank_activity: FAIL, counters found for {len(counts)} of {len(expected)} banks, "
              f"incomplete {incomplete[:4]}, unexpected {extra[:4]}")
        return 1
    print(f"bank_activity: counters of {len(counts)} banks read", flush=True)

    # Write the table
    rows = ["partition,way,bank,cycles,reads,writes,rclk_edges,wclk_edges"]
    for key in sorted(counts):
        entry = counts[key]
        rows.append(",".join(str(value) for value in [*key, entry["cycles"], entry["reads"], entry["writes"],
                                                      entry["rclk"], entry["wclk"]]))
    (out / "banks.csv").write_text("\n".join(rows) + "\n")

    # A counter that never moved did not see its signal
    still = sorted(key for key, entry in counts.items() if 0 in (entry["cycles"], entry["reads"], entry["writes"]))
    if still:
        print(f"bank_activity: FAIL, {len(still)} banks without a clock edge, a read or a write, first {still[0]}")
        return 1

    # Every macro clock edge must belong to an enabled edge, and the reverse
    failures = []
    cycles = {entry["cycles"] for entry in counts.values()}
    if len(cycles) != 1:
        failures.append(f"banks counted different cycles: {sorted(cycles)}")
    for key, entry in sorted(counts.items()):
        if entry["rclk"] != entry["reads"] or entry["wclk"] != entry["writes"]:
            failures.append(f"bank {key}: {entry['rclk']} read clock edges for {entry['reads']} reads, "
                            f"{entry['wclk']} write clock edges for {entry['writes']} writes")
    cycle_count = max(cycles)

    # Every bank must read and write exactly as often as the reference model says
    model_failures = []
    if model is not None:
        model_edges, model_counts = model
        if model_edges != cycle_count:
            model_failures.append(f"the counters saw {cycle_count} core clock edges, the model's counts cover {model_edges}")
        if set(model_counts) != expected:
            model_failures.append(f"the model gives {len(model_counts)} banks, the run has {len(expected)}")
        matching = 0
        for key in sorted(expected & set(model_counts)):
            entry = counts[key]
            reads, writes = model_counts[key]
            if (entry["reads"], entry["writes"]) != (reads, writes):
                model_failures.append(f"bank {key}: {entry['reads']} reads and {entry['writes']} writes, "
                                      f"model {reads} and {writes}")
            else:
                matching += 1
        print(f"bank_activity: {matching} of {len(expected)} banks read and write as the model in {args.expected}",
              flush=True)

    # Report partition 0 bank by bank, then each partition
    lines = [f"run {args.test}, {cycle_count} core clock edges", "",
             "partition 0      reads  read share   writes  write share"]
    for way in range(args.ways):
        for bank in range(2):
            entry = counts[(0, way, bank)]
            lines.append(f"way {way:<2} bank {bank}  {entry['reads']:>8}  {entry['reads'] / cycle_count:>9.1%}  "
                         f"{entry['writes']:>7}  {entry['writes'] / cycle_count:>10.1%}")
    lines += ["", "partition   reads   writes  clock pin edges a cycle  idle pins a cycle"]
    pins = 4 * args.ways
    for partition in range(args.partitions):
        reads = sum(counts[(partition, way, bank)]["reads"] for way in range(args.ways) for bank in range(2))
        writes = sum(counts[(partition, way, bank)]["writes"] for way in range(args.ways) for bank in range(2))
        active = (reads + writes) / cycle_count
        lines.append(f"{partition:<9} {reads:>7}  {writes:>7}  {active:>23.3f}  {pins - active:>17.3f}")
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(f"bank_activity: {line}" if line else "bank_activity:" for line in lines))

    for failure in (failures + model_failures)[:10]:
        print(f"bank_activity: {failure}")
    if failures or model_failures:
        print(f"bank_activity: FAIL, {len(failures)} banks whose clock edges differ from their enables, "
              f"{len(model_failures)} differences from the model")
        return 1
    checked = " and every read and write count as the model's" if model is not None else ""
    print(f"bank_activity: PASS, {len(counts)} banks, every macro clock edge at an enabled edge{checked}, "
          f"table {out / 'banks.csv'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
