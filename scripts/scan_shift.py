#!/usr/bin/env python3
# Scan shift check

import argparse
import fnmatch
import random
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

import netlist

SCAN_FLOP = re.compile(r"^SDF[HL]x\w+$")
BUFFER = re.compile(r"^(BUF|HB\d)\w*$")
INVERTER = re.compile(r"^(INV|CKINV)\w*$")
CELL_VT = re.compile(r"_ASAP7_75t_(?:L|SL)\b")


class ChainError(Exception):
    pass


class Chain:
    def __init__(self, start):
        self.start = start
        self.end = None
        self.length = 0
        self.inverted = False
        self.last_flop = None
        self.flops = []


class Tracer:
    """Follows scan chains from each scan input bit of a module to a scan output bit."""

    def __init__(self, modules, scan_in, scan_out):
        self.modules = modules
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.chains = {}

    def block_chains(self, name):
        if name not in self.chains:
            self.chains[name] = self.trace_module(self.modules[name])
        return self.chains[name]

    def trace_module(self, module):
        if self.scan_in not in module.directions or self.scan_out not in module.directions:
            raise ChainError(f"{module.name} has no {self.scan_in} or {self.scan_out} port")

        # Index the loads of every net
        loads = {}
        for instance in module.instances:
            for pin, bits in instance.pins.items():
                for index, bit in enumerate(bits):
                    loads.setdefault(bit, []).append((instance, pin, index))
        aliases = {}
        for left, right in module.assigns:
            aliases.setdefault(right, []).append(left)
        outputs = set(module.port_bits(self.scan_out))

        chains = {}
        for start in module.port_bits(self.scan_in):
            chain = Chain(start)
            net = start
            visited = set()
            while True:
                step = self.next_step(module, net, loads, aliases, outputs)
                if step is None:
                    where = chain.last_flop or start
                    raise ChainError(f"{module.name}: chain from {start} stops after {where}")
                kind, target, inverted, after = step
                chain.inverted ^= inverted
                if kind == "end":
                    chain.end = target
                    break
                mark = target if kind == "flop" else (target[0], target[1].start)
                if mark in visited:
                    raise ChainError(f"{module.name}: chain from {start} loops at {mark}")
                visited.add(mark)
                if kind == "flop":
                    chain.length += 1
                    chain.inverted ^= True
                    chain.last_flop = target
                    chain.flops.append(target)
                else:
                    instance_name, inner = target
                    chain.length += inner.length
                    chain.inverted ^= inner.inverted
                    chain.last_flop = f"{instance_name}/{inner.last_flop}"
                net = after
            chains[start] = chain
        return chains

    def next_step(self, module, net, loads, aliases, outputs, depth=0):
        """Nearest scan flop, block segment or scan output reached from a net."""
        found = []
        self.collect(module, net, loads, aliases, outputs, False, depth, found)
        if not found:
            return None
        if len(found) > 1:
            names = ", ".join(item[1] if item[0] == "flop" else item[0] for item in found[:4])
            raise ChainError(f"{module.name}: net {net} leads to {len(found)} chain elements ({names})")
        return found[0]

    def collect(self, module, net, loads, aliases, outputs, inverted, depth, found):
        if depth > 64:
            raise ChainError(f"{module.name}: over 64 buffers after net {net}")
        if net in outputs:
            found.append(("end", net, inverted, None))
        for left in aliases.get(net, []):
            self.collect(module, left, loads, aliases, outputs, inverted, depth + 1, found)
        for instance, pin, index in loads.get(net, []):
            cell = instance.cell
            if SCAN_FLOP.match(cell):
                if pin == "SI":
                    output = instance.pins.get("QN") or []
                    if len(output) != 1:
                        raise ChainError(f"{module.name}: scan flop {instance.name} has no QN net")
                    found.append(("flop", instance.name, inverted, output[0]))
            elif BUFFER.match(cell) or INVERTER.match(cell):
                if pin == "A":
                    output = instance.pins.get("Y") or []
                    if len(output) != 1:
                        raise ChainError(f"{module.name}: {instance.name} has no output net")
                    self.collect(module, output[0], loads, aliases, outputs,
                                 inverted ^ bool(INVERTER.match(cell)), depth + 1, found)
            elif cell in self.modules and pin == self.scan_in:
                inner_chains = self.block_chains(cell)
                block = self.modules[cell]
                start = block.port_bits(pin)[index]
                inner = inner_chains[start]
                end_index = block.port_bits(self.scan_out).index(inner.end)
                output = instance.pins.get(self.scan_out) or []
                if len(output) <= end_index:
                    raise ChainError(f"{module.name}: {instance.name}.{self.scan_out} is not connected")
                found.append(("block", (instance.name, inner), inverted, output[end_index]))
            elif pin == self.scan_in:
                raise ChainError(f"{module.name}: the chain enters {instance.name}, whose {cell} netlist was not given")


def scan_flops(module):
    return [instance.name for instance in module.instances if SCAN_FLOP.match(instance.cell)]


def write_bench(path, module, chains, cycles, clocks, high, scan_in, scan_out, seed):
    """Bench of the shift, with the expected stream of every chain."""
    width = module.width(scan_in)
    bits_in = module.port_bits(scan_in)
    bits_out = module.port_bits(scan_out)
    generator = random.Random(seed)
    stimulus = [[0] * width for _ in range(cycles)]
    expected = [["x"] * width for _ in range(cycles)]
    for position, start in enumerate(bits_in):
        chain = chains[start]
        column = position
        stream = [generator.randint(0, 1) for _ in range(cycles)]
        out_column = bits_out.index(chain.end)
        for cycle in range(cycles):
            stimulus[cycle][column] = stream[cycle]

            # The first edge takes the idle 0 ahead of the stream, and the bench compares at the
            # falling edge before it drives the next bit, so bit c shows at cycle c + length.
            source = cycle - chain.length
            if source >= -1:
                bit = stream[source] if source >= 0 else 0
                expected[cycle][out_column] = str(bit ^ chain.inverted)
    folder = path.parent
    (folder / "stimulus.mem").write_text("".join("".join(map(str, row)) + "\n" for row in stimulus))
    (folder / "expected.mem").write_text("".join("".join(row) + "\n" for row in expected))

    connections = []
    for port in module.ports:
        direction = module.directions.get(port)
        if port in clocks:
            connections.append(f".{port}(clock)")
        elif port == scan_in:
            connections.append(f".{port}(scan_in)")
        elif port == scan_out:
            connections.append(f".{port}(scan_out)")
        elif direction == "input":
            value = "1" if port in high else "0"
            size = module.width(port)
            connections.append(f".{port}({{{size}{{1'b{value}}}}})")
        else:
            connections.append(f".{port}()")
    joined = ",\n    ".join(connections)
    path.write_text(f"""// Scan shift bench, written by scripts/scan_shift.py
`timescale 1ns/1ps
module scan_shift_tb;
  localparam integer CYCLES = {cycles};
  localparam integer WIDTH = {width};
  reg clock = 1'b0;
  reg [WIDTH-1:0] scan_in = {{WIDTH{{1'b0}}}};
  wire [WIDTH-1:0] scan_out;
  reg [WIDTH-1:0] stimulus [0:CYCLES-1];
  reg [WIDTH-1:0] expected [0:CYCLES-1];
  integer cycle;
  integer position;
  integer misses [0:WIDTH-1];
  integer checks [0:WIDTH-1];
  integer total;

  {module.name} dut (
    {joined}
  );

  always #5 clock = ~clock;

  initial begin
    $readmemb("{folder}/stimulus.mem", stimulus);
    $readmemb("{folder}/expected.mem", expected);
    for (position = 0; position < WIDTH; position = position + 1) begin
      misses[position] = 0;
      checks[position] = 0;
    end
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      @(negedge clock);
      for (position = 0; position < WIDTH; position = position + 1) begin
        if (expected[cycle][position] !== 1'bx) begin
          checks[position] = checks[position] + 1;
          if (scan_out[position] !== expected[cycle][position]) begin
            if (misses[position] < 3)
              $display("scan_out[%0d] cycle %0d: %b, expected %b", position, cycle, scan_out[position], expected[cycle][position]);
            misses[position] = misses[position] + 1;
          end
        end
      end
      scan_in = stimulus[cycle];
      if (cycle % 200 == 0)
        $display("shift: cycle %0d of %0d", cycle, CYCLES);
    end
    total = 0;
    for (position = 0; position < WIDTH; position = position + 1) begin
      $display("CHAIN %0d checked %0d missed %0d", position, checks[position], misses[position]);
      total = total + misses[position];
    end
    if (total == 0)
      $display("SHIFT PASS");
    else
      $display("SHIFT FAIL %0d misses", total);
    $finish;
  end
endmodule
""")


def main():
    parser = argparse.ArgumentParser(description="Trace every scan chain of a netlist and simulate the shift.")
    parser.add_argument("netlists", nargs="+", help="netlist files; a block's netlist is read beside the top's")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True, help="scan chains at the top's ports")
    parser.add_argument("--limit", type=int, default=1200, help="most flops in a chain")
    parser.add_argument("--first-stage", default="*first_stage*", help="name pattern of a synchronizer's first stage")
    parser.add_argument("--clocks", nargs="+", default=["core_clk"])
    parser.add_argument("--high", nargs="*", default=["scan_en", "scan_mode"], help="inputs held at 1")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--cells", nargs="*", default=[], help="cell models")
    parser.add_argument("--models", nargs="*", default=[], help="macro models")
    parser.add_argument("--simulator", help="command with {files} and {top}; without it the chains are only traced")
    parser.add_argument("--extra-cycles", type=int, default=100)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True, help="build folder")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    misses = []

    # Read the netlists
    print(f"scan: reading {', '.join(args.netlists)}", flush=True)
    try:
        modules = netlist.read(args.netlists)
    except (OSError, netlist.NetlistError) as error:
        print(f"scan: FAIL, cannot read the netlist: {error}")
        return 1
    if args.top not in modules:
        print(f"scan: FAIL, no module {args.top} in the netlists")
        return 1
    top = modules[args.top]

    # Trace the chains
    tracer = Tracer(modules, args.scan_in, args.scan_out)
    try:
        chains = tracer.trace_module(top)
    except ChainError as error:
        print(f"scan: FAIL, {error}")
        return 1
    if len(chains) != args.chains:
        misses.append(f"{len(chains)} scan inputs, expected {args.chains}")
    for start, chain in chains.items():
        end_ok = chain.end == start.replace(args.scan_in, args.scan_out, 1)
        first_stage = fnmatch.fnmatch(chain.last_flop or "", args.first_stage)
        print(f"scan: {start} -> {chain.end}: {chain.length} flops, "
              f"{'inverted' if chain.inverted else 'true'}, ends on {chain.last_flop}", flush=True)
        if not end_ok:
            misses.append(f"chain from {start} ends on {chain.end}")
        if chain.length == 0:
            misses.append(f"chain from {start} holds no flop")
        if chain.length > args.limit:
            misses.append(f"chain from {start} holds {chain.length} flops, over {args.limit}")
        if first_stage:
            misses.append(f"chain from {start} ends on a synchronizer's first stage ({chain.last_flop})")

    # Every scan flop of every level on some chain
    for name, module in [(args.top, top)] + [(name, modules[name]) for name in tracer.chains]:
        own = set(scan_flops(module))
        on_chains = set()
        source = chains if name == args.top else tracer.chains[name]
        for chain in source.values():
            on_chains.update(chain.flops)
        left = own - on_chains
        print(f"scan: {name}: {len(own)} scan flops, {len(own & on_chains)} on chains", flush=True)
        if left:
            misses.append(f"{name}: {len(left)} scan flops on no chain, such as {sorted(left)[0]}")
    longest = max((chain.length for chain in chains.values()), default=0)
    for name in tracer.chains:
        copies = sum(1 for instance in top.instances if instance.cell == name)
        print(f"scan: {name} traced and simulated from its own netlist in {copies} "
              f"{'copy' if copies == 1 else 'copies'}, not as a pass-through segment", flush=True)

    # Simulate the shift
    if args.simulator:
        cycles = longest + args.extra_cycles
        files = []
        for number, path in enumerate(args.netlists):
            mapped = out / f"cells{number}_{Path(path).name}"
            mapped.write_text(CELL_VT.sub("_ASAP7_75t_R", Path(path).read_text()))
            files.append(mapped)
        bench = out / "scan_shift_tb.v"
        write_bench(bench, top, chains, cycles, set(args.clocks), set(args.high),
                    args.scan_in, args.scan_out, args.seed)
        file_list = out / "files.f"
        file_list.write_text("".join(f"{item}\n" for item in [*args.cells, *args.models, *files, bench]))
        command = args.simulator.format(files=file_list, top="scan_shift_tb")
        print(f"scan: simulating {cycles} shift cycles: {command}", flush=True)
        log = out / "simulation.log"
        start = time.time()
        with open(log, "w") as handle:
            result = subprocess.run(shlex.split(command), stdout=handle, stderr=subprocess.STDOUT)
        text = log.read_text()
        print(f"scan: simulation ended with exit {result.returncode} after {time.time() - start:.0f} s, log {log}")
        results = {int(number): (int(checked), int(missed))
                   for number, checked, missed in re.findall(r"^CHAIN (\d+) checked (\d+) missed (\d+)", text, re.M)}
        width = top.width(args.scan_in)
        if result.returncode != 0:
            misses.append(f"simulator exit {result.returncode}")
        if "SHIFT PASS" not in text and "SHIFT FAIL" not in text:
            misses.append("the simulation gave no verdict")
            print("\n".join(text.splitlines()[-15:]))
        for position in range(width):
            if position not in results:
                misses.append(f"no result for scan_out position {position}")
                continue
            checked, missed = results[position]
            if checked < args.extra_cycles or missed:
                misses.append(f"scan_out position {position}: {missed} of {checked} shifted bits wrong")
        for line in re.findall(r"^scan_out\[.*$", text, re.M)[:10]:
            print(f"scan: {line}")
    else:
        misses.append("no simulator given, so the shift was not simulated")

    # Verdict
    for miss in misses:
        print(f"scan: miss: {miss}")
    summary = f"{len(chains)} chains, longest {longest} flops"
    if misses:
        print(f"scan: FAIL, {summary}, {len(misses)} misses")
        return 1
    print(f"scan: PASS, {summary}, every chain shifted its pattern after exactly its length")
    return 0


if __name__ == "__main__":
    sys.exit(main())
