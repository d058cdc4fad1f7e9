#!/usr/bin/env python3
"""Copy of a gate netlist with one scan chain fault planted."""

import argparse
import re


def instance_span(text, name):
    """Start and end of the statement that instantiates name."""
    written = "\\" + name if re.search(r"[^A-Za-z0-9_]", name) else name
    found = list(re.finditer(r"^ *[A-Za-z_][A-Za-z0-9_]* +" + re.escape(written) + r" +\(", text, flags=re.M))
    if len(found) != 1:
        raise SystemExit("scan fault: instance %s found %d times" % (name, len(found)))
    start = found[0].start()
    return start, text.index(");", start) + 2


def pin(text, name, pin_name="SI"):
    start, end = instance_span(text, name)
    match = re.compile(r"\.%s\(([^()]*)\)" % pin_name).search(text, start, end)
    if not match:
        raise SystemExit("scan fault: %s has no %s pin" % (name, pin_name))
    return match


def connect(text, name, net, pin_name="SI"):
    match = pin(text, name, pin_name)
    return text[:match.start(1)] + net + text[match.end(1):]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--order", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("fault", choices=["cross", "drop", "gate"],
                        help="cross: two flops swap their SI nets; drop: the flop after P reads the SI net of "
                        "flop P, which drops out of the chain; gate: a clock gate's test enable is tied low")
    parser.add_argument("place", nargs="+", help="cross: A PA B PB; drop: chain P; gate: instance")
    args = parser.parse_args()

    chains = {}
    for line in open(args.order):
        words = line.split()
        if words:
            chains[int(words[0])] = words[1:]
    text = open(args.netlist).read()
    place = [int(word) if word.isdigit() else word for word in args.place]

    if args.fault == "cross":
        first = chains[place[0]][place[1]]
        second = chains[place[2]][place[3]]
        first_net = pin(text, first).group(1)
        second_net = pin(text, second).group(1)
        text = connect(text, first, second_net)
        text = connect(text, second, first_net)
        print("scan fault: %s and %s swap SI nets (%s, %s)" % (first, second, first_net, second_net))
    elif args.fault == "gate":
        net = pin(text, place[0], "SE").group(1)
        text = connect(text, place[0], "1'b0", "SE")
        print("scan fault: the test enable of %s is tied low instead of %s" % (place[0], net))
    else:
        dropped = chains[place[0]][place[1]]
        following = chains[place[0]][place[1] + 1]
        net = pin(text, dropped).group(1)
        text = connect(text, following, net)
        print("scan fault: %s takes the SI net %s of %s, which drops out" % (following, net, dropped))

    with open(args.out, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
