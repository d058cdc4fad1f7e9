#!/usr/bin/env python3
"""Picture of a supply net's static drop over the die.

Reads the voltage file of a drop analysis (a header line, then instance,
terminal, layer, x and y in um, and volts, comma separated), takes the worst
drop of the pins in each square bin of --bin um, and writes a PNG in which
colour runs from dark blue (no drop) through green and yellow to red (the
scale's top, --scale-pct of --supply). Bins without a pin stay black. The
worst bin is marked with a white square. Needs only the standard library.
"""

import argparse
import csv
import struct
import sys
import zlib


def colour(share):
    """Dark blue to red over 0..1."""
    share = min(max(share, 0.0), 1.0)
    stops = [(0.0, (20, 30, 120)), (0.35, (30, 150, 200)), (0.6, (60, 190, 60)),
             (0.8, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if share <= high:
            part = (share - low) / (high - low)
            return tuple(round(a + (b - a) * part) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, rows):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    raw = b"".join(b"\0" + bytes(value for pixel in row for value in pixel) for row in rows)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("voltages", help="voltage file of the drop analysis")
    parser.add_argument("--net-volts", type=float, required=True, help="the net's own voltage (0 for ground)")
    parser.add_argument("--supply", type=float, required=True, help="supply voltage, for the percentage")
    parser.add_argument("--die", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"), help="die in um")
    parser.add_argument("--bin", type=float, default=2.0, help="bin side in um")
    parser.add_argument("--scale-pct", type=float, default=2.0, help="drop at the top of the colour scale, %%")
    parser.add_argument("--pixels", type=int, default=2, help="pixels per bin side")
    parser.add_argument("--out", required=True, help="PNG file")
    args = parser.parse_args()

    columns = int(args.die[0] / args.bin) + 1
    lines = int(args.die[1] / args.bin) + 1
    worst = {}
    count = 0
    try:
        with open(args.voltages, newline="") as handle:
            reader = csv.reader(handle)
            next(reader)
            for row in reader:
                if not row:
                    continue
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
                key = (min(int(x / args.bin), columns - 1), min(int(y / args.bin), lines - 1))
                drop = abs(args.net_volts - volts)
                worst[key] = max(drop, worst.get(key, 0.0))
                count += 1
    except (OSError, ValueError, IndexError, StopIteration) as error:
        sys.exit(f"drop map: cannot read {args.voltages}: {error}")
    if not count:
        sys.exit(f"drop map: no pin in {args.voltages}")

    top = args.scale_pct / 100.0 * args.supply
    hottest = max(worst, key=worst.get)
    rows = []
    for line in reversed(range(lines)):
        row = []
        for column in range(columns):
            if abs(column - hottest[0]) <= 2 and abs(line - hottest[1]) <= 2 and \
                    max(abs(column - hottest[0]), abs(line - hottest[1])) == 2:
                pixel = (255, 255, 255)
            elif (column, line) in worst:
                pixel = colour(worst[(column, line)] / top)
            else:
                pixel = (0, 0, 0)
            row.extend([pixel] * args.pixels)
        rows.extend([row] * args.pixels)
    write_png(args.out, columns * args.pixels, lines * args.pixels, rows)
    print(f"drop map: {count} pins in {len(worst)} bins, worst {100 * worst[hottest] / args.supply:.2f}% "
          f"at ({hottest[0] * args.bin:.0f}, {hottest[1] * args.bin:.0f}) um, scale 0 to {args.scale_pct}%")


if __name__ == "__main__":
    main()
