# Timer stand-in that writes a prepared report

import os
import shutil
import sys
from pathlib import Path

script = Path(sys.argv[-1]).name
mode = os.environ["CHECK_MODE"]
corner = os.environ["CHECK_CORNER"]
prepared = Path(os.environ["FAKE_REPORTS"]) / f"{mode}_{corner}.txt"
if not prepared.exists():
    print(f"fake timer: no report for {mode} {corner}")
    sys.exit(1)
shutil.copy(prepared, os.environ["CHECK_REPORT"])
print(f"flat: {os.environ.get('FAKE_UNANNOTATED', '0')} loaded drivers without parasitics u_block0/cell/Y")
print("Found 0 partially unannotated drivers.")
if script == "clock_arrivals.tcl":
    print(f"flat: {os.environ.get('FAKE_UNCLOCKED', '0')} register clock pins on no clock u_block1/flop_c/CLK")
    lines = prepared.read_text().splitlines()
    interface = sum(line.startswith("interface ") for line in lines)
    sinks = sum(line.startswith("sink ") for line in lines)
    print(f"flat: {sum(line.startswith('gate ') for line in lines)} macro clock pins behind a clock gate")
    print(f"flat: {sinks} clock sinks and {interface} interface registers written to {os.environ['CHECK_REPORT']}")
elif script == "liberty_arcs.tcl":
    queries = sum(line.startswith("query ") for line in prepared.read_text().splitlines())
    print(f"liberty: {queries} path queries written to {os.environ['CHECK_REPORT']}")
else:
    print(f"flat: report {os.environ['CHECK_REPORT']}")
