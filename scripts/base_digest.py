#!/usr/bin/env python3
# Base layer digest of a level

import argparse
import hashlib
import os
import re
import sys
from pathlib import Path

# Layer names of the kit's layer properties, by what a metal-only change may do to them.
# Every layer below M1 belongs to the base. The rest are metals and vias from V1 up,
# and drawing aids that no mask is made from.
BASE = {"well", "fin", "Gate", "Dummy", "GCut", "Active", "Nselect", "Pselect", "LIG", "LISD", "V0",
        "SDT", "SLVT", "LVT", "SRAMDRC", "SRAMVT", "P_SUB"}
UPPER = re.compile(r"[MV][1-9]$")
AIDS = {"BOUNDARY", "TEXT", "Die"}


def read_layer_map(path):
    """(layer, datatype) to the full name and its first word, from a KLayout properties file."""
    text = Path(path).read_text()
    layers = {}
    for entry in re.finditer(r"<properties>(.*?)</properties>", text, re.S):
        name = re.search(r"<name>(.*?)</name>", entry[1])
        source = re.search(r"<source>\s*(\d+)/(\d+)", entry[1])
        if name and source:
            full = " ".join(re.sub(r"^\s*\d+\s*/\s*\d+", "", name[1]).split())
            layers[(int(source[1]), int(source[2]))] = full
    if not layers:
        raise ValueError(f"{path}: no layers read")
    return layers


def layer_name(layer_map, key):
    """A layer's name, or for a datatype that the map does not list, its layer's first word."""
    if key in layer_map:
        return layer_map[key]
    known = sorted(name for (layer, _), name in layer_map.items() if layer == key[0])
    if not known:
        raise ValueError(f"layer {key[0]}/{key[1]} is not in the layer map")
    return f"{known[0].split()[0]} datatype {key[1]}"


def group(name):
    word = name.split()[0]
    if word in BASE:
        return "base"
    if UPPER.match(word) or word in AIDS:
        return "other"
    return None


def read_instances(path):
    text = Path(path).read_text(errors="replace")
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    found = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not found:
        raise ValueError(f"{path}: no UNITS line or no COMPONENTS section")
    lines = []
    for entry in found[2].split(";"):
        if not entry.strip():
            continue
        parts = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                         entry, re.S)
        if not parts:
            raise ValueError(f"{path}: unplaced or unreadable component {entry.strip()[:60]!r}")
        lines.append("instance {} {} {} {} {}".format(*parts.groups()))
    if len(lines) != int(found[1]):
        raise ValueError(f"{path}: COMPONENTS says {found[1]}, {len(lines)} read")
    return int(units[1]), sorted(lines)


def layer_hashes(path, layer_map):
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path}: {len(tops)} top cells, one expected")

    # sort the file's layers
    base = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        name = layer_name(layer_map, key)
        kind = group(name)
        if kind is None:
            raise ValueError(f"{path}: layer {key[0]}/{key[1]} {name} is neither a base layer nor above it")
        if kind == "base":
            base[index] = key

    # hash each cell's shapes and its children's hashes with their placements, bottom up, so
    # that a cell is read once however often it is placed
    hashes = {}
    for cell_index in layout.each_cell_bottom_up():
        cell = layout.cell(cell_index)
        lines = {index: [] for index in base}
        counts = dict.fromkeys(base, 0)
        for index in base:
            for shape in cell.shapes(index).each():
                lines[index].append(str(shape))
                counts[index] += 1
        for instance in cell.each_inst():
            child = hashes.get(instance.cell_index)
            if not child:
                continue
            if instance.is_regular_array():
                copies = instance.na * instance.nb
                place = f"{instance.cplx_trans} array {instance.na} {instance.nb} {instance.a} {instance.b}"
            else:
                copies = 1
                place = str(instance.cplx_trans)
            for index, (value, count) in child.items():
                lines[index].append(f"{value} {place}")
                counts[index] += count * copies
        hashes[cell_index] = {index: (hashlib.sha1("\n".join(sorted(lines[index])).encode()).hexdigest(), counts[index])
                              for index in base if lines[index]}
    top = hashes[tops[0].cell_index()]
    return {base[index]: value for index, value in top.items()}


def shown(path):
    """A path as the header names it: relative to the working folder, or the last three parts."""
    path = os.path.abspath(path)
    relative = os.path.relpath(path)
    return relative if not relative.startswith("..") else "/".join(Path(path).parts[-3:])


def write(args):
    layer_map = read_layer_map(args.layers)
    print(f"base_digest: {args.level}, instances from {args.def_file}", flush=True)
    units, instances = read_instances(args.def_file)
    print(f"base_digest: {len(instances)} instances, layers below M1 from {args.gds}", flush=True)
    hashes = layer_hashes(args.gds, layer_map)
    layers = []
    for key in sorted({key for key, name in layer_map.items() if group(name) == "base"} | set(hashes)):
        name = layer_name(layer_map, key).replace(" ", "_")
        value, count = hashes.get(key, ("absent", 0))
        layers.append(f"layer {key[0]}/{key[1]} {name} {value} {count}")
    header = [f"# Base digest of {args.level}, written by scripts/base_digest.py",
              f"# from {shown(args.def_file)} and {shown(args.gds)}, layers named by {Path(args.layers).name}",
              f"# instance NAME MASTER X Y ORIENT, in DEF units of {units} a micron",
              "# layer NUMBER/DATATYPE NAME SHA1 SHAPES, the hash over the hierarchy of every layer below M1"]
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(header + instances + layers) + "\n")
    print(f"base_digest: wrote {args.out}, {len(instances)} instances and {len(layers)} layers "
          f"({sum(1 for line in layers if ' absent ' in line)} absent)")
    return 0


def body(path):
    lines = [line for line in Path(path).read_text().splitlines() if line and not line.startswith("#")]
    entries = {}
    for line in lines:
        fields = line.split()
        if fields[0] not in ("instance", "layer") or len(fields) != (6 if fields[0] == "instance" else 5):
            raise ValueError(f"{path}: unreadable line {line!r}")
        entries[(fields[0], fields[1])] = " ".join(fields[2:])
    if not any(kind == "instance" for kind, _ in entries) or not any(kind == "layer" for kind, _ in entries):
        raise ValueError(f"{path}: no instance or no layer lines")
    return entries


def compare(args):
    print(f"base_digest: {args.built} against {args.committed}", flush=True)
    committed = body(args.committed)
    built = body(args.built)
    differences = []
    for key in sorted(set(committed) | set(built)):
        if committed.get(key) != built.get(key):
            differences.append(f"{key[0]} {key[1]}: {committed.get(key, 'missing')} -> {built.get(key, 'missing')}")
    for line in differences[:args.show]:
        print(f"  {line}")
    if len(differences) > args.show:
        print(f"  and {len(differences) - args.show} more")
    kinds = {kind: sum(1 for line in differences if line.startswith(kind)) for kind in ("instance", "layer")}
    if differences:
        print(f"base_digest: FAIL, {kinds['instance']} instances and {kinds['layer']} layers differ")
        return 1
    print(f"base_digest: PASS, {sum(1 for kind, _ in built if kind == 'instance')} instances and "
          f"{sum(1 for kind, _ in built if kind == 'layer')} layers equal")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Instances and layers below M1 of a routed level, and their comparison.")
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write")
    writer.add_argument("--level", required=True)
    writer.add_argument("--def", dest="def_file", required=True)
    writer.add_argument("--gds", required=True)
    writer.add_argument("--layers", required=True, help="the kit's KLayout layer properties")
    writer.add_argument("--out", required=True)
    comparer = commands.add_parser("compare")
    comparer.add_argument("committed")
    comparer.add_argument("built")
    comparer.add_argument("--show", type=int, default=40)
    args = parser.parse_args()
    try:
        for path in ([args.def_file, args.gds, args.layers] if args.command == "write" else [args.committed, args.built]):
            if not Path(path).is_file():
                raise ValueError(f"{path} does not exist")
        return write(args) if args.command == "write" else compare(args)
    except (OSError, ValueError, RuntimeError) as error:
        print(f"base_digest: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
