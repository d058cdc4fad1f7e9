#!/usr/bin/env python3
"""Corner order of a block's timing views.

The top times each tile by the tile's timing views, one for each corner. A
view written in a session with several corners loaded can carry the slow
corner's clock-to-output delays in the fast view, which hides hold misses at
the top. This check reads the views of the corners given, slowest first, and
requires for every clock-to-output arc (an output pin's timing group of type
rising_edge or falling_edge) that each delay table's smallest entry falls
from corner to corner by at least --min-step (a share of the slower value).

It fails when a view cannot be read, holds no such arc, or lists other arcs
than the first view, and on each arc out of order.
"""

import argparse
import re
import sys

CLOCK_EDGES = {"rising_edge", "falling_edge"}


def groups(text):
    """Yield (name, argument, body) of each top-level group in text."""
    position = 0
    pattern = re.compile(r'([A-Za-z_][\w]*)\s*\(([^)]*)\)\s*\{')
    while True:
        match = pattern.search(text, position)
        if not match:
            return
        depth = 1
        index = match.end()
        while depth:
            if index >= len(text):
                raise ValueError(f"unclosed group {match.group(1)}({match.group(2)})")
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        yield match.group(1), match.group(2).strip().strip('"'), text[match.end():index - 1]
        position = index


def attribute(body, name):
    match = re.search(r'\b%s\s*:\s*"?([^";]+)"?\s*;' % name, body)
    return match.group(1).strip() if match else None


def smallest(table_body):
    match = re.search(r'values\s*\((.*?)\)\s*;', table_body, re.S)
    if not match:
        raise ValueError("a delay table without values")
    numbers = [float(value) for value in re.findall(r'-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?', match.group(1))]
    if not numbers:
        raise ValueError("a delay table with no number")
    return min(numbers)


def clock_to_output(path):
    """Arcs of a view: (pin, related pin, timing type, table, n-th) -> smallest delay."""
    with open(path) as handle:
        text = re.sub(r'/\*.*?\*/', '', handle.read(), flags=re.S)
    arcs = {}
    library = list(groups(text))
    if len(library) != 1 or library[0][0] != "library":
        raise ValueError("no single library group")
    for kind, name, body in groups(library[0][2]):
        if kind != "cell":
            continue
        for pin_kind, pin, pin_body in groups(body):
            if pin_kind not in ("pin", "bus"):
                continue
            pins = [(pin, pin_body)]
            if pin_kind == "bus":
                pins = [(f"{pin}/{bit}", bit_body) for bit_kind, bit, bit_body in groups(pin_body) if bit_kind == "pin"]
            for pin_name, body_of_pin in pins:
                if attribute(body_of_pin, "direction") != "output":
                    continue
                seen = {}
                for timing_kind, _, timing_body in groups(body_of_pin):
                    if timing_kind != "timing":
                        continue
                    edge = attribute(timing_body, "timing_type")
                    if edge not in CLOCK_EDGES:
                        continue
                    related = attribute(timing_body, "related_pin")
                    for table_kind, _, table_body in groups(timing_body):
                        if table_kind not in ("cell_rise", "cell_fall"):
                            continue
                        key = (pin_name, related, edge, table_kind)
                        seen[key] = seen.get(key, 0) + 1
                        arcs[key + (seen[key],)] = smallest(table_body)
    return arcs


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("views", nargs="+", metavar="CORNER=LIB", help="views, slowest corner first")
    parser.add_argument("--min-step", type=float, default=0.05,
                        help="least fall of each arc's delay from one corner to the next, as a share")
    args = parser.parse_args()
    if len(args.views) < 2:
        sys.exit("views: at least two corners are needed")

    corners = []
    for entry in args.views:
        corner, _, path = entry.partition("=")
        try:
            arcs = clock_to_output(path)
        except (OSError, ValueError) as error:
            sys.exit(f"views: FAIL cannot read {path}: {error}")
        if not arcs:
            sys.exit(f"views: FAIL {path} has no clock-to-output arc")
        corners.append((corner, path, arcs))
        print(f"views: {corner} {len(arcs)} clock-to-output delay tables in {path}")

    failures = 0
    first_corner, _, first = corners[0]
    for corner, path, arcs in corners[1:]:
        if set(arcs) != set(first):
            missing = sorted(set(first) ^ set(arcs))
            print(f"views: FAIL {corner} and {first_corner} list other arcs, such as {missing[0]}")
            failures += 1
    for (slow, _, slow_arcs), (fast, _, fast_arcs) in zip(corners, corners[1:]):
        ratios = []
        for key, slow_delay in slow_arcs.items():
            if key not in fast_arcs:
                continue
            fast_delay = fast_arcs[key]
            ratios.append((fast_delay / slow_delay if slow_delay > 0 else float("inf"), key, slow_delay, fast_delay))
        worst = max(ratios)
        out_of_order = [entry for entry in ratios if entry[0] > 1.0 - args.min_step]
        print(f"views: {fast} against {slow}: {len(ratios)} arcs, largest ratio {worst[0]:.3f} "
              f"({worst[1][0]} from {worst[1][1]}, {worst[1][3]}: {worst[3]:.2f} against {worst[2]:.2f})")
        for ratio, key, slow_delay, fast_delay in out_of_order[:10]:
            print(f"views: FAIL {key[0]} from {key[1]} {key[3]}: {fast} {fast_delay:.2f} not under "
                  f"{1.0 - args.min_step:.2f} x {slow} {slow_delay:.2f}")
        failures += len(out_of_order)
    if failures:
        print(f"views: FAIL {failures} arcs or lists out of order")
        sys.exit(1)
    print("views: PASS")


if __name__ == "__main__":
    main()
