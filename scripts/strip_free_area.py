#!/usr/bin/env python3
"""Free area of the block's strip"""

import argparse
import re
import sys
from pathlib import Path

# cells that leave their sites free
NOT_OCCUPYING = re.compile(r"FILLER|TAPCELL|DECAP")


class ParseError(Exception):
    pass


def read_lef(paths):
    sizes = {}
    sites = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for match in re.finditer(r"^(MACRO|SITE)\s+(\S+)(.*?)^END\s+\2\b", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match[3])
            if size:
                (sizes if match[1] == "MACRO" else sites)[match[2]] = (float(size[1]), float(size[2]))
    return sizes, sites


def read_def(path):
    text = Path(path).read_text(errors="replace")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        raise ParseError("no UNITS or DIEAREA line")

    rows = []
    for line in re.findall(r"^\s*ROW\s.*$", text, re.M):
        found = re.match(r"\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", line)
        if not found:
            raise ParseError(f"unread row: {line.strip()}")
        if int(found[5]) != 1:
            raise ParseError(f"row of more than one site height: {line.strip()}")
        rows.append({"site": found[1], "x": int(found[2]), "y": int(found[3]), "count": int(found[4]), "step": int(found[6])})
    if not rows:
        raise ParseError("no ROW lines")

    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not section:
        raise ParseError("no complete COMPONENTS section")
    components = []
    for entry in section[2].split(";"):
        if not entry.strip():
            continue
        found = re.match(r"\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if not found:
            raise ParseError(f"unplaced or unread component: {' '.join(entry.split())[:80]}")
        components.append({"name": found[1], "master": found[2], "x": int(found[3]), "y": int(found[4]), "orient": found[5]})
    if len(components) != int(section[1]):
        raise ParseError(f"COMPONENTS {section[1]} declared, {len(components)} read")
    return {"units": int(units[1]), "die": [int(value) for value in die.groups()], "rows": rows, "components": components}


def strip_grid(design, sizes, sites, below):
    units = design["units"]
    parts = [c for c in design["components"] if c["master"] == below]
    if not parts:
        raise ParseError(f"no placement of {below}")
    top = min(c["y"] for c in parts)

    # site grid of the rows under the partitions
    site_names = {row["site"] for row in design["rows"]}
    if not site_names <= sites.keys():
        raise ParseError(f"sites without a LEF size: {sorted(site_names - sites.keys())}")
    height = {name: round(sites[name][1] * units) for name in site_names}
    strip = [row for row in design["rows"] if row["y"] + height[row["site"]] <= top]
    if not strip:
        raise ParseError(f"no row below {below}")
    step = strip[0]["step"]
    row_height = height[strip[0]["site"]]
    left = min(row["x"] for row in strip)
    right = max(row["x"] + row["count"] * row["step"] for row in strip)
    if any(row["step"] != step or (row["x"] - left) % step or height[row["site"]] != row_height for row in strip):
        raise ParseError("strip rows do not share one site grid")
    levels = sorted({row["y"] for row in strip})
    columns = (right - left) // step
    free = {y: bytearray(columns) for y in levels}
    for row in strip:
        start = (row["x"] - left) // step
        free[row["y"]][start:start + row["count"]] = b"\x01" * row["count"]
    row_sites = sum(sum(line) for line in free.values())

    # take the sites under every cell and macro
    unknown = sorted({c["master"] for c in design["components"] if c["master"] not in sizes})
    if unknown:
        raise ParseError(f"masters without a LEF size: {unknown[:5]}")
    for component in design["components"]:
        if NOT_OCCUPYING.search(component["master"]):
            continue
        width, tall = (round(value * units) for value in sizes[component["master"]])
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, tall = tall, width
        if component["y"] >= top or component["y"] + tall <= levels[0]:
            continue
        first = max(0, (component["x"] - left) // step)
        last = min(columns, -(-(component["x"] + width - left) // step))
        if last <= first:
            continue
        for y in levels:
            if component["y"] <= y < component["y"] + tall:
                free[y][first:last] = bytes(last - first)
    grid = {"left": left, "right": right, "bottom": levels[0], "top": levels[-1] + row_height, "step": step,
            "row_height": row_height, "levels": levels, "columns": columns, "free": [free[y] for y in levels]}
    return grid, row_sites


def largest_rectangle(grid):
    best = (0, 0, 0, 0, 0)
    columns = grid["columns"]
    heights = [0] * (columns + 1)
    for level, line in enumerate(grid["free"]):
        for column in range(columns):
            heights[column] = heights[column] + 1 if line[column] else 0
        stack = []
        for column in range(columns + 1):
            start = column
            while stack and stack[-1][1] >= heights[column]:
                start, tall = stack.pop()
                area = tall * (column - start)
                if area > best[0]:
                    best = (area, start, column, level - tall + 1, level)
            stack.append((start, heights[column]))
    return best


def main():
    parser = argparse.ArgumentParser(description="Measure the free site area of the rows below the partitions.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--below", default="mlfq_partition", help="master whose lowest placement bounds the strip")
    parser.add_argument("--count", type=int, default=4, help="empty rectangles to report")
    parser.add_argument("--min-area", type=float, default=300.0, help="smallest empty rectangle to report, um2")
    parser.add_argument("--span", type=float, nargs=2, action="append", default=[], metavar=("X0", "X1"),
                        help="also report the cells and free area between two x positions, um")
    args = parser.parse_args()

    for path in [args.def_file, *args.lef]:
        if not Path(path).is_file():
            print(f"FAIL  {path} does not exist")
            return 1
    print(f"reading {args.def_file}", flush=True)
    try:
        sizes, sites = read_lef(args.lef)
        design = read_def(args.def_file)
        print(f"{len(design['components'])} components, {len(design['rows'])} rows", flush=True)
        grid, row_sites = strip_grid(design, sizes, sites, args.below)
    except ParseError as error:
        print(f"FAIL  {args.def_file}: {error}")
        return 1

    # report the strip and its free sites
    units = design["units"]
    site_area = grid["step"] * grid["row_height"] / units ** 2
    width = (grid["right"] - grid["left"]) / units
    height = (grid["top"] - grid["bottom"]) / units
    free_sites = sum(sum(line) for line in grid["free"])
    print(f"strip x {grid['left'] / units:.3f} to {grid['right'] / units:.3f} um, y {grid['bottom'] / units:.3f} to "
          f"{grid['top'] / units:.3f} um, {width:.3f} x {height:.3f} um, {width * height:.0f} um2")
    print(f"row sites {row_sites * site_area:.0f} um2, free of cells {free_sites * site_area:.0f} um2 "
          f"({100 * free_sites * site_area / (width * height):.1f}% of the strip)")

    # report the chosen x spans
    for x0, x1 in args.span:
        first = max(0, round((x0 * units - grid["left"]) / grid["step"]))
        last = min(grid["columns"], round((x1 * units - grid["left"]) / grid["step"]))
        cells = sum(1 for c in design["components"] if not NOT_OCCUPYING.search(c["master"]) and c["master"] != args.below
                    and grid["bottom"] <= c["y"] < grid["top"] and x0 * units <= c["x"] < x1 * units)
        free = sum(sum(line[first:last]) for line in grid["free"]) * site_area
        span_area = (last - first) * grid["step"] / units * height
        print(f"span x {x0:.3f} to {x1:.3f} um: {cells} cells and macros, {free:.0f} um2 free of {span_area:.0f} um2 "
              f"({100 * free / span_area:.1f}%)")

    # find the empty rectangles, largest first
    for rank in range(1, args.count + 1):
        area, first, last, low, high = largest_rectangle(grid)
        if area * site_area < args.min_area:
            break
        x0 = (grid["left"] + first * grid["step"]) / units
        x1 = (grid["left"] + last * grid["step"]) / units
        y0 = grid["levels"][low] / units
        y1 = (grid["levels"][high] + grid["row_height"]) / units
        print(f"empty {rank}: x {x0:.3f} to {x1:.3f} um, y {y0:.3f} to {y1:.3f} um, {x1 - x0:.3f} x {y1 - y0:.3f} um, "
              f"{area * site_area:.0f} um2 ({100 * area * site_area / (width * height):.1f}% of the strip)")
        for level in range(low, high + 1):
            grid["free"][level][first:last] = bytes(last - first)
    print("done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
