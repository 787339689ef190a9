#!/usr/bin/env python3
# SLVT share of a level

import argparse
import re
import sys
from collections import Counter

import netlist

CELL = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}


def masters_of_def(path):
    masters = []
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
            elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                return masters
            elif inside and words[0] == "-":
                if len(words) < 3:
                    raise ValueError(f"{path}: unread component line: {line.strip()}")
                masters.append(words[2])
    raise ValueError(f"{path}: no complete COMPONENTS section")


def masters_of(path):
    if path.endswith(".def"):
        return masters_of_def(path)
    modules = netlist.read([path])
    used = {instance.cell for module in modules.values() for instance in module.instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise ValueError(f"{path}: {len(tops)} top modules")
    return [instance.cell for instance in modules[tops[0]].instances]


def count(path, blocks):
    """Cells by threshold, the blocks' cells included for every copy."""
    counts = Counter()
    copies = Counter()
    for master in masters_of(path):
        if master in blocks:
            counts.update(blocks[master])
            copies[master] += 1
            continue
        if PHYSICAL.match(master):
            counts["physical"] += 1
            continue
        match = CELL.search(master)
        counts[NAMES[match.group(1)] if match else "macro"] += 1
    return counts, copies


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells in a level's netlist or DEF.")
    parser.add_argument("layout", help="DEF or netlist of the level")
    parser.add_argument("--block", action="append", default=[], help="MASTER=FILE of a hardened block, counted for every copy")
    parser.add_argument("--limit", type=float, default=25.0, help="most SLVT cells, percent")
    args = parser.parse_args()

    # Count the blocks first, then the level
    blocks = {}
    try:
        for item in args.block:
            master, _, path = item.partition("=")
            if not master or not path:
                raise ValueError(f"--block takes MASTER=FILE, not '{item}'")
            print(f"vt: reading {master} from {path}", flush=True)
            blocks[master], _ = count(path, {})
        print(f"vt: reading {args.layout}", flush=True)
        counts, copies = count(args.layout, blocks)
    except (OSError, ValueError, netlist.NetlistError) as error:
        print(f"vt: FAIL, cannot read the input: {error}")
        return 1
    missing = [master for master in blocks if copies[master] == 0]
    if missing:
        print(f"vt: FAIL, no instance of {', '.join(missing)} in {args.layout}")
        return 1

    # Share of the logic cells, without fill, taps and macros
    cells = sum(counts[name] for name in ("LVT", "RVT", "SLVT", "SRAM"))
    if cells == 0:
        print(f"vt: FAIL, no standard cell in {args.layout}")
        return 1
    share = 100.0 * counts["SLVT"] / cells
    for name in ("LVT", "RVT", "SLVT", "SRAM"):
        print(f"vt: {name:5s} {counts[name]:7d} cells  {100.0 * counts[name] / cells:5.1f}%")
    print(f"vt: {counts['macro']} macros and {counts['physical']} tap, fill and decap cells not counted")
    for master, number in copies.items():
        print(f"vt: {number} copies of {master} counted cell by cell")
    if share > args.limit:
        print(f"vt: FAIL, {counts['SLVT']} of {cells} cells are SLVT ({share:.1f}%), over {args.limit:.0f}%")
        return 1
    print(f"vt: PASS, {counts['SLVT']} of {cells} cells are SLVT ({share:.1f}%), limit {args.limit:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
