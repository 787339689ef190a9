#!/usr/bin/env python3
"""Picture of a placed or routed level with its spare islands and revision ties"""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")

# Layer, colour and fill of each kind of instance
KINDS = {
    "macro": (1, 0x6a9e4f),
    "cell": (2, 0x7f7f7f),
    "island": (3, 0xff2020),
    "revision": (4, 0x20a0ff),
}


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and len(words) >= 2 and words[0] == "END" and words[1] == name:
                name = None
    return sizes


def main():
    parser = argparse.ArgumentParser(description="Draw a level's instances from its DEF, the spare islands in red.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1200, help="picture width in pixels")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not die:
        sys.exit("spare_picture: FAIL, no DIEAREA")
    section = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("level")
    layers = {kind: layout.layer(number, 0) for kind, (number, _) in KINDS.items()}
    outline = layout.layer(10, 0)
    top.shapes(outline).insert(db.Box(*[int(value) for value in die.groups()]))

    # Sort each placed instance into its kind
    counts = dict.fromkeys(KINDS, 0)
    for line in section.splitlines():
        match = COMPONENT.match(line)
        if not match:
            continue
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            sys.exit(f"spare_picture: FAIL, no LEF size for {master}")
        if master.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if name.startswith("spare_island"):
            kind = "island"
        elif "u_metal_revision" in name:
            kind = "revision"
        elif "ASAP7" in master:
            kind = "cell"
        else:
            kind = "macro"
        x, y = int(x), int(y)
        top.shapes(layers[kind]).insert(db.Box(x, y, x + round(width * units), y + round(height * units)))
        counts[kind] += 1
    print("spare_picture: " + ", ".join(f"{count} {kind}" for kind, count in counts.items()))
    if counts["island"] == 0:
        sys.exit("spare_picture: FAIL, no spare island in the DEF")

    # Draw islands over cells over macros, with the islands grown so that they show at any scale
    grown = layout.layer(3, 1)
    growth = round(0.6 * units)
    top.shapes(grown).insert(db.Region(top.begin_shapes_rec(layers["island"])).sized(growth))
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    cellview = view.create_layout(False)
    view.cellview(cellview).layout().assign(layout)
    view.select_cell(view.cellview(cellview).layout().cell("level").cell_index(), cellview)
    for number, colour, dither in ((10, 0xffffff, 1), (1, KINDS["macro"][1], 0), (2, KINDS["cell"][1], 0),
                                   (3, KINDS["island"][1], 0), (4, KINDS["revision"][1], 0)):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@{cellview + 1}"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = dither
        view.insert_layer(view.end_layers(), properties)
    properties = lay.LayerPropertiesNode()
    properties.source = f"3/1@{cellview + 1}"
    properties.fill_color = KINDS["island"][1]
    properties.frame_color = KINDS["island"][1]
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    box = layout.cell("level").dbbox()
    height = round(args.width * box.height() / box.width())
    view.save_image(args.out, args.width, height)
    print(f"spare_picture: {args.out}, {args.width} x {height} pixels")


if __name__ == "__main__":
    main()
