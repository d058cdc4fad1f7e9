#!/usr/bin/env python3
"""Tile slack on each clk_core chain end against the flat slack through it."""

import argparse
import re
import sys

CHAINS = range(4)
FLAT_LINE = re.compile(r"^flat: (\S+) (\S+) chain end (\S+)/scan_out\[(\d+)\]\s+([+-]\d+\.\d) ps")


def tile_slacks(path):
    slacks = {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[:3] != ["slack", "max", "output setup"]:
                continue
            match = re.fullmatch(r"scan_out\[(\d+)\]", fields[5])
            if match and int(match.group(1)) in CHAINS:
                slacks[int(match.group(1))] = float(fields[4]) * 1000.0
    return slacks


def flat_slacks(path):
    slacks = {}
    with open(path) as report:
        for line in report:
            if " chain end " not in line:
                continue
            match = FLAT_LINE.match(line)
            if not match:
                raise SystemExit("scan budget: cannot read %s: %s" % (path, line.strip()))
            chain = int(match.group(4))
            slacks.setdefault(chain, []).append((float(match.group(5)), match.group(3)))
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", required=True, help="the tile's setup slacks at SS (sign-off's sta.tsv)")
    parser.add_argument("--flat", required=True, help="flat timing result of mission mode at SS")
    args = parser.parse_args()

    tile = tile_slacks(args.tile)
    flat = flat_slacks(args.flat)
    misses = 0
    for chain in CHAINS:
        if chain not in tile or chain not in flat:
            raise SystemExit("scan budget: no slack for scan_out[%d] in %s" %
                             (chain, args.tile if chain not in tile else args.flat))
        worst, instance = min(flat[chain])
        verdict = "ok" if tile[chain] <= worst else "MISS"
        misses += verdict == "MISS"
        print("scan budget: scan_out[%d] tile %+7.1f ps, flat %+7.1f ps (%s, worst of %d)  %s" %
              (chain, tile[chain], worst, instance, len(flat[chain]), verdict))
    if misses:
        print("scan budget: FAIL, the tile keeps more slack on %d chain ends than the chip has" % misses)
        sys.exit(1)
    print("scan budget: every chain end's tile slack is within the flat slack")


if __name__ == "__main__":
    main()
