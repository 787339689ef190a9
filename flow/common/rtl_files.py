#!/usr/bin/env python3
"""RTL files of one level"""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="List the RTL files below a top module, packages first.")
    parser.add_argument("top")
    parser.add_argument("--rtl", default="rtl", help="folder with one module per file")
    parser.add_argument("--blackbox", action="append", default=[], help="module read from its views, not its RTL")
    args = parser.parse_args()

    folder = Path(args.rtl)
    sources = {path.stem: path for path in sorted(folder.glob("*.sv"))}
    packages = [path for name, path in sources.items() if name.endswith("_pkg")]

    # Walk the instances from the top, one module per file
    if args.top not in sources:
        sys.exit(f"rtl_files: no {folder}/{args.top}.sv")
    instance = re.compile(r"^\s*(\w+)\s*(?:#\s*\(.*?\)\s*)?\w+\s*(?:\[[^\]]*\]\s*)*\(", re.M | re.S)
    found = []
    pending = [args.top]
    while pending:
        name = pending.pop(0)
        if name in found or name in args.blackbox:
            continue
        found.append(name)
        text = re.sub(r"/\*.*?\*/", "", sources[name].read_text(), flags=re.S)
        text = re.sub(r"//.*", "", text)
        for match in instance.finditer(text):
            child = match.group(1)
            if child in sources and child not in found and not child.endswith("_pkg"):
                pending.append(child)

    # Children before parents, packages ahead of all
    modules = [sources[name] for name in reversed(found)]
    print(" ".join(str(path) for path in packages + modules))


if __name__ == "__main__":
    main()
