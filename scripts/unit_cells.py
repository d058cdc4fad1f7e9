#!/usr/bin/env python3
"""Cells of the top's own logic by unit, from its synthesized netlist."""

import argparse
import gzip
import json
import os
import re
import sys
from collections import Counter

PLATFORM_LIB = "/opt/orfs/flow/platforms/asap7/lib/NLDM"
LIBERTY = [
    "asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
    "asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
    "asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz",
]
REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>/\*.*?\*/|//[^\n]*)
  | (?P<constant>\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[(){}\[\],;.:])
  | (?P<bad>.)
""", re.X | re.S)

# The top module's own statements (tie-offs, port buffers) have no register
# to name them
TOP_UNIT = "top"


class NetlistError(Exception):
    pass


class Reader:
    def __init__(self, path):
        self.path = path
        self.words = []
        line = 1
        with open(path) as netlist:
            text = netlist.read()
        for match in TOKEN.finditer(text):
            kind = match.lastgroup
            if kind == "bad":
                raise NetlistError("%s:%d: cannot parse %r" % (path, line, match.group()))
            if kind not in ("space", "comment"):
                self.words.append((kind, match.group(), line))
            line += match.group().count("\n")
        self.position = 0

    def peek(self):
        if self.position >= len(self.words):
            raise NetlistError("%s: ends before endmodule" % self.path)
        return self.words[self.position]

    def take(self, *expected):
        kind, word, line = self.peek()
        if expected and word not in expected and kind not in expected:
            raise NetlistError("%s:%d: cannot parse %r, expected %s" % (self.path, line, word, " or ".join(expected)))
        self.position += 1
        return word

    def fail(self, message):
        raise NetlistError("%s:%d: %s" % (self.path, self.peek()[2], message))


def clean(name):
    return name[1:] if name.startswith("\\") else name


def bits_of(name, width):
    if width is None:
        return [name]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]


def read_range(reader):
    reader.take("[")
    msb = int(reader.take("number"))
    reader.take(":")
    lsb = int(reader.take("number"))
    reader.take("]")
    return msb, lsb


def read_bits(reader, widths):
    """Bits of a connection; a constant gives None for each of its bits."""
    kind, word, _line = reader.peek()
    if word == "{":
        reader.take("{")
        bits = read_bits(reader, widths)
        while reader.peek()[1] == ",":
            reader.take(",")
            bits += read_bits(reader, widths)
        reader.take("}")
        return bits
    if kind == "constant":
        reader.take()
        return [None] * int(word.split("'")[0])
    if kind not in ("name", "escaped"):
        reader.fail("cannot parse %r in a connection" % word)
    name = clean(reader.take())
    if name not in widths:
        reader.fail("net %s is not declared" % name)
    if reader.peek()[1] != "[":
        return bits_of(name, widths[name])
    reader.take("[")
    msb = int(reader.take("number"))
    if reader.peek()[1] == ":":
        reader.take(":")
        lsb = int(reader.take("number"))
        reader.take("]")
        return bits_of(name, (msb, lsb))
    reader.take("]")
    return ["%s[%d]" % (name, msb)]


def read_netlist(path):
    """Ports and instances of a netlist holding exactly one module."""
    reader = Reader(path)
    reader.take("module")
    module = reader.take("name", "escaped")
    reader.take("(")
    while reader.peek()[1] != ")":
        reader.take("name", "escaped")
        if reader.peek()[1] == ",":
            reader.take(",")
    reader.take(")")
    reader.take(";")

    widths = {}
    ports = {}
    instances = []
    while True:
        kind, word, line = reader.peek()
        if word == "endmodule":
            reader.take()
            break
        if word in ("input", "output", "inout", "wire"):
            reader.take()
            width = read_range(reader) if reader.peek()[1] == "[" else None
            while True:
                name = clean(reader.take("name", "escaped"))
                widths[name] = width
                if word != "wire":
                    for bit in bits_of(name, width):
                        ports[bit] = word
                if reader.peek()[1] != ",":
                    break
                reader.take(",")
            reader.take(";")
            continue
        if kind not in ("name", "escaped"):
            reader.fail("cannot parse %r" % word)
        if word in ("assign", "module", "reg", "always"):
            reader.fail("statement %s is not a cell instance" % word)
        cell = reader.take()
        name = clean(reader.take("name", "escaped"))
        reader.take("(")
        pins = {}
        while reader.peek()[1] != ")":
            reader.take(".")
            pin = clean(reader.take("name", "escaped"))
            reader.take("(")
            pins[pin] = read_bits(reader, widths) if reader.peek()[1] != ")" else []
            reader.take(")")
            if reader.peek()[1] == ",":
                reader.take(",")
        reader.take(")")
        reader.take(";")
        instances.append((cell, name, pins, line))
    if reader.position != len(reader.words):
        reader.fail("text after endmodule")
    return module, ports, instances


def count_instance_lines(path):
    """Instance openings counted line by line, apart from the parser."""
    opening = re.compile(r"^\s+[A-Za-z_]\w*\s+(\\\S+|[A-Za-z_]\w*)\s*\($")
    with open(path) as netlist:
        return sum(1 for line in netlist if opening.match(line))


def read_liberty(paths):
    """Pin directions of every cell, and the cells holding a flip-flop."""
    cells = {}
    flops = set()
    header = re.compile(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{')
    pin_header = re.compile(r'\bpin\s*\(\s*"?([\w$]+)"?\s*\)\s*\{')
    direction = re.compile(r'\bdirection\s*:\s*"?(\w+)')
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as liberty:
            text = liberty.read()
        starts = list(header.finditer(text))
        if not starts:
            raise SystemExit("unit_cells: no cells in %s" % path)
        for index, start in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[start.end():end]
            pins = {}
            pin_starts = list(pin_header.finditer(body))
            for pin_index, pin in enumerate(pin_starts):
                pin_end = pin_starts[pin_index + 1].start() if pin_index + 1 < len(pin_starts) else len(body)
                found = direction.search(body, pin.end(), pin_end)
                if not found:
                    raise SystemExit("unit_cells: %s pin %s has no direction in %s" % (start.group(1), pin.group(1), path))
                pins[pin.group(1)] = found.group(1)
            cells[start.group(1)] = pins
            if re.search(r"\bff\s*\(", body):
                flops.add(start.group(1))
    return cells, flops


def majority(units):
    """Most frequent unit, the alphabetically first of an even split."""
    counts = Counter(units)
    best = max(counts.values())
    return min(unit for unit, count in counts.items() if count == best)


def place_cells(cells, outputs, inputs, driver, readers, input_ports):
    """Unit of every cell of the top's own logic."""
    unit = {}
    for index, (_cell, name) in enumerate(cells):
        if "." in name:
            unit[index] = name.split(".", 1)[0]

    # Downstream: a cell takes the unit of the nearest named cells (registers,
    # clock gates) its output reaches through unnamed cells. Where those lie in
    # several units, the most common unit among the cells it feeds one step
    # nearer wins, and an even split goes to the alphabetically first.
    distance = {index: 0 for index in unit}
    frontier = list(unit)
    while frontier:
        following = []
        for index in frontier:
            for net in inputs[index]:
                source = driver.get(net)
                if source is not None and source not in distance:
                    distance[source] = distance[index] + 1
                    following.append(source)
        for index in following:
            nearer = {reader for net in outputs[index] for reader in readers.get(net, ())
                      if distance.get(reader) == distance[index] - 1}
            unit[index] = majority(unit[reader] for reader in nearer)
        frontier = following

    # Upstream: a cell that reaches only ports and macros takes the most
    # common unit of the placed cells driving it, nearest first
    frontier = set(unit)
    while frontier:
        following = {reader for index in frontier for net in outputs[index] for reader in readers.get(net, ())
                     if reader not in unit}
        for index in following:
            unit[index] = majority(unit[driver[net]] for net in inputs[index]
                                   if driver.get(net) in unit and driver[net] not in following)
        frontier = following

    # Left over: tie cells, and cells fed only by them and by input ports
    changed = True
    while changed:
        changed = False
        for index in range(len(cells)):
            if index in unit:
                continue
            sources = [driver.get(net) for net in inputs[index]]
            if all((source is None and net in input_ports) or unit.get(source) == TOP_UNIT
                   for net, source in zip(inputs[index], sources)):
                unit[index] = TOP_UNIT
                changed = True
    return unit


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="synthesized netlist of the top, one flat module")
    parser.add_argument("--design", default=os.path.join(REPOSITORY, "designs", "cuanza_ttd.json"),
                        help="design description whose macros list names the macros")
    parser.add_argument("--liberty", action="append",
                        help="cell library, once a file (default the kit's RVT SS libraries)")
    args = parser.parse_args()

    with open(args.design) as design:
        macros = set(json.load(design)["macros"])
    library, flops = read_liberty(args.liberty or [os.path.join(PLATFORM_LIB, name) for name in LIBERTY])
    try:
        _module, ports, instances = read_netlist(args.netlist)
    except NetlistError as error:
        raise SystemExit("unit_cells: %s" % error)
    lines = count_instance_lines(args.netlist)
    if lines != len(instances):
        raise SystemExit("unit_cells: parsed %d instances, the netlist opens %d" % (len(instances), lines))

    # Kit cells and their nets
    cells = []
    outputs = []
    inputs = []
    driver = {}
    readers = {}
    macro_count = 0
    for cell, name, pins, line in instances:
        if cell in macros:
            macro_count += 1
            continue
        if cell not in library:
            raise SystemExit("unit_cells: %s:%d: cell %s of %s is neither in the libraries nor a macro"
                             % (args.netlist, line, cell, name))
        index = len(cells)
        cells.append((cell, name))
        outputs.append([])
        inputs.append([])
        for pin, bits in pins.items():
            if pin not in library[cell]:
                raise SystemExit("unit_cells: %s:%d: %s has no pin %s" % (args.netlist, line, cell, pin))
            if len(bits) > 1:
                raise SystemExit("unit_cells: %s:%d: %s pin %s takes %d bits" % (args.netlist, line, name, pin, len(bits)))
            for net in bits:
                if net is None:
                    continue
                if library[cell][pin] == "output":
                    if net in driver:
                        raise SystemExit("unit_cells: %s:%d: net %s has a second driver %s"
                                         % (args.netlist, line, net, name))
                    driver[net] = index
                    outputs[index].append(net)
                else:
                    readers.setdefault(net, []).append(index)
                    inputs[index].append(net)
    input_ports = {bit for bit, direction in ports.items() if direction == "input"}

    unit = place_cells(cells, outputs, inputs, driver, readers, input_ports)
    unplaced = [cells[index][1] for index in range(len(cells)) if index not in unit]
    if unplaced:
        raise SystemExit("unit_cells: %d cells without a unit, among them %s" % (len(unplaced), ", ".join(unplaced[:5])))

    # Table
    own = len(instances) - macro_count
    totals = Counter(unit.values())
    registers = Counter(unit[index] for index, (cell, _name) in enumerate(cells) if cell in flops)
    if sum(totals.values()) != own:
        raise SystemExit("unit_cells: units add up to %d cells, the netlist has %d of its own" % (sum(totals.values()), own))
    print("%-18s %7s %10s %7s" % ("unit", "cells", "registers", "share"))
    for name in sorted(totals):
        print("%-18s %7d %10d %6.1f%%" % (name, totals[name], registers[name], 100.0 * totals[name] / own))
    print("%-18s %7d %10d %6.1f%%" % ("total", own, sum(registers.values()), 100.0))
    print("%d instances in the netlist, %d of them macros" % (len(instances), macro_count))


if __name__ == "__main__":
    sys.exit(main())
