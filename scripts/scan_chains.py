#!/usr/bin/env python3
"""Scan chains of a gate netlist, traced from each scan_in to its scan_out."""

import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\],;.:#=]")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"^\s*`.*$", " ", text, flags=re.M)
    text = re.sub(r"\bprimitive\b.*?\bendprimitive\b", " ", text, flags=re.S)
    text = re.sub(r"\bspecify\b.*?\bendspecify\b", " ", text, flags=re.S)
    return TOKEN.findall(text)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # port bit -> direction
        self.widths = {}       # bus name -> (msb, lsb)
        self.instances = []    # (cell, name, {pin bit: net})
        self.aliases = []      # (left net, right net) of assign statements
        self.body = []         # gate primitives of a cell model, as names


def clean(name):
    return name[1:] if name.startswith("\\") else name


def parse(text, modules, models=False):
    """Modules of a netlist, or of cell models when models is set."""
    words = tokens(text)
    position = 0

    def statement():
        nonlocal position
        start = position
        while words[position] != ";":
            position += 1
        position += 1
        return words[start:position - 1]

    while position < len(words):
        if words[position] != "module":
            position += 1
            continue
        module = Module(words[position + 1])
        statement()
        while words[position] != "endmodule":
            parts = statement()
            if not parts:
                continue
            head = parts[0]
            if head in ("input", "output", "inout"):
                declare(module, parts)
            elif head in ("wire", "reg", "supply0", "supply1", "tri"):
                declare(module, parts, port=False)
            elif head == "assign":
                equal = parts.index("=")
                module.aliases.append((net_bits(module, parts[1:equal]), net_bits(module, parts[equal + 1:])))
            elif models:
                module.body.append(head)
            else:
                instance(module, parts)
        position += 1
        modules[module.name] = module
    return modules


def declare(module, parts, port=True):
    rest = parts[1:]
    width = None
    if rest and rest[0] in ("wire", "reg"):
        rest = rest[1:]
    if rest and rest[0] == "[":
        width = (int(rest[1]), int(rest[3]))
        rest = rest[5:]
    for name in (clean(word) for word in rest if word != ","):
        if width:
            module.widths[name] = width
        if port:
            for bit in bits_of(name, width):
                module.ports[bit] = parts[0]


def bits_of(name, width):
    if width is None:
        return [name]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]


def net_bits(module, words):
    """Bits of a connection, most significant first."""
    bits = []
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("{", "}", ","):
            index += 1
            continue
        if re.match(r"\d+'", word):
            size, value = word.split("'")
            digits = bin(int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[value[0].lower()]))[2:]
            bits += ["1'b" + digit for digit in digits.zfill(int(size))[-int(size):]]
            index += 1
            continue
        name = clean(word)
        if index + 1 < len(words) and words[index + 1] == "[":
            if words[index + 3] == ":":
                bits += bits_of(name, (int(words[index + 2]), int(words[index + 4])))
                index += 6
            else:
                bits.append("%s[%s]" % (name, words[index + 2]))
                index += 4
            continue
        bits += bits_of(name, module.widths.get(name))
        index += 1
    return bits


def instance(module, parts):
    cell, name = parts[0], clean(parts[1])
    pins = {}
    index = 3
    while index < len(parts):
        if parts[index] == ".":
            pin = clean(parts[index + 1])
            depth = 0
            start = index + 3
            end = start
            while True:
                if parts[end] == "(":
                    depth += 1
                elif parts[end] == ")":
                    if depth == 0:
                        break
                    depth -= 1
                end += 1
            pins[pin] = net_bits(module, parts[start:end])
            index = end + 1
        else:
            index += 1
    module.instances.append((cell, name, pins))


class Netlist:
    """One module with its nets resolved to drivers and loads."""

    def __init__(self, module, modules, cells, black_boxes):
        self.black_boxes = black_boxes
        self.module = module
        self.modules = modules
        self.cells = cells
        self.root = {}
        for left, right in module.aliases:
            for a, b in zip(left, right):
                self.root[self.find(a)] = self.find(b)
        self.loads = {}
        self.driver = {}
        for cell, name, pins in module.instances:
            for pin, nets in pins.items():
                for bit, net in zip(self.pin_bits(cell, pin, len(nets)), nets):
                    net = self.find(net)
                    if self.direction(cell, bit) == "output":
                        self.driver[net] = (cell, name, bit)
                    else:
                        self.loads.setdefault(net, []).append((cell, name, bit))
        self.by_name = {name: (cell, pins) for cell, name, pins in module.instances}

    def find(self, net):
        while net in self.root:
            net = self.root[net]
        return net

    def pin_bits(self, cell, pin, count):
        if cell in self.modules:
            return bits_of(pin, self.modules[cell].widths.get(pin))
        return [pin] if count == 1 else ["%s[%d]" % (pin, count - 1 - k) for k in range(count)]

    def direction(self, cell, bit):
        if cell in self.black_boxes:
            return "input"
        model = self.modules.get(cell) or self.cells.get(cell)
        if model is None:
            raise SystemExit("scan chains: no model or module for cell %s" % cell)
        if bit not in model.ports:
            raise SystemExit("scan chains: %s has no pin %s" % (cell, bit))
        return model.ports[bit]

    def pin_net(self, name, bit):
        cell, pins = self.by_name[name]
        for pin, nets in pins.items():
            for pin_bit, net in zip(self.pin_bits(cell, pin, len(nets)), nets):
                if pin_bit == bit:
                    return self.find(net)
        return None

    def kind(self, cell):
        """scan, buffer, inverter, gate (a clock gate), block (a module) or other."""
        if cell in self.modules:
            return "block"
        if cell in self.black_boxes:
            return "other"
        model = self.cells[cell]
        pins = set(model.ports)
        if {"SI", "SE", "QN", "CLK"} <= pins:
            return "scan"
        if {"GCLK", "CLK", "ENA"} <= pins:
            return "gate"
        if len(pins) == 2 and model.body in (["buf"], ["not"]):
            return "buffer" if model.body == ["buf"] else "inverter"
        return "other"

    def source(self, net):
        """Input port behind a net, through buffers and clock gates. A clock
        gate whose test enable does not come from scan_en is named instead."""
        for _ in range(1000):
            net = self.find(net)
            if self.module.ports.get(net) == "input":
                return net
            if net not in self.driver:
                return None
            cell, name, _pin = self.driver[net]
            kind = self.kind(cell)
            if kind == "buffer":
                net = self.pin_net(name, "A")
            elif kind == "gate":
                if self.source(self.pin_net(name, "SE")) != "scan_en":
                    return "%s without test enable" % name
                net = self.pin_net(name, "CLK")
            else:
                return None
        return None

    def outer_source(self, name, port):
        """Source in this module of a port of instance name."""
        if port is None or " " in port:
            return port
        net = self.pin_net(name, port)
        return self.source(net) if net else None


class Chain:
    def __init__(self):
        self.flops = 0
        self.names = []
        self.inversions = 0
        self.clocks = set()
        self.enables = set()
        self.end = None
        self.fault = None


def follow(netlists, top, net, chain, prefix=""):
    """Follow a chain from a net of module top to an output port of it."""
    netlist = netlists[top]
    visited = set()
    for _ in range(1000000):
        net = netlist.find(net)
        steps = []
        frontier = [(net, 0)]
        while frontier:
            current, inversions = frontier.pop()
            if netlist.module.ports.get(current) == "output" and current.startswith("scan_out["):
                steps.append(("port", current, inversions))
            for cell, name, pin in netlist.loads.get(current, []):
                kind = netlist.kind(cell)
                if kind == "scan" and pin == "SI":
                    steps.append(("flop", name, inversions))
                elif kind in ("buffer", "inverter"):
                    frontier.append((netlist.pin_net(name, "Y"), inversions + (kind == "inverter")))
                elif kind == "block" and pin.startswith("scan_in["):
                    steps.append(("block", (cell, name, pin), inversions))
        if not steps:
            chain.fault = "open after %d flops at net %s" % (chain.flops, net)
            return
        if len(steps) > 1:
            chain.fault = "forks %d ways after %d flops at net %s" % (len(steps), chain.flops, net)
            return
        step, where, inversions = steps[0]
        chain.inversions += inversions
        if step == "port":
            chain.end = where
            return
        if step == "flop":
            chain.names.append(prefix + where)
            chain.flops += 1
            chain.inversions += 1
            if where in visited:
                chain.fault = "loops back to flop %s" % where
                return
            visited.add(where)
            chain.clocks.add(netlist.source(netlist.pin_net(where, "CLK")))
            chain.enables.add(netlist.source(netlist.pin_net(where, "SE")))
            net = netlist.pin_net(where, "QN")
            if net is None:
                chain.fault = "flop %s has no QN net" % where
                return
            continue
        cell, name, pin = where
        inner = Chain()
        follow(netlists, cell, pin, inner, prefix + name + "/")
        if inner.fault:
            chain.fault = "in %s: %s" % (name, inner.fault)
            return
        chain.flops += inner.flops
        chain.names += inner.names
        chain.inversions += inner.inversions
        chain.clocks |= {netlist.outer_source(name, clock) for clock in inner.clocks}
        chain.enables |= {netlist.outer_source(name, enable) for enable in inner.enables}
        net = netlist.pin_net(name, inner.end)
        if net is None:
            chain.fault = "%s pin %s is not connected" % (name, inner.end)
            return
    chain.fault = "no end after %d flops" % chain.flops


def stitch_lengths(path):
    lengths = {}
    with open(path) as log:
        for line in log:
            match = re.match(r"stitch: chain (\d+), (\d+) flops", line)
            if match:
                lengths[int(match.group(1))] = int(match.group(2))
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="gate netlist, once a file")
    parser.add_argument("--models", action="append", required=True, help="cell models, once a file")
    parser.add_argument("--black-box", action="append", default=[],
                        help="macro whose pins are all taken as inputs, once a name")
    parser.add_argument("--clocks", required=True, help="clock port of each chain, comma separated")
    parser.add_argument("--stitch-log", help="placement log whose stitch lines give each chain's length")
    parser.add_argument("--plusargs", required=True, help="plusargs file written for the testbench")
    parser.add_argument("--order", help="file written with the flops of each chain from scan_in on")
    args = parser.parse_args()

    # A chain that misses its own scan_out, forks, loops, mixes clocks or
    # takes a scan enable other than scan_en gets length -1, which the
    # testbench fails
    cells = {}
    for path in args.models:
        parse(open(path).read(), cells, models=True)
    # LVT cells behave as their RVT twins
    for name in list(cells):
        if name.endswith("_ASAP7_75t_R"):
            cells.setdefault(name[:-1] + "L", cells[name])
    modules = {}
    for path in args.netlist:
        parse(open(path).read(), modules)
    if args.top not in modules:
        raise SystemExit("scan chains: no module %s" % args.top)
    netlists = {name: Netlist(module, modules, cells, set(args.black_box)) for name, module in modules.items()}

    clocks = args.clocks.split(",")
    expected = stitch_lengths(args.stitch_log) if args.stitch_log else {}
    if args.stitch_log and len(expected) != len(clocks):
        raise SystemExit("scan chains: %d stitch lines in %s, %d chains" % (len(expected), args.stitch_log, len(clocks)))
    plusargs = ["+chains=%d" % len(clocks)]
    broken = 0
    order = []
    for index, clock in enumerate(clocks):
        chain = Chain()
        start = "scan_in[%d]" % index
        if netlists[args.top].module.ports.get(start) != "input":
            chain.fault = "no port %s" % start
        else:
            follow(netlists, args.top, start, chain)
        if not chain.fault and chain.end != "scan_out[%d]" % index:
            chain.fault = "ends at %s after %d flops" % (chain.end, chain.flops)
        if not chain.fault and chain.flops == 0:
            chain.fault = "no flops"
        if not chain.fault and chain.clocks != {clock}:
            chain.fault = "clocks %s, not %s" % (",".join(sorted(str(c) for c in chain.clocks)), clock)
        if not chain.fault and chain.enables != {"scan_en"}:
            chain.fault = "scan enables from %s" % ",".join(sorted(str(e) for e in chain.enables))
        if not chain.fault and index in expected and expected[index] != chain.flops:
            chain.fault = "%d flops, the stitch log has %d" % (chain.flops, expected[index])
        if chain.fault:
            broken += 1
            print("trace: chain %d %s BROKEN %s" % (index, clock, chain.fault))
            plusargs += ["+length_%d=-1" % index, "+invert_%d=0" % index]
        else:
            parity = chain.inversions % 2
            print("trace: chain %d %s %d flops %s" % (index, clock, chain.flops,
                                                       "inverted" if parity else "not inverted"))
            plusargs += ["+length_%d=%d" % (index, chain.flops), "+invert_%d=%d" % (index, parity)]
        plusargs.append("+clock_%d=%d" % (index, 0 if clock == "clk_core" else 1))
        order.append(" ".join([str(index)] + chain.names))
    with open(args.plusargs, "w") as out:
        out.write(" ".join(plusargs) + "\n")
    if args.order:
        with open(args.order, "w") as out:
            out.write("\n".join(order) + "\n")
    print("trace: %d of %d chains traced" % (len(clocks) - broken, len(clocks)))


if __name__ == "__main__":
    sys.exit(main())
