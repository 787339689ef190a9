#!/usr/bin/env python3
# Spare island and revision tie check

import argparse
import re
import sys
from pathlib import Path

import numpy

# Physical-only masters, by name, beside the LEF classes other than CORE
PHYSICAL = re.compile(r"TAPCELL|FILLER|DECAP")
ISLAND = re.compile(r"spare_island(\d+)_(\w+)$")
FLOP = re.compile(r"DFF|SDF|DHL|DLL")


def read_lefs(paths):
    masters = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            name, body = match[1], match[2]
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin[2])
                use = re.search(r"USE\s+(\w+)", pin[2])
                pins[pin[1]] = (direction[1] if direction else "INPUT", use[1] if use else "SIGNAL")
            masters[name] = {"size": (float(size[1]), float(size[2])) if size else None,
                             "class": " ".join(kind[1].split()) if kind else "",
                             "pins": pins}
    return masters


def section(text, name, path):
    found = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END {name}\b", text, re.M | re.S)
    if not found:
        raise ValueError(f"{path} has no {name} section")
    return int(found[1]), found[2]


def plain(name):
    return name.replace("\\", "").replace("/", ".")


def read_def(path):
    text = Path(path).read_text(errors="replace")
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        raise ValueError(f"{path} has no UNITS line")
    units = int(units[1])

    # components and their placement
    count, body = section(text, "COMPONENTS", path)
    components = {}
    for entry in body.split(";"):
        if not entry.strip():
            continue
        found = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not found:
            raise ValueError(f"{path}: unreadable component entry {entry.strip()[:60]!r}")
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", found[3])
        if not place:
            raise ValueError(f"{path}: component {found[1]} is not placed")
        components[found[1]] = {"master": found[2], "x": int(place[2]) / units, "y": int(place[3]) / units,
                                "orient": place[4]}
    if len(components) != count:
        raise ValueError(f"{path}: COMPONENTS says {count}, {len(components)} read")

    # connections of every net, routing left out
    count, body = section(text, "NETS", path)
    nets = {}
    for entry in body.split(";"):
        if not entry.strip():
            continue
        found = re.match(r"\s*-\s+(\S+)([^+]*)", entry, re.S)
        if not found:
            raise ValueError(f"{path}: unreadable net entry {entry.strip()[:60]!r}")
        nets[found[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", found[2])
    if len(nets) != count:
        raise ValueError(f"{path}: NETS says {count}, {len(nets)} read")
    return {"components": components, "nets": nets}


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


def box(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def manhattan(boxes, targets):
    """Box-to-box Manhattan distance from each box to the nearest target, and that target's index."""
    if not len(targets):
        return numpy.full(len(boxes), numpy.inf), numpy.zeros(len(boxes), dtype=int)
    boxes = numpy.asarray(boxes)
    targets = numpy.asarray(targets)
    best = numpy.empty(len(boxes))
    nearest = numpy.empty(len(boxes), dtype=int)
    for start in range(0, len(boxes), 2000):
        chunk = boxes[start:start + 2000, None, :]
        dx = numpy.maximum(0.0, numpy.maximum(targets[None, :, 0] - chunk[..., 2], chunk[..., 0] - targets[None, :, 2]))
        dy = numpy.maximum(0.0, numpy.maximum(targets[None, :, 1] - chunk[..., 3], chunk[..., 1] - targets[None, :, 3]))
        distance = dx + dy
        nearest[start:start + 2000] = distance.argmin(axis=1)
        best[start:start + 2000] = distance.min(axis=1)
    return best, nearest


def physical_only(master, masters):
    return masters[master]["class"] not in ("CORE", "CORE TIEHIGH", "CORE TIELOW") or bool(PHYSICAL.search(master))


def pin_nets(design):
    where = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            where[(instance, pin)] = net
    return where


def loads(design, net, instance, pin):
    """Pins on a net other than the given one."""
    return [entry for entry in design["nets"].get(net, []) if entry != (instance, pin)]


def check_distance(report, design, masters, islands, limit, used=()):
    """Every function cell within the limit of a spare. Cells that a metal change took from
    an island count as function cells, no longer as spares."""
    spares = {name for members in islands.values() for name in members.values()} - set(used)
    function = [name for name, component in design["components"].items()
                if name not in spares and not physical_only(component["master"], masters)]
    skipped = len(design["components"]) - len(function) - len(spares)
    spare_names = sorted(spares)
    spare_boxes = [box(design["components"][name], masters) for name in spare_names]
    area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in spare_boxes)
    cell_area = sum(masters[design["components"][name]["master"]]["size"][0] *
                    masters[design["components"][name]["master"]]["size"][1] for name in function)
    print(f"islands: {len(islands)}, {len(spares)} spare cells, {area:.1f} um2 of spare area "
          f"({100.0 * area / cell_area if cell_area else 0.0:.2f}% of {cell_area:.1f} um2 of function cells)", flush=True)
    print(f"distance: {len(function)} function cells measured, {skipped} macros and physical-only cells left out", flush=True)
    report.item("islands/present", bool(islands), f"{len(islands)} islands")
    if not function:
        report.item("distance", False, "no function cell found")
        return
    distance, nearest = manhattan([box(design["components"][name], masters) for name in function], spare_boxes)
    far = [index for index in numpy.argsort(-distance) if distance[index] > limit]
    worst = int(distance.argmax())
    to = spare_names[nearest[worst]] if spare_names else "no island"
    detail = f"worst {distance[worst]:.2f} um, {function[worst]} to {to}, limit {limit} um"
    if far:
        detail += f", {len(far)} cells over: " + ", ".join(f"{function[i]} {distance[i]:.1f} um" for i in far[:5])
    report.item("distance", not far, detail)


def driving_roles(design, masters, members):
    """Roles of an island whose outputs drive a load."""
    where = pin_nets(design)
    found = set()
    for role, name in members.items():
        if role in ("tiehi", "tielo"):
            continue
        master = masters[design["components"][name]["master"]]
        for pin, (direction, _) in master["pins"].items():
            net = where.get((name, pin))
            if direction == "OUTPUT" and net is not None and loads(design, net, name, pin):
                found.add(role)
    return found


def find_in_use(report, design, masters, islands, in_use):
    """The one island whose cells a metal change took: exactly the given roles drive loads
    there. Returns its number, or None."""
    wanted = set(in_use)
    matches = [number for number in sorted(islands) if driving_roles(design, masters, islands[number]) == wanted]
    partial = [number for number in sorted(islands)
               if number not in matches and driving_roles(design, masters, islands[number]) & wanted]
    if len(matches) == 1 and not partial:
        number = matches[0]
        report.item("islands/in_use", True, f"island{number}: {' '.join(sorted(wanted))} in use by the change, "
                    "judged as function cells")
        return number
    detail = f"{len(matches)} islands with exactly {' '.join(sorted(wanted))} in use, one expected"
    if matches:
        detail += f": {', '.join(f'island{number}' for number in matches[:5])}"
    if partial:
        detail += f"; some of them in use at {', '.join(f'island{number}' for number in partial[:5])}"
    report.item("islands/in_use", False, detail)
    return None


def check_islands(report, design, masters, islands, roles, used_island=None, in_use=()):
    where = pin_nets(design)
    for number in sorted(islands):
        members = islands[number]
        problems = []
        taken = set(in_use) if number == used_island else set()
        high, low = f"spare_island{number}_high", f"spare_island{number}_low"

        # roles and masters
        for role, master in roles.items():
            if role not in members:
                problems.append(f"{role} missing")
            elif design["components"][members[role]]["master"] != master:
                problems.append(f"{role} is {design['components'][members[role]]['master']}, not {master}")
        extra = sorted(set(members) - set(roles))
        if extra:
            problems.append(f"roles outside the list: {extra}")

        # tie nets
        for role, net, kind in (("tiehi", high, "TIEHIGH"), ("tielo", low, "TIELOW")):
            if net not in design["nets"]:
                problems.append(f"net {net} missing")
            if role not in members:
                continue
            master = masters[design["components"][members[role]]["master"]]
            outputs = [pin for pin, (direction, _) in master["pins"].items() if direction == "OUTPUT"]
            if [where.get((members[role], pin)) for pin in outputs] != [net]:
                problems.append(f"{role} does not drive {net}")
        for net in (high, low):
            strangers = [f"{instance}/{pin}" for instance, pin in design["nets"].get(net, [])
                         if instance not in members.values()]
            if strangers:
                problems.append(f"{net} reaches {strangers[:3]}")

        # pins of every spare
        for role, name in sorted(members.items()):
            if role in ("tiehi", "tielo") or role not in roles or role in taken:
                continue
            for pin, (direction, use) in masters[design["components"][name]["master"]]["pins"].items():
                if use in ("POWER", "GROUND"):
                    continue
                net = where.get((name, pin))
                if direction == "OUTPUT":
                    if net is not None and loads(design, net, name, pin):
                        problems.append(f"{role}/{pin} drives {net}")
                elif use == "CLOCK":
                    if net != low:
                        problems.append(f"{role}/{pin} clock on {net}, not {low}")
                elif net not in (high, low):
                    problems.append(f"{role}/{pin} on {net}")
        whole = f"{len(members)} cells, complete" if not taken else \
            f"{len(members)} cells, {len(members) - len(taken)} of them spare and complete"
        report.item(f"island{number}", not problems, whole if not problems else "; ".join(problems[:6]))


def reach(design, masters, net, limit=40):
    """Flops reached from a net through combinational cells, with the pin reached."""
    found = set()
    seen = {net}
    front = [net]
    for _ in range(limit):
        following = []
        for current in front:
            for instance, pin in design["nets"].get(current, []):
                component = design["components"].get(instance)
                if component is None:
                    continue
                master = masters[component["master"]]
                direction, _ = master["pins"].get(pin, ("INPUT", "SIGNAL"))
                if direction != "INPUT":
                    continue
                if (FLOP.search(component["master"]) or master["class"].startswith("BLOCK")
                        or any(use == "CLOCK" for _, use in master["pins"].values())):
                    found.add((instance, pin))
                    continue
                for output, (kind, _) in master["pins"].items():
                    if kind == "OUTPUT":
                        out = design["net_of"].get((instance, output))
                        if out and out not in seen:
                            seen.add(out)
                            following.append(out)
        front = following
        if not front:
            break
    return found


def check_revision(report, design, masters, args):
    design["net_of"] = pin_nets(design)
    read_flops = {}
    for name in design["components"]:
        found = re.fullmatch(args.read_flops, plain(name))
        if found:
            read_flops[int(found[1])] = name
    report.item("revision/read_flops", len(read_flops) >= args.bits,
                f"{len(read_flops)} flops match {args.read_flops}")
    ties = {}
    for name, component in design["components"].items():
        found = re.fullmatch(rf"{re.escape(args.revision)}\.g_bit\[(\d+)\]\.u_(high|low)", plain(name))
        if found:
            ties[(int(found[1]), found[2])] = name
    flop_names = sorted(read_flops.values())
    flop_boxes = [box(design["components"][name], masters) for name in flop_names]
    for bit in range(args.bits):
        problems = []
        loaded = []
        for side, master in (("high", args.tie_high), ("low", args.tie_low)):
            name = ties.get((bit, side))
            if name is None:
                problems.append(f"u_{side} missing")
                continue
            component = design["components"][name]
            if component["master"] != master:
                problems.append(f"u_{side} is {component['master']}, not {master}")
            outputs = [pin for pin, (direction, _) in masters[component["master"]]["pins"].items() if direction == "OUTPUT"]
            nets = [design["net_of"].get((name, pin)) for pin in outputs]
            driven = [net for net, pin in zip(nets, outputs) if net and loads(design, net, name, pin)]
            if driven:
                loaded.append((side, driven[0]))
            distance, _ = manhattan([box(component, masters)], flop_boxes)
            if distance[0] > args.revision_distance:
                problems.append(f"u_{side} {distance[0]:.1f} um from the read data flops")
        if len(loaded) != 1 and not any("missing" in problem for problem in problems):
            problems.append(f"{len(loaded)} ties loaded, one expected")
        if len(loaded) == 1:
            side, net = loaded[0]
            target = read_flops.get(bit)
            reached = {instance for instance, _ in reach(design, masters, net)}
            if target is None or target not in reached:
                problems.append(f"u_{side} net {net} does not reach read data bit {bit}")
            else:
                side_text = f"u_{side} drives {net} to {plain(target)}"
        report.item(f"revision/bit{bit}", not problems, side_text if not problems else "; ".join(problems))


def parse_roles(text):
    roles = {}
    for item in text.split():
        role, _, master = item.partition(":")
        if not role or not master or role in roles:
            raise ValueError(f"unreadable island cell entry {item!r}")
        roles[role] = master
    return roles


def main():
    parser = argparse.ArgumentParser(description="Spare islands and revision ties of a routed level.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cells", required=True, help="the level's SPARE_ISLAND_CELLS, role:MASTER ...")
    parser.add_argument("--distance", type=float, default=20.0)
    parser.add_argument("--revision", help="instance of the revision ties' wrapper, at the top only")
    parser.add_argument("--read-flops", default=r"u_regfile\.read_data\[(\d+)\].*")
    parser.add_argument("--bits", type=int, default=8)
    parser.add_argument("--revision-distance", type=float, default=20.0)
    parser.add_argument("--tie-high", default="TIEHIx1_ASAP7_75t_R")
    parser.add_argument("--tie-low", default="TIELOx1_ASAP7_75t_R")
    parser.add_argument("--in-use", nargs="+", default=[],
                        help="roles that a metal change took from one island; that island must be the only one "
                             "with cells in use, and exactly these")
    args = parser.parse_args()

    report = Report()
    try:
        if not args.cells.strip():
            raise ValueError("no island cells given: SPARE_ISLAND_CELLS is empty or not set")
        roles = parse_roles(args.cells)
        for path in [args.def_file, *args.lef]:
            if not Path(path).is_file():
                raise ValueError(f"{path} does not exist")
        print(f"check_spares: reading {args.def_file}", flush=True)
        masters = read_lefs(args.lef)
        design = read_def(args.def_file)
        unknown = sorted({c["master"] for c in design["components"].values()
                          if c["master"] not in masters or masters[c["master"]]["size"] is None})
        if unknown:
            raise ValueError(f"masters without a LEF size: {unknown[:5]}")
        missing = sorted(set(roles.values()) - set(masters))
        if missing:
            raise ValueError(f"island masters not in the LEFs: {missing}")
        unknown_roles = sorted(set(args.in_use) - set(roles))
        if unknown_roles or {"tiehi", "tielo"} & set(args.in_use):
            raise ValueError(f"--in-use names roles that are not island gates: {unknown_roles or args.in_use}")
    except (OSError, ValueError) as error:
        print(f"FAIL  inputs: {error}")
        print("check_spares: FAIL, 0 passed, 1 failed")
        return 1

    print(f"check_spares: {len(design['components'])} components, {len(design['nets'])} nets, "
          f"{len(roles)} island roles", flush=True)
    islands = {}
    for name in design["components"]:
        found = ISLAND.match(name)
        if found:
            islands.setdefault(int(found[1]), {})[found[2]] = name
    used_island = find_in_use(report, design, masters, islands, args.in_use) if args.in_use else None
    used = [islands[used_island][role] for role in args.in_use] if used_island is not None else []
    check_distance(report, design, masters, islands, args.distance, used)
    check_islands(report, design, masters, islands, roles, used_island, args.in_use if used_island is not None else ())
    if args.revision:
        check_revision(report, design, masters, args)
    verdict = "FAIL" if report.failed else "PASS"
    print(f"check_spares: {verdict}, {report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
