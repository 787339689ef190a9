#!/usr/bin/env python3
"""Floorplan targets check"""

import argparse
import re
import sys
from pathlib import Path

# pin-edge orientations: macros whose LEF pins sit on the west edge
FACES_WEST = {"N", "FS"}
FACES_EAST = {"FN", "S"}


def read_lef_sizes(paths):
    sizes = {}
    pin_edge = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            name, body = match[1], match[2]
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size[1]), float(size[2]))
            xs = [float(x) for x in re.findall(r"RECT\s+([\d.]+)\s+[\d.]+\s+[\d.]+\s+[\d.]+", body)]
            if xs and size:
                pin_edge[name] = "west" if min(xs) < 0.1 else "other"
    return sizes, pin_edge


def read_def(path):
    text = Path(path).read_text(errors="replace")
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)[1])
    die = [int(v) / units for v in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    components = []
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise SystemExit(f"FAIL: {path} has no COMPONENTS section")
    for entry in section[1].split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not found:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", found[3])
        components.append({"name": found[1], "master": found[2],
                           "x": int(place[2]) / units if place else None,
                           "y": int(place[3]) / units if place else None,
                           "orient": place[4] if place else None})
    pins = []
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S)
    for entry in (section[1].split(";") if section else []):
        found = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not found:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        pins.append({"name": found[1], "layer": layer[1] if layer else None,
                     "x": int(place[2]) / units if place else None,
                     "y": int(place[3]) / units if place else None,
                     "use": use[1] if use else "SIGNAL"})
    rows = re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M)
    return {"die": die, "components": components, "pins": pins, "rows": rows, "units": units}


def config_value(path, name):
    for line in Path(path).read_text().splitlines():
        found = re.match(rf"\s*export\s+{name}\s*\??=\s*(.*?)\s*$", line)
        if found:
            return found[1]
    return None


class Report:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def item(self, name, good, detail):
        print(f"{'pass' if good else 'FAIL'}  {name}: {detail}", flush=True)
        if good:
            self.passed += 1
        else:
            self.failed += 1


def edge_of(pin, die, tolerance=1.0):
    x0, y0, x1, y1 = die
    if pin["y"] is None:
        return "unplaced"
    if abs(pin["y"] - y1) <= tolerance:
        return "north"
    if abs(pin["y"] - y0) <= tolerance:
        return "south"
    if abs(pin["x"] - x0) <= tolerance:
        return "west"
    if abs(pin["x"] - x1) <= tolerance:
        return "east"
    return "inside"


def layer_number(name):
    found = re.match(r"M(\d+)$", name or "")
    return int(found[1]) if found else None


def check_pins(report, design, rules):
    die = design["die"]
    signal_pins = [pin for pin in design["pins"] if pin["use"] not in ("POWER", "GROUND")]
    report.item("pins/present", bool(signal_pins), f"{len(signal_pins)} signal pins")
    for pattern, side in rules:
        chosen = [pin for pin in signal_pins if re.fullmatch(pattern, re.sub(r"\[\d+\]$", "", pin["name"]))]
        wrong = [f"{pin['name']}@{edge_of(pin, die)}" for pin in chosen if edge_of(pin, die) != side]
        report.item(f"pins/{pattern}", bool(chosen) and not wrong,
                    f"{len(chosen)} pins on the {side} edge" if chosen and not wrong else f"matched {len(chosen)}, off side: {wrong[:5]}")


def check_layers(report, design, config, top_layer):
    value = config_value(config, "MAX_ROUTING_LAYER")
    report.item("layers/setting", value == top_layer, f"MAX_ROUTING_LAYER is {value}, the specification's top layer {top_layer}")
    high = [pin["name"] for pin in design["pins"] if pin["use"] not in ("POWER", "GROUND")
            and (layer_number(pin["layer"]) or 0) > layer_number(top_layer)]
    report.item("layers/pins", not high, f"signal pins above {top_layer}: {high[:5]}")


def macro_boxes(design, sizes, masters):
    boxes = []
    for component in design["components"]:
        if component["master"] in masters and component["x"] is not None:
            width, height = sizes[component["master"]]
            if component["orient"] in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes.append((component, (component["x"], component["y"], component["x"] + width, component["y"] + height)))
    return boxes


def check_keepout(report, design, sizes, masters, halo):
    boxes = macro_boxes(design, sizes, masters)
    intruders = []
    macro_names = {component["name"] for component, _ in boxes}
    for component in design["components"]:
        if component["name"] in macro_names or component["x"] is None or component["master"] not in sizes:
            continue
        if re.search(r"TAPCELL|FILLER|DECAP", component["master"]):
            continue
        width, height = sizes[component["master"]]
        for _, (x0, y0, x1, y1) in boxes:
            if component["x"] < x1 + halo and component["x"] + width > x0 - halo and component["y"] < y1 + halo and component["y"] + height > y0 - halo:
                intruders.append(component["name"])
                break
    report.item("keepout", not intruders, f"{len(intruders)} cells inside a {halo} um macro keep-out" + (f": {intruders[:5]}" if intruders else ""))


def check_partition(report, design, sizes, pin_edge, args):
    macros = macro_boxes(design, sizes, {"fakeregfile_64x64"})
    report.item("macros/count", len(macros) == 2 * args.ways, f"{len(macros)} fakeregfile_64x64, {2 * args.ways} expected")
    columns = sorted({round(box[0], 1) for _, box in macros})
    report.item("macros/columns", len(columns) == args.columns, f"{len(columns)} macro columns at x = {columns}, {args.columns} expected")
    check_pin_faces(report, design, macros, args.channel_min)
    check_pins(report, design, [(r"desc_\w+", "north"), (r"result_\w+", "south"), (r"(thr|epoch|cfg|final|stat|scan)_\w+", "south"),
                                (r"core_clk|core_rst_n|final_hold", "south")])
    clock = [pin for pin in design["pins"] if pin["name"] == "core_clk"]
    x0, _, x1, _ = design["die"]
    if clock and clock[0]["x"] is not None:
        offset = abs(clock[0]["x"] - (x0 + x1) / 2)
        report.item("pins/clock_middle", offset <= 0.05 * (x1 - x0), f"core_clk {offset:.1f} um from the middle of the south edge")
    else:
        report.item("pins/clock_middle", False, "core_clk is not placed")
    core = core_area(design)
    cells = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in design["components"]
                if c["master"] in sizes and not re.search(r"TAPCELL|FILLER|DECAP", c["master"]))
    utilization = 100.0 * cells / core if core else 0.0
    low, high = args.utilization
    report.item("utilization", low <= utilization <= high, f"{utilization:.1f}% of the core box (cells without taps and fill, plus macros), target {low} to {high}%")
    check_keepout(report, design, sizes, {"fakeregfile_64x64"}, args.halo)


def check_pin_faces(report, design, macros, channel_min):
    core = core_box(design)
    blocked = []
    for component, (x0, y0, x1, y1) in macros:
        faces = "west" if component["orient"] in FACES_WEST else "east" if component["orient"] in FACES_EAST else "other"
        if faces == "other":
            blocked.append(f"{component['name']} {component['orient']}")
            continue
        if faces == "west":
            limit = core[0] if core else x0
            others = [box[2] for _, box in macros if box[2] <= x0 + 0.01 and box[1] < y1 and box[3] > y0]
            gap = x0 - max(others + [limit])
        else:
            limit = core[2] if core else x1
            others = [box[0] for _, box in macros if box[0] >= x1 - 0.01 and box[1] < y1 and box[3] > y0]
            gap = min(others + [limit]) - x1
        if gap < channel_min:
            blocked.append(f"{component['name']} faces {faces} onto {gap:.1f} um")
    report.item("macros/pins_face_logic", not blocked,
                f"every macro's pin edge faces a channel of at least {channel_min} um" if not blocked else f"{blocked[:4]}")


def core_box(design):
    units = design["units"]
    boxes = []
    for x, y, count_x, count_y, step_x, step_y in design["rows"]:
        width = int(count_x) * int(step_x) / units
        height = 0.270 if int(count_y) == 1 else int(count_y) * int(step_y) / units
        boxes.append((int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height))
    if not boxes:
        return None
    return (min(box[0] for box in boxes), min(box[1] for box in boxes), max(box[2] for box in boxes), max(box[3] for box in boxes))


def core_area(design):
    box = core_box(design)
    return (box[2] - box[0]) * (box[3] - box[1]) if box else 0.0


def check_block(report, design, sizes, pin_edge, args):
    x0, y0, x1, y1 = design["die"]
    aspect = (x1 - x0) / (y1 - y0)
    report.item("outline/aspect", 1.9 <= aspect <= 2.1, f"{x1 - x0:.1f} x {y1 - y0:.1f} um, aspect {aspect:.2f}, target 2:1")
    parts = sorted((c for c in design["components"] if c["master"] == "mlfq_partition"), key=lambda c: c["x"] if c["x"] is not None else 0)
    report.item("partitions/count", len(parts) == 4, f"{len(parts)} placements of mlfq_partition")
    if len(parts) == 4 and "mlfq_partition" in sizes:
        names = [c["name"] for c in parts]
        report.item("partitions/order", names == [f"u_partition{n}" for n in range(4)], f"west to east: {names}")
        width, height = sizes["mlfq_partition"]
        gaps = [parts[n + 1]["x"] - (parts[n]["x"] + width) for n in range(3)]
        report.item("partitions/channels", all(0 <= gap <= args.channel for gap in gaps), f"channels {[round(g, 2) for g in gaps]} um, at most {args.channel}")
        tops = [c["y"] + height for c in parts]
        report.item("partitions/north", all(abs(top - y1) <= args.north_margin for top in tops), f"partition tops {[round(t, 1) for t in tops]}, die top {y1}")
    rams = macro_boxes(design, sizes, {"fakeram7_256x32"})
    report.item("srams/count", len(rams) == 8, f"{len(rams)} fakeram7_256x32")
    sideways = [c["name"] for c, box in rams if (box[3] - box[1]) < (box[2] - box[0])]
    report.item("srams/upright", bool(rams) and not sideways, "upright" if not sideways else f"on their side: {sideways}")
    rows = {round(box[1], 1) for _, box in rams}
    report.item("srams/one_row", len(rows) == 1, f"bottom edges at y = {sorted(rows)}")
    check_pins(report, design, [(r"desc\d_\w+", "north"), (r"result\d_\w+", "south"), (r"reg_\w+", "west"),
                                (r"core_clk|mgmt_clk|core_rst_n|mgmt_rst_n", "west"), (r"scan_\w+", "west")])
    for n, part in enumerate(parts):
        if "mlfq_partition" not in sizes:
            break
        width = sizes["mlfq_partition"][0]
        stray = [pin["name"] for pin in design["pins"] if re.match(rf"(desc|result){n}_", pin["name"]) and pin["x"] is not None
                 and not part["x"] - 1 <= pin["x"] <= part["x"] + width + 1]
        report.item(f"pins/above_partition{n}", not stray, f"desc{n}_/result{n}_ pins within partition {n}'s span" if not stray else f"outside: {stray[:4]}")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed level to the specification's floorplan targets.")
    parser.add_argument("--level", required=True, choices=["mlfq_partition", "mlfq_demoter"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--ways", type=int, default=10)
    parser.add_argument("--columns", type=int, default=5)
    parser.add_argument("--channel-min", type=float, default=4.0)
    parser.add_argument("--utilization", type=float, nargs=2, default=[61.0, 75.0])
    parser.add_argument("--halo", type=float, default=1.0)
    parser.add_argument("--channel", type=float, default=12.0)
    parser.add_argument("--north-margin", type=float, default=2.0)
    args = parser.parse_args()

    for path in [args.def_file, args.config, *args.lef]:
        if not Path(path).is_file():
            print(f"FAIL  inputs: {path} does not exist")
            return 1
    print(f"checking {args.def_file} against the {args.level} floorplan targets", flush=True)
    sizes, pin_edge = read_lef_sizes(args.lef)
    design = read_def(args.def_file)
    report = Report()
    unplaced = [c["name"] for c in design["components"] if c["x"] is None]
    report.item("placed", not unplaced, f"{len(design['components'])} components, {len(unplaced)} unplaced")
    unknown = sorted({c["master"] for c in design["components"] if c["master"] not in sizes})
    report.item("masters", not unknown, f"masters without a LEF size: {unknown[:5]}")
    top_layer = "M6" if args.level == "mlfq_partition" else "M7"
    check_layers(report, design, args.config, top_layer)
    if args.level == "mlfq_partition":
        check_partition(report, design, sizes, pin_edge, args)
    else:
        check_block(report, design, sizes, pin_edge, args)
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
