"""Table of the changed nets' worst slack before and after the ECO."""

import argparse
import sys


def read(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"paths: unreadable line in {path}: {line.strip()}")
            values[fields[0]] = [None if value == "-" else float(value) for value in fields[1:]]
    return values


def worst(values):
    known = [value for value in values if value is not None]
    return min(known) if known else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--nets", required=True)
    arguments = parser.parse_args()
    with open(arguments.nets) as handle:
        nets = [line.split()[0] for line in handle if line.strip()]

    columns = []
    for mode in ("func", "shift"):
        for check, index in (("setup", 0), ("hold", 1)):
            for layout in ("release_1.2", "eco"):
                runs = [read(f"{arguments.folder}/{layout}_{mode}_{corner}.txt") for corner in ("SS", "FF")]
                columns.append((f"{mode} {check} {layout.replace('_', ' ')}", runs, index))

    width = max(len(net) for net in nets) + 4
    header = ["net"] + [name for name, _, _ in columns]
    print("   ".join(["=" * width] + ["=" * max(len(name), 8) for name in header[1:]]))
    print("   ".join([header[0].ljust(width)] + [name.ljust(max(len(name), 8)) for name in header[1:]]))
    print("   ".join(["=" * width] + ["=" * max(len(name), 8) for name in header[1:]]))
    worst_after = None
    for net in nets:
        cells = [f"``{net}``".ljust(width)]
        for name, runs, index in columns:
            value = worst(run[net][index] for run in runs if net in run)
            cells.append(("-" if value is None else f"{value:+.1f}").ljust(max(len(name), 8)))
            if "eco" in name and value is not None:
                worst_after = value if worst_after is None else min(worst_after, value)
        print("   ".join(cells))
    print("   ".join(["=" * width] + ["=" * max(len(name), 8) for name in header[1:]]))
    if worst_after is None or worst_after < 0:
        sys.exit(f"paths: worst slack after the ECO is {worst_after}")


if __name__ == "__main__":
    main()
