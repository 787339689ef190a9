#!/usr/bin/env python3
# Flat timing across the hierarchy

import argparse
import re
import sys
from pathlib import Path

import flat_session

SLACK = re.compile(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)")


def read_report(path):
    """Worst paths of each section: the whole block, then each side and check across the boundaries."""
    sections = {}
    name = None
    current = None
    for line in Path(path).read_text().splitlines():
        heading = re.match(r"^section: (\S+) (\S+)", line)
        if heading:
            name = f"{heading.group(1)} {heading.group(2)}"
            sections[name] = []
            continue
        if line.startswith("Startpoint:"):
            current = {"start": line.split(":", 1)[1].strip()}
        elif line.startswith("Endpoint:") and current is not None:
            current["end"] = line.split(":", 1)[1].strip()
        else:
            match = SLACK.match(line)
            if match and current is not None and name is not None:
                current["slack"] = float(match.group(1))
                sections.setdefault(name, []).append(current)
                current = None
    return sections


def main():
    parser = argparse.ArgumentParser(description="Setup and hold of the flat block, and the paths across its block boundaries.")
    flat_session.add_arguments(parser)
    args = parser.parse_args()

    print(f"flat: {args.top} with {', '.join(args.blocks)}, parasitics: {args.parasitics}", flush=True)
    missing = flat_session.missing_inputs(args)
    if missing:
        print(f"flat: FAIL, missing input {missing[0]}")
        return 1

    misses = []
    rows = []
    expected = ["into setup", "into hold", "out_of setup", "out_of hold",
                "registers_into setup", "registers_into hold", "registers_out_of setup", "registers_out_of hold"]
    for mode, sdc in flat_session.modes(args):
        for corner in flat_session.CORNERS:
            where = f"{mode} {corner}"
            report = Path(args.out) / f"flat_{mode}_{corner}.rpt"
            code, text = flat_session.run(args, "flat_timing.tcl", mode, sdc, corner, report)
            if code != 0 or not report.exists() or "flat: report" not in text:
                misses.append(f"{where}: the session failed")
                print("\n".join(text.splitlines()[-10:]))
                continue
            misses += flat_session.annotation_misses(text, where, "flat")
            sections = read_report(report)
            if not sections.get("block setup") or not sections.get("block hold") \
                    or any(name not in sections for name in expected):
                misses.append(f"{where}: the report lacks a section")
                continue

            # Whole block, setup then hold
            setup = min(sections["block setup"], key=lambda path: path["slack"])
            hold = min(sections["block hold"], key=lambda path: path["slack"])
            row = {"setup": setup["slack"], "hold": hold["slack"]}
            print(f"flat: {where}: block setup {setup['slack']:.1f} ps ({setup['start']} to {setup['end']})")
            print(f"flat: {where}: block hold  {hold['slack']:.1f} ps ({hold['start']} to {hold['end']})")

            # Paths across the boundaries
            for name in expected:
                paths = sections[name]
                if not paths:
                    print(f"flat: {where}: {name:22s} no path")
                    row[name] = None
                    continue
                worst = min(paths, key=lambda path: path["slack"])
                row[name] = worst["slack"]
                print(f"flat: {where}: {name:22s} {worst['slack']:8.1f} ps  {worst['start']} to {worst['end']}")
            rows.append((mode, corner, row))
            for name, value in row.items():
                if value is not None and value < 0:
                    misses.append(f"{where}: {name} slack {value:.1f} ps")
            print(flush=True)

    # Table and verdict
    columns = ["setup", "hold"] + expected
    print("flat: mode  corner | " + " | ".join(columns))
    for mode, corner, row in rows:
        cells = ["-" if row[name] is None else f"{row[name]:.1f}" for name in columns]
        print(f"flat: {mode:5s} {corner:6s} | " + " | ".join(cells))
    for miss in misses:
        print(f"flat: miss: {miss}")
    runs = 2 * len(args.sdc)
    if misses or len(rows) != runs:
        print(f"flat: FAIL, {len(misses)} misses in {len(rows)} of {runs} mode and corner runs "
              f"(parasitics: {args.parasitics})")
        return 1
    print(f"flat: PASS, no negative setup or hold slack in {runs} mode and corner runs, "
          f"across the block boundaries included (parasitics: {args.parasitics})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
