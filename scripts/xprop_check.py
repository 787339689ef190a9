#!/usr/bin/env python3
# Reset from X check

import argparse
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

CELL_VT = re.compile(r"_ASAP7_75t_(?:L|SL)\b")


def main():
    parser = argparse.ArgumentParser(description="Reset a level from X in a four-state simulation and judge its bench.")
    parser.add_argument("sources", nargs="+", help="RTL files, or netlist files with --netlist")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--top", required=True, help="bench module")
    parser.add_argument("--netlist", action="store_true", help="sources are netlists: map every cell to its RVT model")
    parser.add_argument("--cells", nargs="*", default=[], help="cell models")
    parser.add_argument("--models", nargs="*", default=[], help="macro models")
    parser.add_argument("--simulator", required=True, help="command with {files} and {top}")
    parser.add_argument("--out", required=True, help="build folder")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    kind = "netlist" if args.netlist else "RTL"

    # Gather the sources
    sources = []
    for path in [*args.cells, *args.models, *args.sources, args.bench]:
        if not Path(path).is_file():
            print(f"xprop: FAIL, missing input {path}")
            return 1
    for number, path in enumerate(args.sources):
        if args.netlist:
            # The kit has behavioural models of its RVT cells only, and the other
            # thresholds have the same functions under the same names.
            mapped = out / f"cells{number}_{Path(path).name}"
            mapped.write_text(CELL_VT.sub("_ASAP7_75t_R", Path(path).read_text()))
            sources.append(mapped)
        else:
            sources.append(Path(path))
    file_list = out / "files.f"
    file_list.write_text("".join(f"{item}\n" for item in [*args.cells, *args.models, *sources, args.bench]))

    # Simulate
    command = args.simulator.format(files=file_list, top=args.top)
    print(f"xprop: {kind} of {args.top}: {command}", flush=True)
    log = out / "simulation.log"
    start = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(shlex.split(command), stdout=handle, stderr=subprocess.STDOUT)
    text = log.read_text()
    print(f"xprop: simulation ended with exit {result.returncode} after {time.time() - start:.0f} s, log {log}")
    for line in text.splitlines():
        if line.startswith("xprop:"):
            print(line)

    # Verdict from the bench's last line and the exit code
    lines = [line for line in text.splitlines() if line.strip()]
    verdicts = [line for line in lines if line.startswith("XPROP ")]
    if result.returncode != 0 or not verdicts or not verdicts[-1].startswith("XPROP PASS"):
        if not verdicts:
            print("\n".join(lines[-15:]))
        reason = verdicts[-1] if verdicts else "no verdict from the bench"
        print(f"xprop: FAIL, {kind} of {args.top}: {reason}, exit {result.returncode}")
        return 1
    print(f"xprop: PASS, {kind} of {args.top}: {verdicts[-1][len('XPROP PASS '):]}, no control output unknown after reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
