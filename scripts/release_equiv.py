#!/usr/bin/env python3
"""Registers and units of two releases of one level, and their cut for the equivalence proof."""

import argparse
import os
import re
import sys
from collections import defaultdict

RELEASES = ("old", "new")

BOX_HEADER = re.compile(r"module\s+(\S+)\s*\(")
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)\s*$")
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*$", re.S)
REGISTER_CELL = re.compile(r"^\s*\\\$[a-z]*(dff|dlatch)[a-z]*\s")
DECLARATION_OR_WIRE = re.compile(r"^\s*(input|output|inout|wire|reg)\s")
NAME = re.compile(r"\\\S+|(?<![\w$'.])[A-Za-z_][A-Za-z0-9_$]*")
INDEX = re.compile(r"\[\d+\]")
WIRE = re.compile(r"^\s*(?:wire|reg)\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*$")
PART = re.compile(r"^(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*(?:\[(\d+)(?::(\d+))?\])?$")


def clean(name):
    return name.strip()[1:].strip() if name.strip().startswith("\\") else name.strip()


def statements(text):
    """The statements of a flat netlist, split at the semicolons."""
    return text.split(";")


def read_boxes(path):
    """Ports of each black box: {module: {pin: (direction, width)}}."""
    boxes = {}
    module = None
    with open(path) as source:
        text = source.read()
    text = re.sub(r"//[^\n]*", "", text)
    for statement in statements(text):
        header = BOX_HEADER.search(statement)
        if header and "endmodule" not in statement.split("module")[0]:
            module = clean(header.group(1))
            boxes[module] = {}
            continue
        if module is None:
            continue
        declaration = DECLARATION.match(statement.replace("endmodule", ""))
        if declaration:
            direction, msb, lsb, pin = declaration.groups()
            width = abs(int(msb) - int(lsb)) + 1 if msb is not None else 1
            boxes[module][clean(pin)] = (direction, width)
    return boxes


def connections(body):
    """Pin connections of an instance: {pin: expression}."""
    pins = {}
    position = 0
    while True:
        start = body.find(".", position)
        if start < 0:
            return pins
        opening = body.index("(", start)
        pin = clean(body[start + 1:opening])
        depth = 0
        for index in range(opening, len(body)):
            if body[index] == "(":
                depth += 1
            elif body[index] == ")":
                depth -= 1
                if depth == 0:
                    break
        pins[pin] = body[opening + 1:index].strip()
        position = index + 1


def instances(text, modules):
    """Instances of the given modules: [(statement index, module, instance, pins)]."""
    found = []
    for number, statement in enumerate(statements(text)):
        match = INSTANCE.match(statement)
        if match and clean(match.group(1)) in modules:
            found.append((number, clean(match.group(1)), clean(match.group(2)), connections(match.group(3))))
    return found


def registers(text):
    """Register buses of a flat reference: {name: bits}."""
    declared = {}
    for statement in statements(text):
        wire = WIRE.match(statement)
        if wire:
            msb, lsb, name = wire.groups()
            declared[clean(name)] = abs(int(msb) - int(lsb)) + 1 if msb is not None else 1
    found = defaultdict(int)
    for statement in statements(text):
        if not REGISTER_CELL.match(statement):
            continue
        for item in connections(statement).get("Q", "").strip("{} ").split(","):
            part = PART.match(item.strip())
            if not part:
                continue
            name, msb, lsb = clean(part.group(1)), part.group(2), part.group(3)
            if msb is None:
                found[name] += declared.get(name, 1)
            else:
                found[name] += abs(int(msb) - int(lsb if lsb is not None else msb)) + 1
    return dict(found)


def base_modules(path):
    """Modules of the boxes that stand for one set of parameters: {box: module}."""
    return dict(re.findall(r"^// (\S+): (\S+) #\(", read(path), flags=re.M))


def unit_of(register):
    return register.split(".", 1)[0] if "." in register else None


def read(path):
    with open(path) as source:
        return source.read()


def plan(arguments):
    folders = {"old": arguments.old, "new": arguments.new}
    kept = set(arguments.keep)
    boxes = {side: read_boxes(os.path.join(folders[side], "units.v.boxes")) for side in RELEASES}
    units = {}
    for side in RELEASES:
        units[side] = {instance: module for _number, module, instance, _pins
                       in instances(read(os.path.join(folders[side], "units.v")), set(boxes[side]))}
    held = {side: registers(read(os.path.join(folders[side], "flat.v"))) for side in RELEASES}
    for side in RELEASES:
        if not units[side] or not held[side]:
            sys.exit("release_equiv: no units or no registers in the references of %s" % folders[side])

    # Kept boxes must have the same ports on both sides
    for module in sorted(kept):
        if boxes["old"].get(module) != boxes["new"].get(module):
            sys.exit("release_equiv: the ports of %s differ between the releases" % module)

    # Units whose module, ports or registers differ
    reasons = {}
    for instance in sorted(set(units["old"]) | set(units["new"])):
        module_old, module_new = units["old"].get(instance), units["new"].get(instance)
        if module_old in kept or module_new in kept:
            continue
        if module_old is None or module_new is None:
            reasons[instance] = "in release %s only" % (arguments.new_name if module_old is None else arguments.old_name)
        elif module_old != module_new:
            reasons[instance] = "module %s became %s" % (module_old, module_new)
        elif boxes["old"][module_old] != boxes["new"][module_new]:
            changed = sorted(set(boxes["old"][module_old].items()) ^ set(boxes["new"][module_new].items()))
            reasons[instance] = "ports differ: %s" % ", ".join(sorted({pin for pin, _ in changed}))
    unmatched = {}
    for name in sorted(set(held["old"]) | set(held["new"])):
        width_old, width_new = held["old"].get(name), held["new"].get(name)
        if width_old != width_new:
            unmatched[name] = (width_old, width_new)
            unit = unit_of(name)
            if unit in units["old"] or unit in units["new"]:
                reasons.setdefault(unit, "registers differ")

    # A box stands for every instance of its module, so each of them is cut
    base = {side: base_modules(os.path.join(folders[side], "units.v.boxes")) for side in RELEASES}
    cut = {side: sorted({base[side].get(units[side][instance], units[side][instance])
                         for instance in reasons if instance in units[side]}) for side in RELEASES}
    for side in RELEASES:
        for instance, module in units[side].items():
            if base[side].get(module, module) in cut[side]:
                reasons.setdefault(instance, "another instance of %s is cut" % base[side].get(module, module))
    listed = {}
    for name in sorted(set(held["old"]) | set(held["new"])):
        if name in unmatched or unit_of(name) in reasons:
            listed[name] = (held["old"].get(name), held["new"].get(name))

    for side in RELEASES:
        with open(os.path.join(arguments.out, "cut_%s.txt" % side), "w") as out:
            out.write("".join(module + "\n" for module in cut[side]))

    lines = ["%s: %d register buses outside the proof" % (arguments.top, len(listed))]
    for instance in sorted(reasons):
        lines.append("  unit %s cut (%s)" % (instance, reasons[instance]))
    groups = defaultdict(list)
    for name, widths in listed.items():
        groups[INDEX.sub("[*]", name)].append(widths)
    width_column = max([len(group) for group in groups] + [8])
    for group in sorted(groups):
        counts = []
        for label, index in ((arguments.old_name, 0), (arguments.new_name, 1)):
            widths = [pair[index] for pair in groups[group] if pair[index] is not None]
            counts.append("%s: %s" % (label, "%d x %d bits" % (len(widths), widths[0]) if widths and len(set(widths)) == 1
                                      else "%d bits" % sum(widths) if widths else "none"))
        lines.append("  %-*s  %s" % (width_column, group, "   ".join(counts)))
    with open(os.path.join(arguments.out, "registers.txt"), "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))


def cut(arguments):
    """Turns the pins of the cut boxes into ports: their outputs into free inputs, their inputs into outputs."""
    modules = set(arguments.modules)
    for path in (arguments.boxes, arguments.old_boxes, arguments.new_boxes):
        modules |= {box for box, module in base_modules(path).items() if module in modules}
    boxes = {side: read_boxes(path) for side, path in (("old", arguments.old_boxes), ("new", arguments.new_boxes))}
    sources = {"old": arguments.reference, "new": arguments.netlist}
    texts = {side: read(sources[side]) for side in RELEASES}
    outputs = {"old": arguments.reference_out, "new": arguments.netlist_out}
    found = {side: instances(texts[side], modules) for side in RELEASES}
    for side in RELEASES:
        if modules and not found[side]:
            sys.exit("release_equiv: no instance of %s in %s" % (" ".join(sorted(modules)), sources[side]))
    pins = {}
    for side in RELEASES:
        pins[side] = {(instance, pin): boxes[side][module][pin]
                      for _number, module, instance, connected in found[side] for pin in connected
                      if pin in boxes[side].get(module, {})}
    common = {key for key in pins["old"] if pins["new"].get(key) == pins["old"][key]}

    # Nets from one cut box to another that nothing else reads stay inside the cut
    inside = {}
    for side in RELEASES:
        cut_numbers = {number for number, _module, _instance, _pins in found[side]}
        rest = set()
        for number, statement in enumerate(statements(texts[side])):
            if number not in cut_numbers and not DECLARATION_OR_WIRE.match(statement):
                rest.update(clean(name) for name in NAME.findall(statement))
        inside[side] = set()
        for _number, _module, instance, connected in found[side]:
            for pin, expression in connected.items():
                items = [PART.match(item.strip()) for item in expression.strip("{} ").split(",")]
                if all(items) and not any(clean(item.group(1)) in rest for item in items):
                    inside[side].add((instance, pin))
    common -= inside["old"] & inside["new"]

    # An output of one release only that the rest reads would leave that net undriven
    for side in RELEASES:
        for key, (direction, _width) in pins[side].items():
            if key not in common and key not in inside[side] and direction == "output":
                sys.exit("release_equiv: %s.%s drives the rest of the level in one release only" % key)

    for side in RELEASES:
        parts = statements(texts[side])
        ports, body = [], []
        for number, _module, instance, connected in found[side]:
            parts[number] = "\n  // cut %s" % instance
            for pin, expression in sorted(connected.items()):
                if (instance, pin) not in common or not expression:
                    continue
                direction, width = pins[side][(instance, pin)]
                port = re.sub(r"[^A-Za-z0-9_]", "_", "%s__%s" % (instance, pin))
                ports.append(port)
                bus = "[%d:0] " % (width - 1) if width > 1 else ""
                if direction == "output":
                    body.append("  input %s%s;\n  assign %s = %s ;\n" % (bus, port, expression, port))
                else:
                    body.append("  output %s%s;\n  assign %s = %s ;\n" % (bus, port, port, expression))
        text = ";".join(parts)
        if ports:
            header = BOX_HEADER.search(text)
            text = text[:header.end()] + "".join(port + ", " for port in ports) + text[header.end():]
            end = text.index("endmodule", header.end())
            text = text[:end] + "".join(body) + text[end:]
        with open(outputs[side], "w") as out:
            out.write(text)
    with open(arguments.boxes_out, "w") as out:
        out.write(strip_boxes(read(arguments.boxes), modules))
    print("cut: %d pins in both releases, %d pins of one release only"
          % (len(common), len(set(pins["old"]) ^ set(pins["new"]))))


def strip_boxes(text, modules):
    for module in modules:
        text = re.sub(r"(\(\* blackbox \*\)\s*)?module\s+%s\s*\(.*?endmodule\s*" % re.escape(module), "", text, flags=re.S)
    return text


def modules(arguments):
    names = []
    for path in arguments.files:
        names += re.findall(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)", read(path), flags=re.M)
    print(" ".join(name for name in names if name not in arguments.exclude))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    listing = commands.add_parser("modules", help="modules that the sources declare")
    listing.add_argument("--exclude", action="append", default=[])
    listing.add_argument("files", nargs="+")
    listing.set_defaults(run=modules)

    planning = commands.add_parser("plan", help="units to cut and registers without a counterpart")
    planning.add_argument("--top", required=True)
    planning.add_argument("--old", required=True, help="folder of the old release's references")
    planning.add_argument("--new", required=True)
    planning.add_argument("--old-name", default="old")
    planning.add_argument("--new-name", default="new")
    planning.add_argument("--keep", nargs="*", default=[], help="black boxes of both releases")
    planning.add_argument("--out", required=True)
    planning.set_defaults(run=plan)

    cutting = commands.add_parser("cut", help="ports in place of the cut boxes")
    cutting.add_argument("--reference", required=True)
    cutting.add_argument("--netlist", required=True)
    cutting.add_argument("--boxes", required=True, help="black boxes of the reference")
    cutting.add_argument("--old-boxes", required=True)
    cutting.add_argument("--new-boxes", required=True)
    cutting.add_argument("--reference-out", required=True)
    cutting.add_argument("--netlist-out", required=True)
    cutting.add_argument("--boxes-out", required=True)
    cutting.add_argument("modules", nargs="*")
    cutting.set_defaults(run=cut)

    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
