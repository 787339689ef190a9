# Timer sessions on the flat block

import os
import re
import shlex
import subprocess
import time
from pathlib import Path

CORNERS = ("slow", "fast")
SCRIPTS = Path(__file__).resolve().parent


def add_arguments(parser):
    parser.add_argument("--timer", required=True, help="timer command line, the Tcl script is added last")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlists", nargs="+", required=True, help="the top's netlist and the block's")
    parser.add_argument("--spef", required=True, help="the top's parasitics")
    parser.add_argument("--blocks", nargs="+", required=True, help="instances of the block")
    parser.add_argument("--block-spef", required=True, help="the block's parasitics, read for every copy")
    parser.add_argument("--block-clock-pin", default="core_clk")
    parser.add_argument("--slow-libs", nargs="+", required=True)
    parser.add_argument("--fast-libs", nargs="+", required=True)
    parser.add_argument("--sdc", nargs="+", required=True, help="MODE=FILE for each mode")
    parser.add_argument("--parasitics", default="extracted", help="how the parasitics were made, for the report")
    parser.add_argument("--out", required=True, help="build folder")


def missing_inputs(args):
    paths = [*args.netlists, args.spef, args.block_spef, *args.slow_libs, *args.fast_libs]
    paths += [item.partition("=")[2] for item in args.sdc]
    return [path for path in paths if not Path(path).is_file()]


def modes(args):
    found = []
    for item in args.sdc:
        mode, _, path = item.partition("=")
        if not mode or not path:
            raise ValueError(f"--sdc takes MODE=FILE, not '{item}'")
        found.append((mode, path))
    return found


def run(args, script, mode, sdc, corner, report, extra=None):
    """One session of the timer for a mode and a corner; returns (exit code, log text)."""
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    environment = dict(os.environ)
    environment.update({
        "CHECK_LIBS": " ".join(args.slow_libs if corner == "slow" else args.fast_libs),
        "CHECK_NETLISTS": " ".join(args.netlists),
        "CHECK_TOP": args.top,
        "CHECK_SPEF": args.spef,
        "CHECK_BLOCK_SPEFS": " ".join(f"{block} {args.block_spef}" for block in args.blocks),
        "CHECK_BLOCK_INSTANCES": " ".join(args.blocks),
        "CHECK_BLOCK_CLOCK_PIN": args.block_clock_pin,
        "CHECK_SDC": sdc,
        "CHECK_MODE": mode,
        "CHECK_CORNER": corner,
        "CHECK_REPORT": str(report),
    })
    environment.update(extra or {})
    if Path(report).exists():
        Path(report).unlink()
    log = out / f"{Path(script).stem}_{mode}_{corner}.log"
    command = shlex.split(args.timer) + [str(SCRIPTS / script)]
    start = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment)
    text = log.read_text()
    print(f"{mode} {corner}: session ended with exit {result.returncode} after {time.time() - start:.0f} s, log {log}",
          flush=True)
    return result.returncode, text


def annotation_misses(text, where, tag):
    """Misses for nets that the parasitics left out, as the session counted them."""
    loaded = re.search(r"^flat: (\d+) loaded drivers without parasitics(.*)$", text, re.M)
    partial = re.search(r"Found (\d+) partially unannotated drivers", text)
    if not loaded or not partial:
        return [f"{where}: the session did not count the nets without parasitics"]
    print(f"{tag}: {where}: {loaded.group(1)} loaded drivers without parasitics, "
          f"{partial.group(1)} with part of their net", flush=True)
    misses = []
    if int(loaded.group(1)):
        misses.append(f"{where}: {loaded.group(1)} loaded drivers without parasitics, such as{loaded.group(2)}")
    if int(partial.group(1)):
        misses.append(f"{where}: {partial.group(1)} drivers with only part of their net in the parasitics")
    return misses
