#!/usr/bin/env python3
"""Inputs of the placed top's power and drop check (scripts/placed_power.tcl).

Writes into --out:
- VDD.csv and VSS.csv, the drop analysis's sources: one line a feed point of
  the top's power sources ([power] sources.NET: layer, x and y in um), as x,
  y, size and volts. Each point is a square as wide as the strap under it.
- settings.tcl: the power that each tile is counted with (the tile
  configuration's power_mw goal), and the power that the top's limits add to
  each instance of a macro ([power] macro_mw.MASTER), as Tcl variables.

Fails on a missing net, an empty list, a point on another layer, a tile
configuration without a power_mw goal, or an unreadable file.
"""

import argparse
import os
import sys
import tomllib


def load(path):
    with open(path, "rb") as handle:
        return tomllib.load(handle)


def with_includes(path):
    """A configuration and the files it includes, the including file last."""
    config = load(path)
    merged = {}
    for name in config.get("include", []):
        for key, value in with_includes(name).items():
            merged.setdefault(key, {})
            if isinstance(value, dict):
                merged[key].update(value)
            else:
                merged[key] = value
    for key, value in config.items():
        if isinstance(value, dict) and isinstance(merged.get(key), dict):
            merged[key].update(value)
        else:
            merged[key] = value
    return merged


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--sources", required=True, help="power file with [power] sources.NET")
    parser.add_argument("--layer", required=True, help="layer that every feed point must lie on")
    parser.add_argument("--size", type=float, required=True, help="side of each source square, um")
    parser.add_argument("--net", action="append", required=True, metavar="NET=VOLTS",
                        help="a supply net and its voltage")
    parser.add_argument("--top-config", required=True, help="the top's level configuration")
    parser.add_argument("--tile-config", required=True, help="the tile's level configuration")
    parser.add_argument("--out", required=True, help="output folder")
    args = parser.parse_args()

    try:
        sources = load(args.sources).get("power", {}).get("sources", {})
        top = with_includes(args.top_config)
        tile = load(args.tile_config)
    except (OSError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"placed power inputs: {error}")

    os.makedirs(args.out, exist_ok=True)
    for entry in args.net:
        net, _, volts = entry.partition("=")
        volts = float(volts)
        points = sources.get(net)
        if not points:
            sys.exit(f"placed power inputs: no feed points for {net} in {args.sources}")
        lines = []
        for point in points:
            if len(point) != 3 or point[0] != args.layer:
                sys.exit(f"placed power inputs: {net} point {point} is not on {args.layer}")
            lines.append(f"{float(point[1]):.3f}, {float(point[2]):.3f}, {args.size:.3f}, {volts:.3f}")
        with open(os.path.join(args.out, f"{net}.csv"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print(f"placed power inputs: {net} fed at {len(lines)} points on {args.layer}")

    goals = [goal["max"] for goal in tile.get("goal", []) if goal.get("figure") == "power_mw" and "max" in goal]
    if len(goals) != 1:
        sys.exit(f"placed power inputs: {args.tile_config} has {len(goals)} power_mw goals, 1 needed")
    added = top.get("power", {}).get("macro_mw", {})
    with open(os.path.join(args.out, "settings.tcl"), "w") as handle:
        handle.write(f"# Written by scripts/placed_power_inputs.py from {args.tile_config} and {args.top_config}\n")
        handle.write(f"set tile_mw {float(goals[0])}\n")
        handle.write("set added_mw [dict create")
        for master, value in sorted(added.items()):
            handle.write(f" {master} {float(value)}")
        handle.write("]\n")
    print(f"placed power inputs: tiles at {goals[0]} mW, added per macro: "
          + (", ".join(f"{master} {value} mW" for master, value in sorted(added.items())) or "none"))


if __name__ == "__main__":
    main()
