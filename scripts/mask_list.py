#!/usr/bin/env python3
# Mask list of a metal-only change

import argparse
import sys
import time
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from base_digest import group, layer_name, read_layer_map, shown  # noqa: E402


class Side:
    """One GDS file: its cells' own shapes and instances by name, and their placements under the top."""

    def __init__(self, path, top_name, label):
        import klayout.db as db

        self.path = path
        self.label = label
        self.layout = db.Layout()
        self.layout.read(str(path))
        if top_name:
            self.top = self.layout.cell(top_name)
            if self.top is None:
                raise ValueError(f"{path}: no cell {top_name}")
        else:
            tops = self.layout.top_cells()
            if len(tops) != 1:
                raise ValueError(f"{path}: {len(tops)} top cells, one expected (or name it with --top)")
            self.top = tops[0]
        self.names = {cell.cell_index(): cell.name for cell in self.layout.each_cell()}
        self.cells = {cell.name: cell for cell in self.layout.each_cell()}
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.layers[(info.layer, info.datatype)] = index
        self.instances = {}
        self.copies = {}

    def own_shapes(self, cell, key):
        import klayout.db as db

        table = Counter()
        index = self.layers.get(key)
        if index is None:
            return table
        shapes = cell.shapes(index)
        if shapes.is_empty():
            return table
        for shape in shapes.each(db.Shapes.SBoxes):
            table[("box", shape.box)] += 1
        for shape in shapes.each(db.Shapes.SPolygons):
            table[("polygon", shape.polygon)] += 1
        for shape in shapes.each(db.Shapes.SPaths):
            table[("path", shape.path)] += 1
        for shape in shapes.each(db.Shapes.STexts):
            table[("text", shape.text)] += 1
        if sum(table.values()) != shapes.size():
            raise ValueError(f"{self.path}: cell {cell.name} holds shapes that are not boxes, polygons, paths or texts")
        return table

    def region(self, cell, key):
        import klayout.db as db

        index = self.layers.get(key)
        return db.Region(cell.shapes(index)) if index is not None else db.Region()

    def read_hierarchy(self):
        """Each cell's instances, how often each cell is placed in the flat top, and its flat shape count per layer."""
        for name, cell in self.cells.items():
            table = Counter()
            copies = Counter()
            for instance in cell.each_inst():
                trans = instance.cplx_trans
                child = self.names[instance.cell_index]
                key = (child, trans.disp.x, trans.disp.y, trans.angle, trans.is_mirror(), trans.mag)
                if instance.is_regular_array():
                    key += (instance.na, instance.nb, instance.a.x, instance.a.y, instance.b.x, instance.b.y)
                table[key] += 1
                copies[child] += instance.size()
            self.instances[name] = table
            self.copies[name] = copies

        # count placements top down and shapes bottom up
        self.placements = Counter({self.top.name: 1})
        for index in self.layout.each_cell_top_down():
            name = self.names[index]
            for child, copies in self.copies[name].items():
                self.placements[child] += self.placements[name] * copies
        self.flat = {}
        for index in self.layout.each_cell_bottom_up():
            name = self.names[index]
            cell = self.cells[name]
            counts = Counter({key: cell.shapes(layer).size() for key, layer in self.layers.items()
                              if not cell.shapes(layer).is_empty()})
            for child, copies in self.copies[name].items():
                for key, count in self.flat[child].items():
                    counts[key] += count * copies
            self.flat[name] = counts


def array_size(key):
    return key[6] * key[7] if len(key) > 6 else 1


def placement_text(key, dbu):
    child, x, y, angle, mirror, magnification = key[:6]
    text = f"{child} at {x * dbu:.4f},{y * dbu:.4f} r{angle:g}{' mirrored' if mirror else ''}"
    if magnification != 1:
        text += f" *{magnification:g}"
    if len(key) > 6:
        text += f" array {key[6]}x{key[7]}"
    return text


def short_name(name):
    return name.split()[0] if name.endswith(" drawing") else name.replace(" ", "_")


def compare(args, lines):
    layer_map = read_layer_map(args.layers)

    # read both files
    sides = []
    for path, label in ((args.base, "base"), (args.new, "new")):
        start = time.time()
        print(f"mask_list: reading the {label} GDS {path}", flush=True)
        side = Side(path, args.top, label)
        print(f"mask_list: {len(side.cells)} cells, {len(side.layers)} layers, top {side.top.name}, "
              f"{time.time() - start:.1f} s", flush=True)
        sides.append(side)
    base, new = sides
    if base.top.name != new.top.name:
        raise ValueError(f"top cells differ: {base.top.name} in the base, {new.top.name} in the new GDS")
    if abs(base.layout.dbu - new.layout.dbu) > 1e-12:
        raise ValueError(f"database units differ: {base.layout.dbu} um in the base, {new.layout.dbu} um in the new GDS")
    dbu = base.layout.dbu
    lines[0] = f"# Mask list of {base.top.name}, written by scripts/mask_list.py"

    # name every layer of both files
    names = {}
    for key in sorted(set(base.layers) | set(new.layers)):
        names[key] = layer_name(layer_map, key)
        if group(names[key]) is None:
            raise ValueError(f"layer {key[0]}/{key[1]} {names[key]} is neither a base layer nor above it")

    # compare each cell's own shapes and instances
    start = time.time()
    print(f"mask_list: comparing {len(base.cells)} and {len(new.cells)} cells layer by layer", flush=True)
    for side in sides:
        side.read_hierarchy()

    # A cell in one file only, such as a via array of the router, counts through the
    # instances that place it; it fails only where it holds base layer shapes
    problems = []
    only = {side.label: sorted(set(side.cells) - set(other.cells)) for side, other in ((base, new), (new, base))}
    for side in sides:
        cells = only[side.label]
        for name in cells[:args.show]:
            lines.append(f"cell {name}: in the {side.label} GDS only")
        if len(cells) > args.show:
            lines.append(f"and {len(cells) - args.show} more cells in the {side.label} GDS only")
        based = [name for name in cells if any(group(names[key]) == "base" for key in side.flat[name])]
        if based:
            problems.append(f"{len(based)} cells with base layers in the {side.label} GDS only ({based[0]})")
    removed = Counter()
    added = Counter()
    reshaped = []
    changed_cells = []
    for name in sorted(set(base.cells) & set(new.cells)):
        cell_base = base.cells[name]
        cell_new = new.cells[name]
        own = []
        for key in names:
            shapes_base = base.own_shapes(cell_base, key)
            shapes_new = new.own_shapes(cell_new, key)
            if shapes_base == shapes_new:
                continue
            gone = shapes_base - shapes_new
            came = shapes_new - shapes_base
            texts = sum(count for (kind, _), count in (gone + came).items() if kind == "text")

            # leave out a layer whose shapes were rewritten with the same geometry
            if not texts and (base.region(cell_base, key) ^ new.region(cell_new, key)).is_empty():
                reshaped.append(f"cell {name} layer {names[key]} ({key[0]}/{key[1]}): "
                                f"{sum(gone.values())} and {sum(came.values())} shapes, the same geometry")
                continue
            own.append(names[key])
            removed[key] += sum(gone.values()) * base.placements[name]
            added[key] += sum(came.values()) * new.placements[name]
        gone_instances = base.instances[name] - new.instances[name]
        came_instances = new.instances[name] - base.instances[name]
        for place, count in gone_instances.items():
            for key, shapes in base.flat[place[0]].items():
                removed[key] += shapes * count * array_size(place) * base.placements[name]
        for place, count in came_instances.items():
            for key, shapes in new.flat[place[0]].items():
                added[key] += shapes * count * array_size(place) * new.placements[name]
        if own or gone_instances or came_instances:
            placed = "" if base.placements[name] or new.placements[name] else ", not placed under the top"
            changed_cells.append((name, own, gone_instances, came_instances, placed))
    print(f"mask_list: compared in {time.time() - start:.1f} s, {len(changed_cells)} cells differ", flush=True)

    # list the changed cells and instances
    for name, own, gone_instances, came_instances, placed in changed_cells[:args.show]:
        parts = []
        if own:
            parts.append(f"own shapes differ on {', '.join(own)}")
        if gone_instances or came_instances:
            parts.append(f"{sum(gone_instances.values())} instances in the base only, "
                         f"{sum(came_instances.values())} in the new only")
        lines.append(f"cell {name}: {'; '.join(parts)}{placed}")
        listed = [(key, "base") for key in sorted(gone_instances)] + [(key, "new") for key in sorted(came_instances)]
        for key, label in listed[:args.show]:
            lines.append(f"  instance {placement_text(key, dbu)} in the {label} only")
        if len(listed) > args.show:
            lines.append(f"  and {len(listed) - args.show} more instances")
    if len(changed_cells) > args.show:
        lines.append(f"and {len(changed_cells) - args.show} more cells")
    lines.extend(reshaped)

    # list the layers whose shapes differ
    changed = [key for key in names if removed[key] or added[key]]
    for key in changed:
        kind = "base layer" if group(names[key]) == "base" else "layer"
        lines.append(f"{kind} {names[key]} ({key[0]}/{key[1]}): {removed[key] + added[key]} shapes differ, "
                     f"{removed[key]} in the base only and {added[key]} in the new only")
    base_changed = [short_name(names[key]) for key in changed if group(names[key]) == "base"]
    if len(base_changed) == 1:
        problems.append(f"base layer {base_changed[0]} differs")
    elif base_changed:
        problems.append(f"base layers differ: {' '.join(base_changed)}")
    if problems:
        lines.append(f"mask_list: FAIL, {'; '.join(problems)}")
        return 1
    lines.append(f"mask_list: PASS, {len(changed)} layers changed"
                 + (f": {' '.join(short_name(names[key]) for key in changed)}" if changed else ""))
    return 0


def main():
    parser = argparse.ArgumentParser(description="GDS layers that differ between a released and a changed layout.")
    parser.add_argument("--base", required=True, help="GDS of the released layout")
    parser.add_argument("--new", required=True, help="GDS after the change")
    parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties")
    parser.add_argument("--out", required=True, help="report file")
    parser.add_argument("--top", help="top cell, when a file holds more than one")
    parser.add_argument("--show", type=int, default=20, help="cells and instances listed at most")
    args = parser.parse_args()
    lines = [f"# Mask list of {args.top or Path(args.new).stem}, written by scripts/mask_list.py",
             f"# base {shown(args.base)}, new {shown(args.new)}, layers named by {Path(args.layers).name}"]
    start = time.time()
    try:
        for path in (args.base, args.new, args.layers):
            if not Path(path).is_file():
                raise ValueError(f"{path} does not exist")
        code = compare(args, lines)
    except (OSError, ValueError, RuntimeError) as error:
        lines.append(f"mask_list: FAIL, {error}")
        code = 1
    print(f"mask_list: {time.time() - start:.1f} s in all, report {args.out}")
    print("\n".join(lines), flush=True)
    try:
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text("\n".join(lines) + "\n")
    except OSError as error:
        print(f"mask_list: FAIL, report not written: {error}")
        return 1
    return code


if __name__ == "__main__":
    sys.exit(main())
