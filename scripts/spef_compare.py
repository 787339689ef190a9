#!/usr/bin/env python3
# Net by net comparison of two SPEF files

import argparse
import fnmatch
import math
import statistics
import sys

import numpy

CAP_UNITS = {"FF": 1.0, "PF": 1e3, "NF": 1e6, "UF": 1e9}
RES_UNITS = {"OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}
SECTIONS = {"*CONN", "*CAP", "*RES", "*INDUC"}


class SpefError(ValueError):
    pass


class Net:
    def __init__(self, name, total):
        self.name = name
        self.total = total
        self.drivers = []
        self.sinks = []
        self.ports = []
        self.ground = []
        self.coupling = []
        self.resistors = []

    def resistance(self):
        return sum(value for _, _, value in self.resistors)

    def connections(self):
        return self.drivers + self.sinks + self.ports


def plain(name):
    return name.replace("\\", "")


def read_spef(path):
    """Nets of one SPEF file by name, with capacitance in fF and resistance in ohms."""
    try:
        handle = open(path)
    except OSError as error:
        raise SpefError(f"{path}: {error.strerror}")
    names = {}
    nets = {}
    cap_unit = res_unit = None
    net = None
    section = None
    header = False
    inside_map = False
    inside_ports = False

    def resolve(token):
        if token.startswith("*"):
            head, colon, tail = token[1:].partition(":")
            if head not in names:
                raise SpefError(f"{path}:{number}: unknown name index {token}")
            return plain(names[head] + colon + tail)
        return plain(token)

    def value(token, scale):
        try:
            return float(token) * scale
        except ValueError:
            raise SpefError(f"{path}:{number}: not a number: {token}")

    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            key = words[0]
            if not header:
                if key != "*SPEF":
                    raise SpefError(f"{path}:{number}: no *SPEF header")
                header = True
                continue
            if key in ("*C_UNIT", "*R_UNIT"):
                units = CAP_UNITS if key == "*C_UNIT" else RES_UNITS
                if len(words) != 3 or words[2].upper() not in units:
                    raise SpefError(f"{path}:{number}: unread unit: {line.strip()}")
                scale = value(words[1], units[words[2].upper()])
                if key == "*C_UNIT":
                    cap_unit = scale
                else:
                    res_unit = scale
            elif key == "*NAME_MAP":
                inside_map = True
            elif key == "*PORTS":
                inside_map, inside_ports = False, True
            elif key == "*D_NET":
                inside_map = inside_ports = False
                if net is not None:
                    raise SpefError(f"{path}:{number}: *D_NET inside {net.name}")
                if cap_unit is None or res_unit is None or len(words) < 3:
                    raise SpefError(f"{path}:{number}: *D_NET before the units, or incomplete")
                net = Net(resolve(words[1]), value(words[2], cap_unit))
                section = None
            elif key == "*R_NET":
                raise SpefError(f"{path}:{number}: reduced nets are not read")
            elif key == "*END":
                if net is None:
                    raise SpefError(f"{path}:{number}: *END outside a net")
                nets[net.name] = net
                net = None
            elif net is not None:
                if key in SECTIONS:
                    section = key
                elif section == "*CONN" and key in ("*P", "*I"):
                    pin = resolve(words[1])
                    direction = words[2] if len(words) > 2 else ""
                    outward = (key == "*P" and direction == "I") or (key == "*I" and direction in ("O", "B"))
                    if key == "*P":
                        net.ports.append(pin)
                    if outward:
                        net.drivers.append(pin)
                    elif key == "*I" or direction in ("O", "B"):
                        net.sinks.append(pin)
                elif section == "*CONN" and key == "*N":
                    continue
                elif section == "*CAP" and len(words) == 3:
                    net.ground.append((resolve(words[1]), value(words[2], cap_unit)))
                elif section == "*CAP" and len(words) == 4:
                    net.coupling.append((resolve(words[1]), resolve(words[2]), value(words[3], cap_unit)))
                elif section == "*RES" and len(words) == 4:
                    net.resistors.append((resolve(words[1]), resolve(words[2]), value(words[3], res_unit)))
                elif section == "*INDUC":
                    continue
                else:
                    raise SpefError(f"{path}:{number}: unread line in {net.name}: {line.strip()}")
            elif inside_map and key.startswith("*") and len(words) == 2:
                names[key[1:]] = words[1]
            elif inside_ports and len(words) >= 2 and words[1] in ("I", "O", "B"):
                continue
            elif key.startswith("*"):
                inside_map = inside_ports = False
            else:
                raise SpefError(f"{path}:{number}: unread line: {line.strip()}")
    if not header:
        raise SpefError(f"{path}: empty file")
    if net is not None:
        raise SpefError(f"{path}: file ends inside {net.name}")
    if not nets:
        raise SpefError(f"{path}: no nets")
    return nets


def sink_figures(net):
    """Driver to sink resistance (ohm) and Elmore delay (ps) of each sink, coupling grounded."""
    if not net.drivers or not net.resistors:
        return {}
    nodes = {}
    for first, second, _ in net.resistors:
        nodes.setdefault(first, len(nodes))
        nodes.setdefault(second, len(nodes))
    driver = net.drivers[0]
    if driver not in nodes:
        raise SpefError(f"{net.name}: driver {driver} has no resistor")
    load = numpy.zeros(len(nodes))
    for node, cap in net.ground:
        if node in nodes:
            load[nodes[node]] += cap
    for first, second, cap in net.coupling:
        node = first if first in nodes else second
        if node in nodes:
            load[nodes[node]] += cap

    # Ground the driver and solve the conductance matrix of the rest
    conductance = numpy.zeros((len(nodes), len(nodes)))
    for first, second, ohms in net.resistors:
        siemens = 1.0 / max(ohms, 1e-6)
        a, b = nodes[first], nodes[second]
        conductance[a, a] += siemens
        conductance[b, b] += siemens
        conductance[a, b] -= siemens
        conductance[b, a] -= siemens
    keep = [index for index in range(len(nodes)) if index != nodes[driver]]
    reduced = conductance[numpy.ix_(keep, keep)]
    position = {old: new for new, old in enumerate(keep)}
    sinks = [sink for sink in net.sinks if sink in nodes and sink != driver]
    if len(sinks) < len([sink for sink in net.sinks if sink != driver]):
        raise SpefError(f"{net.name}: a sink has no resistor")
    try:
        columns = numpy.zeros((len(keep), len(sinks)))
        for index, sink in enumerate(sinks):
            columns[position[nodes[sink]], index] = 1.0
        transfer = numpy.linalg.solve(reduced, columns)
    except numpy.linalg.LinAlgError:
        raise SpefError(f"{net.name}: resistor network is not connected to the driver")
    loads = load[keep]
    figures = {}
    for index, sink in enumerate(sinks):
        column = transfer[:, index]
        figures[sink] = (column[position[nodes[sink]]], float(column @ loads) * 1e-3)
    return figures


def ratio(other, reference):
    if reference == 0:
        return math.nan if other == 0 else math.inf
    return other / reference


def summary(values):
    values = [value for value in values if not math.isnan(value)]
    if not values:
        return "none"
    worst = max(values, key=lambda value: abs(value - 1.0))
    return (f"median {statistics.median(values):.4f} min {min(values):.4f} max {max(values):.4f} "
            f"worst {worst:.4f} ({len(values)})")


def matches(net, patterns):
    names = [net.name] + net.connections()
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns for name in names)


def main():
    parser = argparse.ArgumentParser(description="Compare two SPEF files net by net.")
    parser.add_argument("reference", help="SPEF that ratios are taken against")
    parser.add_argument("other", help="SPEF to compare")
    parser.add_argument("--group", action="append", default=[], metavar="NAME=GLOB,...",
                        help="nets whose name, port or instance pin (inst:pin) matches a glob")
    parser.add_argument("--detail", action="append", default=[], metavar="GLOB",
                        help="nets to list one by one, with each sink's resistance and Elmore delay")
    parser.add_argument("--limit", type=float, default=0.01,
                        help="ratio deviation counted in the group lines (default 0.01)")
    arguments = parser.parse_args()

    try:
        print(f"compare: reading {arguments.reference}", flush=True)
        reference = read_spef(arguments.reference)
        print(f"compare: reading {arguments.other}", flush=True)
        other = read_spef(arguments.other)
    except SpefError as error:
        print(f"compare: {error}", file=sys.stderr)
        print("compare: FAIL")
        return 1
    common = sorted(set(reference) & set(other))
    only = sorted(set(reference) ^ set(other))
    print(f"compare: {len(reference)} and {len(other)} nets, {len(common)} in both, {len(only)} in one only "
          f"{only[:5]}")
    if not common:
        print("compare: no net in common")
        print("compare: FAIL")
        return 1

    groups = [("all", ["*"])]
    for text in arguments.group:
        name, _, patterns = text.partition("=")
        groups.append((name, patterns.split(",")))

    # Ratios of total capacitance and resistance for every group
    print("compare: ratio of the second file to the first")
    for name, patterns in groups:
        members = [net for net in common if matches(reference[net], patterns)]
        caps = [ratio(other[net].total, reference[net].total) for net in members]
        resistances = [ratio(other[net].resistance(), reference[net].resistance()) for net in members]
        beyond = sum(1 for net, cap, res in zip(members, caps, resistances)
                     if abs(cap - 1) > arguments.limit or abs(res - 1) > arguments.limit)
        print(f"group {name}: {len(members)} nets, {beyond} beyond {arguments.limit:.1%} in C or R")
        print(f"group {name}: C {summary(caps)}")
        print(f"group {name}: R {summary(resistances)}")
        if name == "all":
            continue
        paths = []
        delays = []
        try:
            for net in members:
                first = sink_figures(reference[net])
                second = sink_figures(other[net])
                for sink in first.keys() & second.keys():
                    paths.append(ratio(second[sink][0], first[sink][0]))
                    delays.append(ratio(second[sink][1], first[sink][1]))
        except SpefError as error:
            print(f"compare: {error}", file=sys.stderr)
            print("compare: FAIL")
            return 1
        print(f"group {name}: driver to sink R {summary(paths)}")
        print(f"group {name}: Elmore delay {summary(delays)}")

    # Nets one by one, with each sink
    for net in common:
        if not arguments.detail or not matches(reference[net], arguments.detail):
            continue
        first, second = reference[net], other[net]
        print(f"net {net}: C {first.total:.3f} {second.total:.3f} fF ({ratio(second.total, first.total):.4f}) "
              f"R {first.resistance():.1f} {second.resistance():.1f} ohm "
              f"({ratio(second.resistance(), first.resistance()):.4f})")
        try:
            figures = sink_figures(first), sink_figures(second)
        except SpefError as error:
            print(f"compare: {error}", file=sys.stderr)
            print("compare: FAIL")
            return 1
        for sink in sorted(figures[0].keys() & figures[1].keys()):
            (path_a, delay_a), (path_b, delay_b) = figures[0][sink], figures[1][sink]
            print(f"net {net}: sink {sink} R {path_a:.1f} {path_b:.1f} ohm ({ratio(path_b, path_a):.4f}) "
                  f"Elmore {delay_a:.3f} {delay_b:.3f} ps ({ratio(delay_b, delay_a):.4f})")
    print("compare: done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
