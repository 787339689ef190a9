#!/usr/bin/env python3
"""Design description of a patched copy of the sources, with paths from the project root."""

import argparse
import json
import sys
from pathlib import Path

# Paths of a description that lie inside the copy; the flow settings and the specification
# stay those of the released level.
COPIED = (("files",), ("inc",), ("model",), ("bench", "files"), ("bench", "inc"), ("bench", "data"))


def fail(message):
    print(f"metal_design: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


def rewrite(design, copy, prefix):
    """The description with every copied path under prefix, each checked in the copy."""
    design = json.loads(json.dumps(design))
    count = 0
    for keys in COPIED:
        holder = design
        for key in keys[:-1]:
            holder = holder.get(key)
            if not isinstance(holder, dict):
                fail(f"the description has no '{key}' section")
        if keys[-1] not in holder:
            fail(f"the description has no '{'.'.join(keys)}' entry")
        value = holder[keys[-1]]
        paths = [value] if isinstance(value, str) else value
        for path in paths:
            if not (copy / path).exists():
                fail(f"{'.'.join(keys)} names {path}, which the copy {copy} does not hold")
        moved = [f"{prefix}/{path}" for path in paths]
        holder[keys[-1]] = moved[0] if isinstance(value, str) else moved
        count += len(paths)
    return design, count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", type=Path, help="design description inside the patched copy")
    parser.add_argument("--prefix", required=True, help="the copy's folder, as seen from the project root")
    parser.add_argument("--out", type=Path, required=True, help="description to write")
    args = parser.parse_args()

    # read the copy's own description, two folders below the copy
    copy = args.design.resolve().parent.parent
    try:
        design = json.loads(args.design.read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read {args.design}: {error}")

    # move every copied path under the prefix
    moved, count = rewrite(design, copy, args.prefix.rstrip("/"))
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(json.dumps(moved, indent=2) + "\n")
    print(f"metal_design: {design['top']}, {count} paths under {args.prefix.rstrip('/')}, written to {args.out}")


if __name__ == "__main__":
    main()
