#!/usr/bin/env python3
"""Power of a sign-off run split by class, by unit and by register group."""

import argparse
import gzip
import json
import math
import os
import re
import subprocess
import sys
import tempfile
import time
import tomllib
from collections import Counter, defaultdict

import unit_cells

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SESSION_SCRIPT = os.path.join(REPOSITORY, "scripts", "power_split.tcl")
LEVELS = {"tile": "ttd_tile", "top": "cuanza_ttd"}
TOLERANCE = 0.001

CLASSES = [
    ("clock_tree", "clock tree buffers"),
    ("clock_gates", "clock gates"),
    ("clock_pins", "register clock pins"),
    ("register_data", "register data"),
    ("logic", "logic cells"),
    ("buffers", "buffers and inverters"),
    ("macros", "macros"),
]


class SplitError(Exception):
    pass


def need_file(path, what):
    if not os.path.isfile(path):
        raise SplitError("%s is missing: %s" % (what, path))
    return path


# Liberty

LIBERTY_TOKEN = re.compile(r"""
    (?P<comment>/\*.*?\*/)
  | (?P<open>(?P<group>\w+)\s*\((?P<args>[^)]*)\)\s*\{)
  | (?P<complex>\w+\s*\([^)]*\)\s*;?)
  | (?P<close>\})
  | (?P<simple>(?P<key>\w+)\s*:\s*(?P<value>"[^"]*"|[^;{}\n]*?)[ \t]*(;|\n))
  | (?P<space>\s+|\\\n)
""", re.X | re.S)


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.clock_pins = []
        self.sequential = False
        self.clock_gate = False
        self.function = {}
        self.macro = False

    @property
    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    @property
    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]

    @property
    def buffer(self):
        if self.sequential or self.clock_gate or len(self.inputs) != 1 or len(self.outputs) != 1:
            return False
        function = self.function.get(self.outputs[0], "").replace(" ", "").strip("()")
        source = self.inputs[0]
        return function in (source, "!" + source, "(!%s)" % source)


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as liberty:
            text = liberty.read()
        stack = []
        position = 0
        for match in LIBERTY_TOKEN.finditer(text):
            if match.start() != position:
                line = text.count("\n", 0, match.start()) + 1
                raise SplitError("%s:%d: cannot parse %r" % (path, line, text[position:match.start()][:40]))
            position = match.end()
            kind = match.lastgroup
            if kind == "open":
                group = match.group("group")
                name = match.group("args").strip().strip('"')
                stack.append((group, name))
                if group == "cell":
                    cells[name] = Cell(name)
                elif group in ("ff", "latch", "ff_bank", "latch_bank") and len(stack) == 3:
                    cells[stack[1][1]].sequential = True
            elif kind == "close":
                if not stack:
                    raise SplitError("%s: unbalanced braces" % path)
                stack.pop()
            elif kind == "simple" and len(stack) >= 2 and stack[1][0] == "cell":
                cell = cells[stack[1][1]]
                key = match.group("key")
                value = match.group("value").strip('"')
                innermost = stack[-1]
                if len(stack) == 2 and key == "clock_gating_integrated_cell":
                    cell.clock_gate = True
                elif innermost[0] in ("pin", "bus") and len(stack) in (3, 4):
                    pin = innermost[1]
                    if key == "direction" and len(stack) == 3:
                        cell.pins[pin] = value
                    elif key in ("clock", "clock_gate_clock_pin") and value == "true" and pin not in cell.clock_pins:
                        cell.clock_pins.append(pin)
                    elif key == "function":
                        cell.function[pin] = value
        if position != len(text) or stack:
            raise SplitError("%s: ends inside a group" % path)
    return cells


# Sign-off run

def read_check_script(path):
    with open(path) as script:
        text = script.read()
    settings = dict(re.findall(r'^set ::so::(\w+) "([^"]*)"$', text, re.M))
    libraries = re.search(r'^set ::so::libs \[list (.*)\]$', text, re.M)
    if not libraries:
        raise SplitError("%s: no library list" % path)
    settings["libs"] = re.findall(r'"([^"]+)"', libraries.group(1))
    for key in ("odb", "spef", "annotate"):
        if not settings.get(key):
            raise SplitError("%s: no setting %s" % (path, key))
    return settings


def read_power_table(path, columns):
    table = {}
    with open(path) as lines:
        header = lines.readline().rstrip("\n").split("\t")
        if header != columns:
            raise SplitError("%s:1: header %s, expected %s" % (path, header, columns))
        for number, line in enumerate(lines, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(columns) or not line.endswith("\n"):
                raise SplitError("%s:%d: cannot parse %r" % (path, number, line[:80]))
            try:
                values = [float(field) for field in fields[-4:]]
            except ValueError:
                raise SplitError("%s:%d: cannot parse %r" % (path, number, line[:80]))
            if any(math.isnan(value) or value < 0 for value in values):
                raise SplitError("%s:%d: power out of range: %r" % (path, number, line[:80]))
            if abs(sum(values[:3]) - values[3]) > 1e-6 * values[3] + 1e-15:
                raise SplitError("%s:%d: the parts do not add up to the total" % (path, number))
            if fields[0] in table:
                raise SplitError("%s:%d: %s is listed twice" % (path, number, fields[0]))
            table[fields[0]] = fields[1:-4] + values[:3]
    if not table:
        raise SplitError("%s: no instances" % path)
    return table


def read_report(run):
    path = need_file(os.path.join(run, "report.json"), "the run's report")
    with open(path) as report:
        data = json.load(report)
    try:
        figures = {name: data["checks"]["power"]["figures"][name]["value"]
                   for name in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                                "macro_power_mw", "clock_power_mw")}
    except (KeyError, TypeError):
        raise SplitError("%s: no power check with its figures" % path)
    corners = {found for item in data["checks"]["power"].get("items", [])
               for found in re.findall(r"\bcorner (\w+)", item.get("text", ""))}
    figures["corner"] = " and ".join(sorted(corners)) or "its corner"
    return data["top"], figures


# Clock-pin share of the registers

def clock_pin_powers(args, settings, registers, work):
    table = args.clock_table or os.path.join(work, "clock_pins.tsv")
    if not args.clock_table:
        listing = os.path.join(work, "registers.tsv")
        with open(listing, "w") as out:
            for name, pin in sorted(registers.items()):
                out.write("%s\t%s\n" % (name, pin))
        environment = dict(os.environ,
                           FLOW_LIBS=" ".join(settings["libs"]), FLOW_INPUT=settings["odb"],
                           FLOW_SPEF=settings["spef"], FLOW_SPEF_DIVIDER=spef_divider(settings["spef"]),
                           FLOW_PORTS=os.path.join(args.run, "power", "ports.sdc"),
                           FLOW_ACTIVITY=settings["annotate"], FLOW_REGISTERS=listing, FLOW_OUTPUT=table)
        log = os.path.join(work, "clock_pins.log")
        if os.path.exists(table):
            os.remove(table)
        with open(log, "w") as output:
            status = subprocess.call([args.openroad, "-no_splash", "-no_init", "-threads", str(args.threads),
                                      "-exit", SESSION_SCRIPT], stdout=output, stderr=subprocess.STDOUT,
                                     env=environment)
        if status != 0 or not os.path.exists(table):
            raise SplitError("the clock-pin session failed (exit %d), see %s" % (status, log))
    powers = read_power_table(need_file(table, "the clock-pin table"),
                              ["instance", "internal_w", "switching_w", "leakage_w", "total_w"])
    if set(powers) != set(registers):
        raise SplitError("%s lists %d registers, the netlist has %d" % (table, len(powers), len(registers)))
    return table, powers


def spef_divider(path):
    with open(path) as spef:
        for number, line in enumerate(spef):
            if line.startswith("*DIVIDER"):
                return line.split()[1]
            if number > 50:
                break
    raise SplitError("%s: no *DIVIDER in the header" % path)


# Netlist

def read_cells(path, library):
    try:
        _module, _ports, instances = unit_cells.read_netlist(path)
    except unit_cells.NetlistError as error:
        raise SplitError(str(error))
    names = []
    cells = []
    outputs = []
    inputs = []
    pin_nets = []
    driver = {}
    readers = defaultdict(list)
    for cell, name, pins, line in instances:
        if cell not in library:
            raise SplitError("%s:%d: cell %s of %s is in none of the check's libraries" % (path, line, cell, name))
        index = len(names)
        names.append(name)
        cells.append(library[cell])
        outputs.append([])
        inputs.append([])
        pin_nets.append({})
        for pin, bits in pins.items():
            direction = library[cell].pins.get(pin)
            if direction is None:
                raise SplitError("%s:%d: %s has no pin %s" % (path, line, cell, pin))
            pin_nets[index][pin] = bits
            for net in bits:
                if net is None:
                    continue
                if direction == "output":
                    if net in driver:
                        raise SplitError("%s:%d: net %s has a second driver %s" % (path, line, net, name))
                    driver[net] = index
                    outputs[index].append(net)
                else:
                    readers[net].append(index)
                    inputs[index].append(net)
    return names, cells, outputs, inputs, pin_nets, driver, readers


def clock_network(cells, pin_nets, driver):
    """Buffers, inverters and clock gates between the clock ports and the clock pins."""
    pending = [net for index, cell in enumerate(cells) for pin in cell.clock_pins
               for net in pin_nets[index].get(pin, []) if net is not None]
    tree = set()
    blocked = set()
    while pending:
        net = pending.pop()
        source = driver.get(net)
        if source is None or source in tree:
            continue
        cell = cells[source]
        if cell.buffer:
            follow = cell.inputs
        elif cell.clock_gate:
            follow = cell.clock_pins
        else:
            blocked.add(source)
            continue
        tree.add(source)
        pending.extend(net for pin in follow for net in pin_nets[source].get(pin, []) if net is not None)
    return tree, blocked


def unit_of(name, depth):
    parts = name.split(".")
    return ".".join(parts[:depth]) if len(parts) > depth else None


def place_cells(names, cells, outputs, inputs, driver, readers, depth, own):
    """Share of each unit in every cell, from the named cells around it."""
    share = {}
    for index, name in enumerate(names):
        unit = unit_of(name, depth)
        if unit is None and cells[index].macro:
            unit = name.split(".")[0]
        if unit is None and cells[index].sequential and not cells[index].clock_gate:
            unit = own
        if unit is not None:
            share[index] = {unit: 1.0}

    # Downstream: the mean share of the readers one step nearer to a named cell
    distance = {index: 0 for index in share}
    frontier = list(share)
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
            share[index] = mean_share(share[reader] for reader in nearer)
        frontier = following

    # Upstream: cells that reach only ports take the mean share of their drivers
    frontier = set(share)
    while frontier:
        following = {reader for index in frontier for net in outputs[index] for reader in readers.get(net, ())
                     if reader not in share}
        for index in following:
            sources = {driver[net] for net in inputs[index] if driver.get(net) in share and driver[net] not in following}
            share[index] = mean_share(share[source] for source in sources)
        frontier = {index for index in following if share[index]}
        for index in following:
            if not share[index]:
                del share[index]

    # Left over: tie cells and cells between ports only
    for index in range(len(names)):
        if index not in share:
            share[index] = {own: 1.0}
    return share


def mean_share(shares):
    total = defaultdict(float)
    count = 0
    for item in shares:
        count += 1
        for unit, part in item.items():
            total[unit] += part
    return {unit: part / count for unit, part in total.items()} if count else {}


# Tables

def milliwatts(watts):
    return "%.3f" % (round(watts * 1e3, 3) + 0.0)


def percent(part, whole):
    return "%.1f%%" % (100.0 * part / whole) if whole else "-"


def simple_table(header, rows, left=(0,)):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    def line(row):
        cells = [str(value).ljust(width) if column in left else str(value).rjust(width)
                 for column, (value, width) in enumerate(zip(row, widths))]
        return "  ".join(cells).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def group_of(register):
    bus = register.split("$")[0]
    return re.sub(r"\[\d+\]", "", bus)


def short_cell(name):
    return name.replace("_ASAP7_75t", "")


# Split

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="sign-off run folder of the level")
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--out", help="RST file to write, stdout if not given")
    parser.add_argument("--netlist", help="netlist of the layout, default the run's layout/final.v")
    parser.add_argument("--level-run", action="append", default=[], metavar="DESIGN=FOLDER",
                        help="sign-off run of a lower level placed as a macro, default the run's sibling "
                             "folder named like it with the lower level's design")
    parser.add_argument("--depth", type=int, default=1, help="instance levels that name a unit")
    parser.add_argument("--groups", type=int, default=30, help="register groups listed")
    parser.add_argument("--work", help="folder of the clock-pin session, default next to --out")
    parser.add_argument("--clock-table", help="clock-pin powers of an earlier session on the same run")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    try:
        text = split(args)
    except (SplitError, OSError, ValueError) as error:
        print("power split: FAIL: %s" % error, file=sys.stderr)
        return 1
    if args.out:
        with open(args.out, "w") as out:
            out.write(text)
    else:
        sys.stdout.write(text)
    return 0


def split(args):
    started = time.time()
    run = os.path.abspath(args.run)
    design = LEVELS[args.level]
    power_folder = os.path.join(run, "power")
    instances_path = need_file(os.path.join(power_folder, "instances.tsv"), "the check's instance powers")
    need_file(os.path.join(power_folder, "ports.sdc"), "the check's port loads")
    settings = read_check_script(need_file(os.path.join(power_folder, "power.tcl"), "the check's script"))
    for path in settings["libs"] + [settings["odb"], settings["spef"], settings["annotate"]]:
        need_file(path, "an input of the check's script")
    top, figures = read_report(run)
    if top != design:
        raise SplitError("%s is a run of %s, not of the %s (%s)" % (run, top, args.level, design))
    netlist = need_file(args.netlist or os.path.join(run, "layout", "final.v"), "the layout's netlist")

    # Macros and what the check adds for them
    with open(need_file(os.path.join(REPOSITORY, "designs", design + ".json"), "the design description")) as file:
        macros = set(json.load(file).get("macros", []))
    limits_path = os.path.join(REPOSITORY, "signoff", design + ".limits.toml")
    with open(need_file(limits_path, "the sign-off limits")) as file:
        added_mw = tomllib.loads(file.read()).get("power", {}).get("macro_mw", {})
    given = {}
    for item in args.level_run:
        macro, equals, folder = item.partition("=")
        if not equals or not folder:
            raise SplitError("--level-run takes DESIGN=FOLDER, not %r" % item)
        given[macro] = folder
    level_figures = {}
    for macro in sorted(macros):
        if not os.path.exists(os.path.join(REPOSITORY, "designs", macro + ".json")):
            continue
        folder = given.get(macro) or os.path.join(os.path.dirname(run), os.path.basename(run).replace(design, macro))
        if not os.path.isdir(folder):
            raise SplitError("no sign-off run of %s at %s, name one with --level-run %s=FOLDER" % (macro, folder, macro))
        level_top, level_figures[macro] = read_report(folder)
        if level_top != macro:
            raise SplitError("%s is a run of %s, not of %s" % (folder, level_top, macro))
        level_figures[macro]["folder"] = os.path.abspath(folder)

    library = read_liberty(settings["libs"])
    for macro in macros:
        if macro in library:
            library[macro].macro = True
    power = read_power_table(instances_path, ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"])
    names, cells, outputs, inputs, pin_nets, driver, readers = read_cells(netlist, library)

    # Every netlist instance has a power, and what only the layout holds draws none
    placed = set(names)
    for index, name in enumerate(names):
        if name not in power:
            raise SplitError("%s is in the netlist but not in %s" % (name, instances_path))
        if power[name][0] != cells[index].name:
            raise SplitError("%s is a %s in the netlist and a %s in %s" % (name, cells[index].name, power[name][0], instances_path))
    physical = [name for name in power if name not in placed]
    drawing = [name for name in physical if sum(power[name][1:]) > 0]
    if drawing:
        raise SplitError("%d instances outside the netlist draw power, among them %s" % (len(drawing), drawing[0]))

    # Registers and the clock network
    registers = {}
    for index, cell in enumerate(cells):
        if cell.sequential and not cell.clock_gate and not cell.macro:
            if len(cell.clock_pins) != 1:
                raise SplitError("%s (%s) has %d clock pins" % (names[index], cell.name, len(cell.clock_pins)))
            registers[names[index]] = cell.clock_pins[0]
    tree, blocked = clock_network(cells, pin_nets, driver)
    work = args.work or (os.path.splitext(args.out)[0] + ".work" if args.out else tempfile.mkdtemp(prefix="power_split."))
    os.makedirs(work, exist_ok=True)
    session_started = time.time()
    table, session = clock_pin_powers(args, settings, registers, work)
    session_seconds = time.time() - session_started
    clock_internal = {}
    for name, (internal, _switching, leakage) in session.items():
        if internal > power[name][1] * (1 + 1e-6) + 1e-15:
            raise SplitError("%s: the clock pin alone draws %.3g W, more than the register's %.3g W"
                             % (name, internal, power[name][1]))
        # The leakage depends on the libraries and the pin states only, so it
        # must come out as in the check
        if abs(leakage - power[name][3]) > 0.01 * power[name][3]:
            raise SplitError("%s: leakage %.4g W in %s, %.4g W in the check" % (name, leakage, table, power[name][3]))
        clock_internal[name] = internal

    # Classes
    own = "(%s)" % design
    classes = {key: [0.0] * 4 for key, _label in CLASSES}
    macro_classes = defaultdict(lambda: [0.0] * 4)
    macro_counts = Counter()
    by_index = []
    for index, name in enumerate(names):
        cell = cells[index]
        internal, switching, leakage = power[name][1:]
        parts = {}
        if cell.macro and cell.name in level_figures:
            if internal + switching + leakage > 0:
                raise SplitError("%s counts with its own run, but %s gives it power" % (name, instances_path))
            figure = level_figures[cell.name]
            parts["macros"] = [figure["internal_power_mw"] * 1e-3, figure["switching_power_mw"] * 1e-3,
                               figure["leakage_power_mw"] * 1e-3,
                               (figure["power_mw"] - figure["internal_power_mw"] - figure["switching_power_mw"]
                                - figure["leakage_power_mw"]) * 1e-3]
        elif cell.macro:
            parts["macros"] = [internal, switching, leakage, added_mw.get(cell.name, 0.0) * 1e-3]
        elif cell.clock_gate:
            parts["clock_gates"] = [internal, switching, leakage, 0.0]
        elif index in tree:
            parts["clock_tree"] = [internal, switching, leakage, 0.0]
        elif name in registers:
            clock = clock_internal[name]
            parts["clock_pins"] = [clock, 0.0, 0.0, 0.0]
            parts["register_data"] = [internal - clock, switching, leakage, 0.0]
        elif cell.buffer:
            parts["buffers"] = [internal, switching, leakage, 0.0]
        else:
            parts["logic"] = [internal, switching, leakage, 0.0]
        by_index.append(parts)
        if "macros" in parts:
            macro_classes[cell.name] = [total + value for total, value in zip(macro_classes[cell.name], parts["macros"])]
            macro_counts[cell.name] += 1
        for key, values in parts.items():
            classes[key] = [total + value for total, value in zip(classes[key], values)]

    total = sum(sum(values) for values in classes.values())
    check_total = figures["power_mw"] * 1e-3
    if abs(total - check_total) > TOLERANCE * check_total:
        raise SplitError("the classes add up to %.4f mW, the check's total is %.4f mW" % (total * 1e3, check_total * 1e3))
    macro_total = sum(classes["macros"])
    if abs(macro_total - figures["macro_power_mw"] * 1e-3) > TOLERANCE * max(check_total, 1e-12):
        raise SplitError("the macros add up to %.4f mW, the check counts %.4f mW"
                         % (macro_total * 1e3, figures["macro_power_mw"]))

    # Units
    share = place_cells(names, cells, outputs, inputs, driver, readers, args.depth, own)
    units = defaultdict(lambda: defaultdict(float))
    for index, parts in enumerate(by_index):
        for unit, part in share[index].items():
            row = units[unit]
            row["cells"] += part
            if names[index] in registers:
                row["registers"] += part
            for key, values in parts.items():
                row[key] += part * (values[0] + values[1] + values[3])
                row["leakage"] += part * values[2]
    unit_total = sum(value for row in units.values() for key, value in row.items() if key not in ("cells", "registers"))
    if abs(unit_total - total) > TOLERANCE * total:
        raise SplitError("the units add up to %.4f mW, the classes to %.4f mW" % (unit_total * 1e3, total * 1e3))

    # Register groups
    groups = defaultdict(lambda: {"count": 0, "cells": Counter(), "clock": 0.0, "data": 0.0, "leakage": 0.0})
    cell_of = dict(zip(names, cells))
    for name in registers:
        group = groups[group_of(name)]
        internal, switching, leakage = power[name][1:]
        group["count"] += 1
        group["cells"][short_cell(cell_of[name].name)] += 1
        group["clock"] += clock_internal[name]
        group["data"] += internal - clock_internal[name] + switching
        group["leakage"] += leakage

    # Output
    lines = ["Power split of ``%s``, read from the sign-off run ``%s``." % (design, run), ""]
    lines += [
        "The run's report gives %.3f mW at %s. The classes below, from the powers of ``%s``%s, add up "
        "to %.3f mW."
        % (figures["power_mw"], figures["corner"], os.path.relpath(instances_path, run),
           " and the macros as the check counts them" if macro_counts else "", total * 1e3),
        "",
    ]

    lines += ["By class", "~~~~~~~~", ""]
    header = ["class", "cells", "internal mW", "switching mW", "leakage mW", "added mW", "total mW", "share"]
    counts = Counter(key for parts in by_index for key in parts)
    rows = []
    for key, label in CLASSES:
        if key == "macros":
            for macro, values in sorted(macro_classes.items()):
                rows.append(["%s macros" % macro, macro_counts[macro]] + [milliwatts(value) for value in values]
                            + [milliwatts(sum(values)), percent(sum(values), total)])
            continue
        values = classes[key]
        rows.append([label, counts[key]] + [milliwatts(value) for value in values]
                    + [milliwatts(sum(values)), percent(sum(values), total)])
    sums = [sum(classes[key][kind] for key, _label in CLASSES) for kind in range(4)]
    rows.append(["total", len(names)] + [milliwatts(value) for value in sums] + [milliwatts(total), "100.0%"])
    rows.append(["share", ""] + [percent(value, total) for value in sums] + ["", ""])
    lines += simple_table(header, rows) + [""]
    clock_share = sum(sum(classes[key]) for key in ("clock_tree", "clock_gates", "clock_pins"))
    lines += [
        "The clock network (tree, gates and register clock pins) draws %.3f mW, %s of the total. "
        "The check's own clock group, the cells with a clock on an output, holds %.3f mW."
        % (clock_share * 1e3, percent(clock_share, total), figures["clock_power_mw"]),
        "",
    ]
    if classes["macros"][3] or level_figures:
        notes = []
        for macro, figure in sorted(level_figures.items()):
            notes.append("each %s counts with the %.3f mW of its own run ``%s``, split as that run reports it"
                         % (macro, figure["power_mw"], figure["folder"]))
        for macro, value in sorted(added_mw.items()):
            notes.append("each %s counts with its Liberty power and %.1f mW added by the sign-off limits" % (macro, value))
        lines += [" ".join("In the macros rows, %s." % note if number == 0 else note[0].upper() + note[1:] + "."
                           for number, note in enumerate(notes)), ""]

    lines += ["By unit", "~~~~~~~", ""]
    unit_columns = [key for key, _label in CLASSES if counts[key]]
    short = {"clock_tree": "tree", "clock_gates": "gates", "clock_pins": "clk pins", "register_data": "reg data",
             "logic": "logic", "buffers": "buf/inv", "macros": "macros"}
    header = ["unit", "cells", "flops"] + [short[key] for key in unit_columns] + ["leakage", "total mW", "share"]
    rows = []
    ordered = sorted(units, key=lambda unit: -sum(value for key, value in units[unit].items()
                                                 if key not in ("cells", "registers")))
    for unit in ordered:
        row = units[unit]
        unit_sum = sum(row[key] for key in unit_columns) + row["leakage"]
        rows.append([unit, "%.0f" % row["cells"], "%.0f" % row["registers"]]
                    + [milliwatts(row[key]) for key in unit_columns]
                    + [milliwatts(row["leakage"]), milliwatts(unit_sum), percent(unit_sum, total)])
    rows.append(["total", len(names), len(registers)]
                + [milliwatts(sum(units[unit][key] for unit in units)) for key in unit_columns]
                + [milliwatts(sum(units[unit]["leakage"] for unit in units)), milliwatts(unit_total), "100.0%"])
    lines += simple_table(header, rows) + [""]
    lines += [
        "Columns are in mW, internal and switching power together, with the leakage of all classes in "
        "its own column. A register belongs to the unit named by %s of its instance path, and so does "
        "a macro. Any other cell is shared among the units of the named cells it "
        "feeds: it takes the mean share of the cells one step nearer to them, so a cell feeding "
        "registers of two units gives each half. A cell that feeds only ports takes the mean share of "
        "the cells driving it, and the rest (tie cells, paths from port to port) go to %s. Cells are "
        "counted in the same parts."
        % ("the first level" if args.depth == 1 else "the first %d levels" % args.depth, own),
        "",
    ]

    lines += ["Registers by group", "~~~~~~~~~~~~~~~~~~", ""]
    header = ["group", "flops", "cells", "clk pins mW", "data mW", "leakage mW", "total mW", "uW per flop"]
    rows = []
    ranked = sorted(groups.items(), key=lambda item: -(item[1]["clock"] + item[1]["data"] + item[1]["leakage"]))
    for name, group in ranked[:args.groups]:
        group_sum = group["clock"] + group["data"] + group["leakage"]
        mix = ", ".join("%s %d" % (cell, count) for cell, count in sorted(group["cells"].items(), key=lambda item: -item[1]))
        rows.append([name, group["count"], mix, milliwatts(group["clock"]), milliwatts(group["data"]),
                     milliwatts(group["leakage"]), milliwatts(group_sum), "%.2f" % (group_sum / group["count"] * 1e6)])
    lines += simple_table(header, rows, left=(0, 2)) + [""]
    flops_power = sum(group["clock"] + group["data"] + group["leakage"] for group in groups.values())
    lines += [
        "The %d largest of %d groups are listed. A group is a register's name without its indices and "
        "the suffix after ``$``. Its power is that of its own flops (%d flops, %.3f mW in all groups), "
        "without the logic in front of them."
        % (min(args.groups, len(groups)), len(groups), len(registers), flops_power * 1e3),
        "",
    ]

    lines += ["Method", "~~~~~~", ""]
    lines += [
        "Powers are those of ``power/instances.tsv``. The clock network is traced back from every clock "
        "pin of the registers, clock gates and macros through buffers, inverters and the clock pins of "
        "clock gates (%d cells besides the %d clock gates). %s"
        % (len(tree - {index for index in tree if cells[index].clock_gate}),
           sum(1 for cell in cells if cell.clock_gate),
           "No clock pin is driven by other logic." if not blocked else
           "%d cells of other logic drive clock nets and stay in their class, among them %s."
           % (len(blocked), names[sorted(blocked)[0]])),
        "",
        "A register's clock-pin power is its internal power in a second session of OpenSTA on the same "
        "libraries, database, parasitics, port loads and activities as the check, with the activity of "
        "every register pin other than the clock set to zero and the duty left as annotated. The rest of "
        "its internal power, its switching power (the output net) and its leakage count as register "
        "data. The clock pins' input capacitance is charged by the tree's buffers, so it counts in the "
        "clock tree's switching power. Buffers and inverters are the cells whose one output is their one "
        "input or its inverse.",
        "",
        ("The clock-pin session wrote ``%s`` for %d registers in %.0f s." % (table, len(registers), session_seconds)
         if not args.clock_table else
         "The clock-pin powers of the %d registers were read from ``%s``." % (len(registers), table))
        + " The whole split took %.0f s." % (time.time() - started),
        "",
    ]
    return "\n".join(lines)


if __name__ == "__main__":
    sys.exit(main())
