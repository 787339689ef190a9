#!/usr/bin/env python3
# Clock insertion and skew across the hierarchy

import argparse
import re
import sys
from pathlib import Path

import flat_session


def measure(report, blocks):
    """Late and early sink arrivals by level, and the same at each block's clock pin, in ps."""
    sinks = {}
    pins = {}
    unknown = []
    for line in Path(report).read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "sink" and len(fields) == 5:
            name, values = fields[1], fields[3:5]
            level = next((block for block in blocks if name.startswith(block + "/")), "top")
        elif fields[0] == "block_pin" and len(fields) == 5:
            name, values, level = fields[2], fields[3:5], fields[1]
        else:
            raise ValueError(f"unread line in {report}: {line}")
        try:
            late, early = (float(value) for value in values)
        except ValueError:
            unknown.append(name)
            continue
        if fields[0] == "sink":
            sinks.setdefault(level, []).append((late, early, name))
        elif level in pins:
            raise ValueError(f"{level} has more than one cell on its clock pin net")
        else:
            pins[level] = (late, early)
    return sinks, pins, unknown


def spread(arrivals, index):
    """Largest minus smallest of one analysis: 0 late, 1 early."""
    values = [item[index] for item in arrivals]
    return max(values) - min(values)


def main():
    parser = argparse.ArgumentParser(description="Clock insertion and skew of the flat block against the budgets.")
    flat_session.add_arguments(parser)
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--macro-clock-pins", nargs="*", default=["*/rclk", "*/wclk", "*/clk"])
    parser.add_argument("--insertion", type=float, default=650.0, help="block insertion limit, ps")
    parser.add_argument("--to-block", type=float, default=250.0, help="limit up to a block's clock pin, ps")
    parser.add_argument("--inside-block", type=float, default=360.0, help="insertion limit inside a block, ps")
    parser.add_argument("--skew", type=float, default=120.0, help="skew limit across the block, ps")
    parser.add_argument("--block-skew", type=float, default=60.0, help="skew limit inside a block, ps")
    parser.add_argument("--pin-spread", type=float, default=30.0, help="spread limit at the blocks' clock pins, ps")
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
                "CHECK_CLOCK": args.clock,
                "CHECK_MACRO_CLOCK_PINS": " ".join(args.macro_clock_pins),
            })
            where = f"{mode} {corner}"
            if code != 0 or not report.exists() or not re.search(r"clock sinks written", text):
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
                sinks, pins, unknown = measure(report, args.blocks)
            except ValueError as error:
                misses.append(f"{where}: {error}")
                continue
            if unknown:
                misses.append(f"{where}: {len(unknown)} sinks without a clock arrival, such as {unknown[0]}")
            absent = [block for block in args.blocks if block not in pins or block not in sinks]
            if absent or "top" not in sinks:
                misses.append(f"{where}: no clock pin or no sinks found for {', '.join(absent) or 'the top'}")
                continue

            # Insertion from the late arrivals. Skew is the spread within one analysis, the
            # larger of the late and the early one: the late arrival of one sink against the
            # early arrival of another would count the shared trunk twice, as no common-path
            # credit is taken.
            every = [sink for level in sinks.values() for sink in level]
            latest = max(every)
            insertion = latest[0]
            skew = max(spread(every, 0), spread(every, 1))
            to_block = max(late for late, _ in pins.values())
            spread_pins = max(spread(list(pins.values()), 0), spread(list(pins.values()), 1))
            inside = max(late - pins[block][0] for block in args.blocks for late, _, _ in sinks[block])
            block_skew = max(max(spread(sinks[block], 0), spread(sinks[block], 1)) for block in args.blocks)
            top_late = [late for late, _, _ in sinks["top"]]
            print(f"clocks: {where}: {len(every)} sinks ({len(top_late)} in the top), "
                  f"top sinks {min(top_late):.1f} to {max(top_late):.1f} ps late", flush=True)
            print(f"clocks: {where}: block pins " + ", ".join(f"{block} {pins[block][0]:.1f}" for block in args.blocks))
            earliest = min(every)
            print(f"clocks: {where}: latest {latest[2]} at {latest[0]:.1f} ps, "
                  f"earliest {earliest[2]} at {earliest[0]:.1f} ps, late arrivals")
            figures = [
                ("insertion", insertion, args.insertion),
                ("to block pins", to_block, args.to_block),
                ("inside a block", inside, args.inside_block),
                ("skew", skew, args.skew),
                ("skew in a block", block_skew, args.block_skew),
                ("block pin spread", spread_pins, args.pin_spread),
            ]
            rows.append((mode, corner, figures))
            for name, value, limit in figures:
                verdict = "ok" if value <= limit else "MISS"
                print(f"clocks: {where}: {name:17s} {value:8.1f} ps, limit {limit:.0f}  {verdict}")
                if value > limit:
                    misses.append(f"{where}: {name} {value:.1f} ps over {limit:.0f}")

    # Table and verdict
    if rows:
        names = [name for name, _, _ in rows[0][2]]
        print("clocks: " + " | ".join(["mode  corner"] + names))
        for mode, corner, figures in rows:
            print(f"clocks: {mode:5s} {corner:6s} | " + " | ".join(f"{value:.1f}" for _, value, _ in figures))
    for miss in misses:
        print(f"clocks: miss: {miss}")
    if misses or len(rows) != 2 * len(args.sdc):
        print(f"clocks: FAIL, {len(misses)} misses in {len(rows)} of {2 * len(args.sdc)} mode and corner runs "
              f"(parasitics: {args.parasitics})")
        return 1
    print(f"clocks: PASS, insertion and skew within every budget in {len(rows)} mode and corner runs "
          f"(parasitics: {args.parasitics})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
