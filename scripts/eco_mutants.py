#!/usr/bin/env python3
"""Mutants of an ECO's patched RTL, each run against the testbench runs that cover it."""

import argparse
import concurrent.futures
import shutil
import subprocess
import sys
import time
from pathlib import Path


def read_mutants(path):
    """Mutants of a list file: blocks of 'name:', 'file:', 'from:' and 'to:' lines."""
    mutants = []
    current = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        key, separator, value = line.partition(":")
        if not separator or key not in ("name", "file", "from", "to"):
            sys.exit(f"eco_mutants: {path}:{number}: cannot read '{line}'")
        if key == "name" and current:
            mutants.append(current)
            current = {}
        current[key] = value.strip().replace("\\n", "\n")
    if current:
        mutants.append(current)
    for mutant in mutants:
        missing = [key for key in ("name", "file", "from", "to") if key not in mutant]
        if missing:
            sys.exit(f"eco_mutants: mutant {mutant.get('name', '?')} lacks {', '.join(missing)}")
    return mutants


def run_mutant(mutant, source, work, runs, threads, timeout):
    """Build the bench on one mutant and run it; 'caught' when a run fails or hangs."""
    folder = work / mutant["name"]
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    for entry in source.iterdir():
        if entry.name == "rtl":
            shutil.copytree(entry, folder / "rtl")
        else:
            (folder / entry.name).symlink_to(entry.resolve())

    # apply the change where its text stands exactly once
    if mutant["file"] != "-":
        target = folder / mutant["file"]
        text = target.read_text()
        if text.count(mutant["from"]) != 1:
            return mutant, "error", f"'{mutant['from']}' stands {text.count(mutant['from'])} times in {mutant['file']}"
        target.write_text(text.replace(mutant["from"], mutant["to"]))

    command = ["make", "-s", "-f", "tools/sim.mk", "sim-verilator", f"SIM_TESTS={' '.join(runs)}",
               f"SIM_BUILD={folder / 'sim'}", f"SIM_THREADS={threads}"]
    start = time.time()
    try:
        result = subprocess.run(command, cwd=folder, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return mutant, "caught", f"hung past {timeout} s"
    log = result.stdout + result.stderr
    (folder / "runs.log").write_text(log)
    if not (folder / "sim" / "verilator" / "Vmlfq_tb").exists():
        return mutant, "error", "the bench did not build"
    lines = [line for line in log.splitlines() if "BENCH" in line or "exit" in line]
    failed = [line.split()[0] for line in lines if "BENCH PASS" not in line or " exit 0 " not in line]
    verdict = "caught" if failed else "survived"
    return mutant, verdict, f"{time.time() - start:.0f} s, failed: {', '.join(failed) if failed else 'none'}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", required=True, help="the patched copy of the sources")
    parser.add_argument("--mutants", required=True, help="list of mutants")
    parser.add_argument("--runs", nargs="+", required=True, help="testbench runs of each mutant")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    source = Path(args.source)
    work = Path(args.out)
    work.mkdir(parents=True, exist_ok=True)
    mutants = read_mutants(args.mutants)

    # Every mutant's folder shares the source's tb folder, where make writes the bench's file
    # list when the design description is newer than it. Write it once here, or the first two
    # builds write it together and one of them reads it half written.
    listing = subprocess.run(["make", "-s", "-f", "tools/sim.mk", "tb/mlfq_tb.f"], cwd=source,
                             capture_output=True, text=True)
    if listing.returncode != 0:
        print(f"eco_mutants: FAIL, the bench's file list was not written in {source}: "
              f"{(listing.stdout + listing.stderr).strip()}")
        return 1

    # The unmutated copy must pass, or no mutant can be judged
    baseline = {"name": "unmutated", "file": "-", "from": "", "to": ""}
    print(f"eco_mutants: {len(mutants)} mutants of {source}, runs {' '.join(args.runs)}", flush=True)
    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs = [pool.submit(run_mutant, mutant, source, work, args.runs, args.threads, args.timeout)
                for mutant in [baseline] + mutants]
        for job in concurrent.futures.as_completed(jobs):
            mutant, verdict, detail = job.result()
            shown = {"survived": "passes", "caught": "fails"}.get(verdict, verdict) if mutant is baseline else verdict
            print(f"eco_mutants: {mutant['name']:<28} {shown:<9} {detail}", flush=True)
            results.append((mutant["name"], verdict))

    verdicts = dict(results)
    if verdicts["unmutated"] != "survived":
        print(f"eco_mutants: FAIL, the unmutated copy did not pass ({verdicts['unmutated']})")
        return 1
    survivors = [name for name, verdict in results if name != "unmutated" and verdict != "caught"]
    caught = len(mutants) - len(survivors)
    if survivors:
        print(f"eco_mutants: FAIL, {caught} of {len(mutants)} caught, not caught: {', '.join(sorted(survivors))}")
        return 1
    print(f"eco_mutants: PASS, {caught} of {len(mutants)} mutants caught")
    return 0


if __name__ == "__main__":
    sys.exit(main())
