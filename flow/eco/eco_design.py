#!/usr/bin/env python3
"""Design description of the patched copy, with paths from the project root."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="design description inside the patched copy")
    parser.add_argument("--prefix", required=True, help="the copy's folder, relative to the project root")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    # prefix every source, bench and data path
    prefix = args.prefix.rstrip("/") + "/"
    design["files"] = [prefix + path for path in design["files"]]
    for key in ("files", "data"):
        design["bench"][key] = [prefix + path for path in design["bench"][key]]
    design["bench"]["inc"] = [prefix + path for path in design["bench"]["inc"]]
    design["inc"] = [prefix + path for path in design["inc"]]
    design["model"] = prefix + design["model"]

    # the flow settings stay those of the released block
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")
    print(f"eco_design: {len(design['files'])} sources under {prefix}", file=sys.stderr)


if __name__ == "__main__":
    main()
