#!/usr/bin/env python3
# Top cell count by unit

import argparse
import collections
import csv
import os
import re
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PARTITION_RTL = os.path.join(REPOSITORY, "rtl", "partition", "tpg_partition.sv")

CELL_PREFIX = "sky130_fd_sc_hd__"
MACRO_PREFIX = "sky130_sram_"
PARTITION = "tpg_partition"
OWN = "tpg_top"
SHARED = "shared"
UNLOADED = "unloaded"

CELL_OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"}
SEQUENTIAL = re.compile(CELL_PREFIX + r"(s?e?df|s?e?dl[xr]|s?dlclkp)")
ANONYMOUS = re.compile(r"^_\d+_$")
MACRO_BANK = re.compile(r"^(u_fifo\d+)_bank\d+\.")

# Units of the output ports, by name
PORT_UNITS = [
    (re.compile(r"^tp_"), "u_tree"),
    (re.compile(r"^rd_"), "u_matcher"),
    (re.compile(r"^l0_"), "u_requests"),
    (re.compile(r"^(ring_busy|ring_out|scan_out)$"), OWN),
]

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<comment>/\*.*?\*/|//[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>.)
""", re.S | re.X)


class Failure(Exception):
    pass


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "attribute", "comment"):
            continue
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        tokens.append((kind, value))
    return tokens


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self):
        if self.position >= len(self.tokens):
            return (None, None)
        return self.tokens[self.position]

    def take(self, value=None):
        if self.position >= len(self.tokens):
            raise Failure("netlist ends early, expected %s" % (value or "a token"))
        token = self.tokens[self.position]
        if value is not None and token[1] != value:
            raise Failure("netlist token %r where %r was expected (token %d)" % (token[1], value, self.position))
        self.position += 1
        return token

    def skip_to(self, value):
        while self.take()[1] != value:
            pass


def parse_range(parser):
    if parser.peek()[1] != "[":
        return None
    parser.take("[")
    msb = int(parser.take()[1])
    parser.take(":")
    lsb = int(parser.take()[1])
    parser.take("]")
    return (msb, lsb)


def expand(name, bounds):
    if bounds is None:
        return [name]
    msb, lsb = bounds
    step = -1 if msb >= lsb else 1
    return ["%s[%d]" % (name, i) for i in range(msb, lsb + step, step)]


def parse_expression(parser, widths):
    kind, value = parser.take()
    if value == "{":
        bits = []
        while True:
            bits.extend(parse_expression(parser, widths))
            if parser.take()[1] == "}":
                return bits
    if kind == "constant":
        size = value.split("'")[0]
        return [None] * (int(size) if size else 32)
    if kind == "number":
        return [None] * 32
    if kind != "name":
        raise Failure("unexpected %r in a connection" % value)
    if parser.peek()[1] == "[":
        parser.take("[")
        first = int(parser.take()[1])
        if parser.peek()[1] == ":":
            parser.take(":")
            last = int(parser.take()[1])
            parser.take("]")
            return expand(value, (first, last))
        parser.take("]")
        return ["%s[%d]" % (value, first)]
    return expand(value, widths.get(value))


def read_netlist(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Failure("cannot read netlist %s: %s" % (path, error.strerror))
    parser = Parser(tokenize(text))
    modules = []
    while parser.peek()[0] is not None:
        if parser.take()[1] != "module":
            raise Failure("netlist text outside a module")
        modules.append(read_module(parser))
    if len(modules) != 1:
        raise Failure("expected one flat module, found %d" % len(modules))
    return modules[0], text


def read_module(parser):
    module = {"name": parser.take()[1], "ports": {}, "widths": {}, "cells": [], "assigns": []}
    parser.skip_to(";")
    widths = module["widths"]
    while True:
        kind, value = parser.take()
        if value == "endmodule":
            return module
        if value in ("input", "output", "inout", "wire"):
            bounds = parse_range(parser)
            name = parser.take()[1]
            parser.take(";")
            widths[name] = bounds
            if value != "wire":
                module["ports"][name] = value
            continue
        if value == "assign":
            left = parse_expression(parser, widths)
            parser.take("=")
            right = parse_expression(parser, widths)
            parser.take(";")
            module["assigns"].append((left, right))
            continue
        if kind != "name":
            raise Failure("unexpected %r in module %s" % (value, module["name"]))
        cell_type = value
        if parser.peek()[1] == "#":
            parser.take("#")
            depth = 0
            while True:
                symbol = parser.take()[1]
                depth += {"(": 1, ")": -1}.get(symbol, 0)
                if depth == 0:
                    break
        instance = parser.take()[1]
        parser.take("(")
        pins = {}
        while parser.peek()[1] != ")":
            parser.take(".")
            pin = parser.take()[1]
            parser.take("(")
            pins[pin] = [] if parser.peek()[1] == ")" else parse_expression(parser, widths)
            parser.take(")")
            if parser.peek()[1] == ",":
                parser.take(",")
        parser.take(")")
        parser.take(";")
        module["cells"].append({"type": cell_type, "name": instance, "pins": pins})


def partition_directions(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Failure("cannot read partition header %s: %s" % (path, error.strerror))
    directions = dict((name, direction) for direction, name in
                      re.findall(r"\b(input|output)\s+logic\s*(?:\[[^\]]*\])?\s*(\w+)", text))
    if not directions:
        raise Failure("no ports found in partition header %s" % path)
    return directions


def pin_is_output(cell, pin, partition_pins):
    cell_type = cell["type"]
    if cell_type.startswith(CELL_PREFIX):
        return pin in CELL_OUTPUTS
    if cell_type.startswith(MACRO_PREFIX):
        return pin.startswith("dout")
    if cell_type == PARTITION:
        if pin not in partition_pins:
            raise Failure("partition pin %s is not in its header" % pin)
        return partition_pins[pin] == "output"
    raise Failure("cell %s has unknown type %s" % (cell["name"], cell_type))


def register_unit(name):
    return name.split(".")[0].split("$")[0] if "." in name else OWN


def port_unit(port):
    for pattern, unit in PORT_UNITS:
        if pattern.search(port):
            return unit
    raise Failure("output port %s has no unit" % port)


def macro_unit(cell, pin):
    match = MACRO_BANK.match(cell["name"])
    if not match:
        raise Failure("macro %s has no FIFO bank name" % cell["name"])
    return match.group(1) + ("_write" if pin.endswith("0") else "_scanner")


def attribute(module, partition_pins):
    # Merge nets joined by assign statements
    alias = {}

    def root(bit):
        while alias.get(bit, bit) != bit:
            bit = alias[bit]
        return bit

    for left, right in module["assigns"]:
        for a, b in zip(left, right):
            if a is not None and b is not None and root(a) != root(b):
                alias[root(a)] = root(b)

    # Collect endpoints and the walk graph
    endpoint_units = []
    net_endpoints = collections.defaultdict(set)
    net_sinks = collections.defaultdict(list)
    cell_outputs = {}
    standard = []
    for index, cell in enumerate(module["cells"]):
        cell_type = cell["type"]
        named_register = bool(SEQUENTIAL.match(cell_type)) and not ANONYMOUS.match(cell["name"])
        walked = cell_type.startswith(CELL_PREFIX) and not named_register
        if cell_type.startswith(CELL_PREFIX):
            standard.append(index)
            if not any(pin in CELL_OUTPUTS for pin in cell["pins"]):
                raise Failure("cell %s (%s) has no known output pin" % (cell["name"], cell_type))
        outputs = []
        for pin, bits in cell["pins"].items():
            output = pin_is_output(cell, pin, partition_pins)
            for bit in bits:
                if bit is None:
                    continue
                net = root(bit)
                if output:
                    outputs.append(net)
                elif walked:
                    net_sinks[net].append(index)
                elif cell_type == PARTITION:
                    net_endpoints[net].add(len(endpoint_units))
                    endpoint_units.append(OWN)
                elif cell_type.startswith(MACRO_PREFIX):
                    net_endpoints[net].add(len(endpoint_units))
                    endpoint_units.append(macro_unit(cell, pin))
                else:
                    net_endpoints[net].add(len(endpoint_units))
                    endpoint_units.append(register_unit(cell["name"]))
        cell_outputs[index] = outputs
    for port, direction in module["ports"].items():
        if direction == "input":
            continue
        for bit in expand(port, module["widths"][port]):
            net_endpoints[root(bit)].add(len(endpoint_units))
            endpoint_units.append(port_unit(port))

    # Fold endpoints into bit sets, one per net
    unit_masks = collections.defaultdict(int)
    for position, unit in enumerate(endpoint_units):
        unit_masks[unit] |= 1 << position

    cone_of_net = {}
    cone_of_cell = {}
    sys.setrecursionlimit(100000)

    def net_cone(net):
        if net in cone_of_net:
            return cone_of_net[net]
        cone_of_net[net] = 0
        cone = 0
        for position in net_endpoints.get(net, ()):
            cone |= 1 << position
        for sink in net_sinks.get(net, ()):
            cone |= cell_cone(sink)
        cone_of_net[net] = cone
        return cone

    def cell_cone(index):
        if index not in cone_of_cell:
            cone_of_cell[index] = 0
            cone = 0
            for net in cell_outputs[index]:
                cone |= net_cone(net)
            cone_of_cell[index] = cone
        return cone_of_cell[index]

    # Attribute each standard cell
    table = collections.OrderedDict()
    shared_groups = collections.Counter()
    for index in standard:
        cell = module["cells"][index]
        register = bool(SEQUENTIAL.match(cell["type"]))
        if register and not ANONYMOUS.match(cell["name"]):
            unit = register_unit(cell["name"])
        else:
            cone = cell_cone(index)
            total = bin(cone).count("1")
            if total == 0:
                unit = UNLOADED
            else:
                counts = dict((u, bin(cone & m).count("1")) for u, m in unit_masks.items() if cone & m)
                best = max(counts, key=counts.get)
                if 2 * counts[best] > total:
                    unit = best
                else:
                    unit = SHARED
                    shared_groups[" + ".join(sorted(counts))] += 1
        row = table.setdefault(unit, [0, 0])
        row[0 if register else 1] += 1
    return table, shared_groups, len(standard)


def unit_order(unit):
    if unit == SHARED:
        return (2, unit)
    if unit == UNLOADED:
        return (3, unit)
    return (0 if unit != OWN else 1, unit)


def main():
    arguments = argparse.ArgumentParser(description="Count the top's own standard cells by RTL unit.")
    arguments.add_argument("netlist", help="flat synthesized netlist, such as 1_2_yosys.v")
    arguments.add_argument("--partition-rtl", default=PARTITION_RTL, help="partition RTL, for its port directions")
    arguments.add_argument("--csv", help="also write the table to this CSV file")
    arguments.add_argument("--shared", action="store_true", help="list the unit groups of the shared cells")
    options = arguments.parse_args()

    try:
        print("reading %s" % options.netlist, flush=True)
        module, text = read_netlist(options.netlist)
        partition_pins = partition_directions(options.partition_rtl)
        print("module %s: %d instances, %d assigns" % (module["name"], len(module["cells"]), len(module["assigns"])), flush=True)
        table, shared_groups, standard = attribute(module, partition_pins)

        # Check the totals against a plain count of the netlist
        listed = len(re.findall(r"^\s*" + CELL_PREFIX + r"\S+\s+\S+\s*\(", text, re.M))
        registers = sum(row[0] for row in table.values())
        others = sum(row[1] for row in table.values())
        if registers + others != standard or standard != listed:
            raise Failure("units add up to %d cells, the netlist holds %d (%d by a plain count)"
                          % (registers + others, standard, listed))
    except Failure as error:
        print("FAIL %s" % error)
        return 1

    # Print the table
    rows = [(unit,) + tuple(table[unit]) + (sum(table[unit]),) for unit in sorted(table, key=unit_order)]
    print("%-18s %10s %12s %8s" % ("unit", "registers", "other cells", "total"))
    for unit, register_count, other_count, total in rows:
        print("%-18s %10d %12d %8d" % (unit, register_count, other_count, total))
    print("%-18s %10d %12d %8d" % ("all", registers, others, standard))

    if options.shared:
        for group, count in shared_groups.most_common():
            print("shared %6d  %s" % (count, group))

    if options.csv:
        with open(options.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["unit", "registers", "other_cells", "total"])
            writer.writerows(rows)
            writer.writerow(["all", registers, others, standard])
        print("wrote %s" % options.csv)

    excluded = len(module["cells"]) - standard
    print("PASS %d standard cells in %d units and classes, %d macro and partition instances left out"
          % (standard, len(rows), excluded))
    return 0


if __name__ == "__main__":
    sys.exit(main())
