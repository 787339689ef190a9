#!/usr/bin/env python3
# Clock insertion and skew across the hierarchy

import argparse
import csv
import math
import re
import sys
from pathlib import Path

import flat_session


def measure(report, blocks, register_file):
    """Sink arrivals by clock and level, each block's clock pin, the interface registers, the
    register files' clock pins by macro and the gates in front of macro pins, in ps."""
    sinks = {}
    pins = {}
    interface = {"top": set(), "port": set()}
    macros = {}
    gates = {}
    unknown = []
    for line in Path(report).read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "sink" and len(fields) == 6:
            clock, name, values = fields[1], fields[2], fields[4:6]
            level = next((block for block in blocks if name.startswith(block + "/")), "top")
        elif fields[0] == "gate" and len(fields) == 6:
            name, values = fields[1], fields[4:6]
        elif fields[0] == "block_pin" and len(fields) == 5:
            name, values, level = fields[2], fields[3:5], fields[1]
        elif fields[0] == "interface" and len(fields) == 3 and fields[1] in interface:
            interface[fields[1]].add(fields[2])
            continue
        else:
            raise ValueError(f"unread line in {report}: {line}")
        try:
            late, early = (float(value) for value in values)
        except ValueError:
            unknown.append(name)
            continue
        if not all(math.isfinite(value) and abs(value) < 1e9 for value in (late, early)):
            unknown.append(name)
            continue
        if fields[0] == "sink":
            sinks.setdefault(clock, {}).setdefault(level, []).append((late, early, name))
            if fields[3] == register_file:
                macro, _, pin = name.rpartition("/")
                macros.setdefault(macro, {})[pin] = (late, early)
        elif fields[0] == "gate":
            gates[name] = (late, early, fields[2])
        elif level in pins:
            raise ValueError(f"{level} has more than one cell on its clock pin net")
        else:
            pins[level] = (late, early)
    return sinks, pins, interface, macros, gates, unknown


def spread(arrivals, index):
    """Largest minus smallest of one analysis: 0 late, 1 early."""
    values = [item[index] for item in arrivals]
    return max(values) - min(values)


def apart(first, second, index):
    """Largest distance between an arrival of one group and one of the other, in one analysis."""
    values = [item[index] for item in first], [item[index] for item in second]
    return max(max(values[0]) - min(values[1]), max(values[1]) - min(values[0]))


def insertion_limit(args):
    """Largest arrival before derate that stays within the cap with the late derate and the extraction margin."""
    return math.floor((args.insertion - args.extraction_margin) / args.late_derate)


def insertion_row(args, clock, arrival):
    """Insertion: the arrival before derate within its rounded limit, and the derated one within the cap."""
    derated = arrival * args.late_derate + args.extraction_margin
    limit = insertion_limit(args)
    note = f"{derated:.1f} of {args.insertion:.0f} with {args.late_derate} derate and {args.extraction_margin:.0f} margin"
    return (f"{clock} insertion", arrival, limit, arrival <= limit and derated <= args.insertion, note)


def skew_row(name, measure, limit):
    """A spread taken in the late and in the early analysis, the larger one counting."""
    late, early = measure(0), measure(1)
    return (name, max(late, early), limit, limit is None or max(late, early) <= limit, f"late {late:.1f}, early {early:.1f}")


def register_file_leads(args, macros, gates, where, misses):
    """Lead of wclk over rclk at every register file and each pin's delay from its gate, a dict a macro."""
    rows = []
    halves = []
    for macro, arrivals in sorted(macros.items()):
        read, write = arrivals.get(args.read_clock_pin), arrivals.get(args.write_clock_pin)
        if read is None or write is None:
            present = args.read_clock_pin if read else args.write_clock_pin
            halves.append(f"{macro} ({present} alone)")
            continue
        # rclk minus wclk, positive where wclk rises first, taken within one analysis as skew is
        row = {"macro": macro, "lead": max(read[0] - write[0], read[1] - write[1]),
               "lead_late": read[0] - write[0], "lead_early": read[1] - write[1]}
        for pin, arrival in ((args.read_clock_pin, read), (args.write_clock_pin, write)):
            row[f"{pin}_late"], row[f"{pin}_early"] = arrival
            gate = gates.get(f"{macro}/{pin}")
            if gate:
                row[f"{pin}_gate"] = gate[2]
                row[f"{pin}_gate_late"] = arrival[0] - gate[0]
                row[f"{pin}_gate_early"] = arrival[1] - gate[1]
        rows.append(row)
    if halves:
        misses.append(f"{where}: {len(halves)} register files with one clock pin in the arrivals, such as {halves[0]}")
    counts = {block: sum(row["macro"].startswith(block + "/") for row in rows) for block in args.blocks}
    empty = [block for block, count in counts.items() if count == 0]
    if empty:
        misses.append(f"{where}: no {args.register_file} with both clock pins in {', '.join(empty)}")
    elif len(set(counts.values())) != 1:
        misses.append(f"{where}: the blocks hold different numbers of register files: "
                      + ", ".join(f"{block} {count}" for block, count in counts.items()))
    return rows


def lead_figure(args, rows, where, misses):
    """The worst lead as a table row, with the worst macros printed and those over the limit listed."""
    ranked = sorted(rows, key=lambda row: -row["lead"])
    by_block = []
    for block in args.blocks:
        own = [row for row in ranked if row["macro"].startswith(block + "/")]
        by_block.append(f"{block} {own[0]['lead']:.1f}" if own else f"{block} none")
    print(f"clocks: {where}: {args.write_clock_pin} over {args.read_clock_pin}: {len(rows)} register files, "
          f"{ranked[-1]['lead']:.1f} to {ranked[0]['lead']:.1f} ps, worst by block " + ", ".join(by_block))
    for row in ranked[:5]:
        print(f"clocks: {where}:   {row['macro']} {row['lead']:.1f} ps "
              f"(late {row['lead_late']:.1f}, early {row['lead_early']:.1f})")
    over = [row for row in ranked if row["lead"] > args.write_lead]
    if over:
        misses.append(f"{where}: {len(over)} register files with {args.write_clock_pin} ahead of "
                      f"{args.read_clock_pin} by more than {args.write_lead:g} ps: "
                      + ", ".join(f"{row['macro']} {row['lead']:.1f}" for row in over[:5]))

    # Gate delay is a figure of the layout, reported without a limit
    for pin in (args.read_clock_pin, args.write_clock_pin):
        delays = [row for row in rows if f"{pin}_gate" in row]
        if not delays:
            print(f"clocks: {where}: {pin}: no register file pin behind a clock gate")
            continue
        late = [row[f"{pin}_gate_late"] for row in delays]
        early = [row[f"{pin}_gate_early"] for row in delays]
        print(f"clocks: {where}: {pin}: {len(delays)} of {len(rows)} behind a gate, gate clock pin to macro pin "
              f"{min(late):.1f} to {max(late):.1f} ps late, {min(early):.1f} to {max(early):.1f} ps early")
    worst = ranked[0]
    note = f"{worst['macro']}, late {worst['lead_late']:.1f}, early {worst['lead_early']:.1f}"
    return (f"{args.write_clock_pin} over {args.read_clock_pin}", worst["lead"], args.write_lead,
            worst["lead"] <= args.write_lead, note)


def write_leads(path, rows, pins):
    """Every register file's arrivals, lead and gate delays, one line each."""
    fields = ["macro", "lead", "lead_late", "lead_early"]
    for pin in pins:
        fields += [f"{pin}_late", f"{pin}_early", f"{pin}_gate", f"{pin}_gate_late", f"{pin}_gate_early"]
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=fields)
        writer.writeheader()
        for row in rows:
            writer.writerow({key: f"{value:.3f}" if isinstance(value, float) else value for key, value in row.items()})


def figures_of(args, sinks, pins, interface, where, misses):
    """Every figure of one run as (name, value, limit, met, note), or None where an input is absent."""
    core = sinks.get(args.clock, {})
    absent = [block for block in args.blocks if block not in pins or block not in core]
    absent += [clock for clock in [args.clock, *args.other_clocks] if clock not in sinks]
    if absent or "top" not in core:
        misses.append(f"{where}: no clock pin or no sinks found for {', '.join(absent) or 'the top'}")
        return None
    by_name = {}
    for level in core.values():
        for sink in level:
            by_name.setdefault(sink[2].rsplit("/", 1)[0], sink)
    sides = {side: [by_name[name] for name in sorted(names) if name in by_name] for side, names in interface.items()}
    strays = [name for names in interface.values() for name in names if name not in by_name]
    if strays or not sides["top"] or not sides["port"]:
        misses.append(f"{where}: interface registers without a {args.clock} arrival, such as {strays[0]}" if strays
                      else f"{where}: no interface registers found")
        return None

    # Insertion from the late arrivals. Skew is the spread within one analysis, the
    # larger of the late and the early one: the late arrival of one sink against the
    # early arrival of another would count the shared trunk twice, as no common-path
    # credit is taken.
    every = [sink for level in core.values() for sink in level]
    top = core["top"]
    block_pins = list(pins.values())
    tree = max(late - pins[block][0] for block in args.blocks for late, _, _ in core[block])
    rows = [
        insertion_row(args, args.clock, max(every)[0]),
        skew_row("skew", lambda index: spread(every, index), args.skew),
        ("block pins latest", max(late for late, _ in block_pins), args.to_block),
        skew_row("block pin spread", lambda index: spread(block_pins, index), args.pin_spread),
        ("block tree", tree, args.block_tree),
        skew_row("skew in a block", lambda index: max(spread(core[block], index) for block in args.blocks),
                 args.block_skew),
        skew_row("top skew", lambda index: spread(top, index), args.top_skew),
        skew_row("interface skew", lambda index: apart(sides["top"], sides["port"], index), args.interface_skew),
    ]
    for clock in args.other_clocks:
        other = [sink for level in sinks[clock].values() for sink in level]
        rows.append(insertion_row(args, clock, max(other)[0]))
        rows.append(skew_row(f"{clock} skew", lambda index: spread(other, index), None))

    # Where each clock ends
    print(f"clocks: {where}: {args.clock}: {len(every)} sinks ({len(top)} in the top), top sinks "
          f"{min(top)[0]:.1f} to {max(top)[0]:.1f} ps late")
    print(f"clocks: {where}: block pins " + ", ".join(f"{block} {pins[block][0]:.1f}" for block in args.blocks))
    print(f"clocks: {where}: latest {max(every)[2]} at {max(every)[0]:.1f} ps, "
          f"earliest {min(every)[2]} at {min(every)[0]:.1f} ps, late arrivals")
    print(f"clocks: {where}: interface registers: {len(sides['top'])} in the top at "
          f"{min(sides['top'])[0]:.1f} to {max(sides['top'])[0]:.1f} ps, {len(sides['port'])} in the blocks at "
          f"{min(sides['port'])[0]:.1f} to {max(sides['port'])[0]:.1f} ps late")
    for clock in args.other_clocks:
        other = [sink for level in sinks[clock].values() for sink in level]
        units = {}
        for _, _, name in other:
            unit = name.split("/")[0].split(".")[0]
            units[unit] = units.get(unit, 0) + 1
        print(f"clocks: {where}: {clock}: {len(other)} sinks at {min(other)[0]:.1f} to {max(other)[0]:.1f} ps late, in "
              + ", ".join(f"{unit} ({count})" for unit, count in sorted(units.items())))
    return [row if len(row) == 5 else (*row, row[2] is None or row[1] <= row[2], "") for row in rows]


def main():
    parser = argparse.ArgumentParser(description="Clock insertion and skew of the flat block against the budgets.")
    flat_session.add_arguments(parser)
    parser.add_argument("--clock", default="core_clk", help="the clock of the blocks and the top's registers")
    parser.add_argument("--other-clocks", nargs="*", default=["mgmt_clk"], help="clocks held to the insertion cap alone")
    parser.add_argument("--macro-clock-pins", nargs="*", default=["*/rclk", "*/wclk", "*/clk"])
    parser.add_argument("--insertion", type=float, default=650.0, help="insertion cap with the late derate, ps")
    parser.add_argument("--late-derate", type=float, default=1.05)
    parser.add_argument("--extraction-margin", type=float, default=10.0, help="ps kept for extraction differences")
    parser.add_argument("--skew", type=float, default=120.0, help="skew limit across the block, ps")
    parser.add_argument("--to-block", type=float, default=360.0, help="limit up to the latest block clock pin, ps")
    parser.add_argument("--pin-spread", type=float, default=30.0, help="spread limit at the blocks' clock pins, ps")
    parser.add_argument("--block-tree", type=float, default=245.0, help="limit from a block's clock pin to its sinks, ps")
    parser.add_argument("--block-skew", type=float, default=60.0, help="skew limit inside a block, ps")
    parser.add_argument("--top-skew", type=float, default=120.0, help="skew limit of the top's own sinks, ps")
    parser.add_argument("--interface-skew", type=float, default=60.0,
                        help="limit between the top's interface registers and the blocks' port registers, ps")
    # The block reset reaches every register with a reset, so it would make nearly every
    # register of a block a port register. Its timing is left to the flat timing check.
    parser.add_argument("--interface-skip", nargs="*", default=["scan_*", "core_rst_n"],
                        help="block pins left out of the interface")
    parser.add_argument("--register-file", default="fakeregfile_64x64", help="register file macro of the blocks")
    parser.add_argument("--read-clock-pin", default="rclk")
    parser.add_argument("--write-clock-pin", default="wclk")
    parser.add_argument("--write-lead", type=float, required=True,
                        help="limit of the write clock ahead of the read clock at one register file, ps")
    parser.add_argument("--clock-gate-cells", default="ICG*", help="pattern of the clock gate cells")
    args = parser.parse_args()

    print(f"clocks: {args.top} with {', '.join(args.blocks)}, parasitics: {args.parasitics}", flush=True)
    missing = flat_session.missing_inputs(args)
    if missing:
        print(f"clocks: FAIL, missing input {missing[0]}")
        return 1

    misses = []
    rows = []
    for mode, sdc in flat_session.modes(args):
        for corner in flat_session.CORNERS:
            report = Path(args.out) / f"arrivals_{mode}_{corner}.txt"
            code, text = flat_session.run(args, "clock_arrivals.tcl", mode, sdc, corner, report, {
                "CHECK_CLOCKS": " ".join([args.clock, *args.other_clocks]),
                "CHECK_MACRO_CLOCK_PINS": " ".join(args.macro_clock_pins),
                "CHECK_INTERFACE_SKIP": " ".join(args.interface_skip),
                "CHECK_CLOCK_GATE_CELLS": args.clock_gate_cells,
            })
            where = f"{mode} {corner}"
            if code != 0 or not report.exists() or not re.search(r"clock sinks and \d+ interface registers written", text):
                misses.append(f"{where}: the session failed")
                print("\n".join(text.splitlines()[-10:]))
                continue
            misses += flat_session.annotation_misses(text, where, "clocks")
            unclocked = re.search(r"^flat: (\d+) register clock pins on no clock(.*)$", text, re.M)
            if not unclocked:
                misses.append(f"{where}: the session did not count the registers without a clock")
            elif int(unclocked.group(1)):
                misses.append(f"{where}: {unclocked.group(1)} register clock pins on no clock, such as{unclocked.group(2)}")
            try:
                sinks, pins, interface, macros, gates, unknown = measure(report, args.blocks, args.register_file)
            except ValueError as error:
                misses.append(f"{where}: {error}")
                continue
            if unknown:
                misses.append(f"{where}: {len(unknown)} sinks without a clock arrival, such as {unknown[0]}")
            figures = figures_of(args, sinks, pins, interface, where, misses)
            leads = register_file_leads(args, macros, gates, where, misses)
            if leads:
                write_leads(Path(args.out) / f"register_files_{mode}_{corner}.csv", leads,
                            (args.read_clock_pin, args.write_clock_pin))
            if figures is None or not leads:
                continue
            figures.append(lead_figure(args, leads, where, misses))
            rows.append((mode, corner, figures))
            for name, value, limit, met, note in figures:
                verdict = "reported" if limit is None else "ok" if met else "MISS"
                bound = "" if limit is None else f", limit {limit:.0f}"
                print(f"clocks: {where}: {name:20s} {value:8.1f} ps{bound}  {verdict}" + (f" ({note})" if note else ""))
                if not met:
                    misses.append(f"{where}: {name} {value:.1f} ps over {limit:.0f}" + (f" ({note})" if note else ""))

    # Table and verdict
    if rows:
        names = [row[0] for row in rows[0][2]]
        print("clocks: " + " | ".join(["mode  corner"] + names))
        for mode, corner, figures in rows:
            print(f"clocks: {mode:5s} {corner:6s} | " + " | ".join(f"{row[1]:.1f}" for row in figures))
        print("clocks: limit        | " + " | ".join("-" if row[2] is None else f"{row[2]:.0f}" for row in rows[0][2]))
    for miss in misses:
        print(f"clocks: miss: {miss}")
    if misses or len(rows) != 2 * len(args.sdc):
        print(f"clocks: FAIL, {len(misses)} misses in {len(rows)} of {2 * len(args.sdc)} mode and corner runs "
              f"(parasitics: {args.parasitics})")
        return 1
    print(f"clocks: PASS, insertion, skew and {args.write_clock_pin} lead within every budget in {len(rows)} mode "
          f"and corner runs (parasitics: {args.parasitics})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
