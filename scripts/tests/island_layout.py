#!/usr/bin/env python3
# Routed DEF with islands added

import argparse
import re
import sys
from pathlib import Path

# Island cells of the test layouts, in the order that the spare stage names them
ROLES = ("inv_a:INVx1_ASAP7_75t_R inv_b:INVx2_ASAP7_75t_R nand2:NAND2xp5_ASAP7_75t_R nor2:NOR2xp33_ASAP7_75t_R "
         "and2_a:AND2x2_ASAP7_75t_R and2_b:AND2x2_ASAP7_75t_R or2:OR2x2_ASAP7_75t_R ao22:AO22x1_ASAP7_75t_R "
         "aoi22:AOI22xp5_ASAP7_75t_R oai22:OAI22xp5_ASAP7_75t_R xor2:XOR2xp5_ASAP7_75t_R buf:BUFx4_ASAP7_75t_R "
         "dff_a:DFFHQNx1_ASAP7_75t_R dff_b:DFFHQNx1_ASAP7_75t_R tiehi:TIEHIx1_ASAP7_75t_R tielo:TIELOx1_ASAP7_75t_R")


def pins_of(lefs, masters):
    pins = {}
    for path in lefs:
        text = Path(path).read_text(errors="replace")
        for master in masters:
            found = re.search(rf"^MACRO\s+{master}\s*$(.*?)^END\s+{master}\b", text, re.M | re.S)
            if found:
                pins[master] = [(pin[1], re.search(r"DIRECTION\s+(\w+)", pin[2])[1],
                                 (re.search(r"USE\s+(\w+)", pin[2]) or [None, "SIGNAL"])[1])
                                for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", found[1], re.M | re.S)]
    return pins


def main():
    parser = argparse.ArgumentParser(description="Copy of a routed DEF with spare islands on a grid.")
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cells", default=ROLES)
    parser.add_argument("--pitch", type=float, default=36.0)
    parser.add_argument("--drop-island", type=int, help="leave out this island")
    args = parser.parse_args()

    roles = [item.split(":") for item in args.cells.split()]
    pins = pins_of(args.lef, {master for _, master in roles})
    text = Path(args.def_file).read_text()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)[1])
    x0, y0, x1, y1 = (int(v) / units for v in
                      re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups())

    # place islands at the middle of every grid square
    components, nets = [], []
    columns = max(1, round((x1 - x0) / args.pitch))
    rows = max(1, round((y1 - y0) / args.pitch))
    number = 0
    for row in range(rows):
        for column in range(columns):
            x = x0 + (column + 0.5) * (x1 - x0) / columns
            y = y0 + (row + 0.5) * (y1 - y0) / rows
            number += 1
            island = number - 1
            if island == args.drop_island:
                continue
            high, low = [], []
            for index, (role, master) in enumerate(roles):
                name = f"spare_island{island}_{role}"
                components.append(f"    - {name} {master} + PLACED ( {int((x + 1.1 * (index % 4)) * units)} "
                                  f"{int((y + 0.27 * (index // 4)) * units)} ) N ;")
                for pin, direction, use in pins[master]:
                    if use in ("POWER", "GROUND"):
                        continue
                    if role == "tiehi" and direction == "OUTPUT":
                        high.append(f"( {name} {pin} )")
                    elif role == "tielo" and direction == "OUTPUT":
                        low.append(f"( {name} {pin} )")
                    elif direction == "INPUT":
                        (low if use == "CLOCK" or index % 2 else high).append(f"( {name} {pin} )")
            nets.append(f"    - spare_island{island}_high {' '.join(high)} + USE SIGNAL ;")
            nets.append(f"    - spare_island{island}_low {' '.join(low)} + USE SIGNAL ;")
    print(f"island_layout: {number} grid squares, {len(nets) // 2} islands written, pitch {args.pitch} um")

    # splice them into both sections
    count = int(re.search(r"^COMPONENTS\s+(\d+)", text, re.M)[1])
    text = re.sub(r"^COMPONENTS\s+\d+\s*;", f"COMPONENTS {count + len(components)} ;", text, count=1, flags=re.M)
    text = text.replace("\nEND COMPONENTS", "\n" + "\n".join(components) + "\nEND COMPONENTS", 1)
    count = int(re.search(r"^NETS\s+(\d+)", text, re.M)[1])
    text = re.sub(r"^NETS\s+\d+\s*;", f"NETS {count + len(nets)} ;", text, count=1, flags=re.M)
    text = text.replace("\nEND NETS", "\n" + "\n".join(nets) + "\nEND NETS", 1)
    Path(args.out).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
