#!/usr/bin/env python3
"""An M2 spacing fault beside a wire in one box of an ECO's box list, as a known fault of eco_drc.py."""

import argparse
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_drc import CheckError, read_boxes  # noqa: E402

M2 = (20, 0)
GAP_NM = 10
LENGTH_NM = 400
WIRE_END_NM = 200
CLEARANCE_NM = 40
STEP_NM = 100

# The deck drops a spacing marker that touches an edge of 36 nm or less, so
# a fault of the routes' own 18 nm width beside a wire gives no marker at all
WIDTH_NM = 40


def find_place(layout, top, area):
    """A free spot beside a straight horizontal M2 wire, well inside the area."""

    def nm(value):
        return int(round(value * 1e-3 / layout.dbu))

    inner = area.enlarged(-nm(500), -nm(500))
    metal = db.Region(top.begin_shapes_rec_touching(layout.layer(*M2), area)).merged()
    wires = sorted((polygon.bbox() for polygon in metal.each() if polygon.is_box()),
                   key=lambda box: (box.bottom, box.left))

    for wire in wires:
        if wire.width() <= wire.height():
            continue
        others = metal - db.Region(wire)
        first = max(wire.left + nm(WIRE_END_NM), inner.left)
        last = min(wire.right - nm(WIRE_END_NM), inner.right) - nm(LENGTH_NM)
        for left in range(first, last + 1, nm(STEP_NM)):
            for bottom in (wire.top + nm(GAP_NM), wire.bottom - nm(GAP_NM + WIDTH_NM)):
                fault = db.Box(left, bottom, left + nm(LENGTH_NM), bottom + nm(WIDTH_NM))
                if not inner.contains(fault.p1) or not inner.contains(fault.p2):
                    continue
                around = db.Region(fault.enlarged(nm(CLEARANCE_NM), nm(CLEARANCE_NM)))
                if (around & others).is_empty():
                    return wire, fault
    return None, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="layout to copy")
    parser.add_argument("--top", required=True)
    parser.add_argument("--boxes", required=True, help="box list of the ECO")
    parser.add_argument("--box", help="name of the box to plant in; the first box if not given")
    parser.add_argument("--out", required=True, help="GDS with the fault")
    parser.add_argument("--out-boxes", required=True, help="box list holding the chosen box alone")
    args = parser.parse_args()

    try:
        boxes = read_boxes(args.boxes)
    except CheckError as error:
        sys.exit("eco-drc-plant: %s" % error)
    chosen = [box for box in boxes if box.name == args.box] if args.box else boxes[:1]
    if not chosen:
        sys.exit("eco-drc-plant: no box %s in %s" % (args.box, args.boxes))
    box = chosen[0]

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit("eco-drc-plant: %s has no cell %s" % (args.gds, args.top))
    wire, fault = find_place(layout, top, box.area.to_itype(layout.dbu))
    if fault is None:
        sys.exit("eco-drc-plant: no straight M2 wire with free room beside it in box %s" % box.name)

    top.shapes(layout.layer(*M2)).insert(fault)
    layout.write(args.out)
    with open(args.out_boxes, "w") as stream:
        area = box.area
        stream.write(" ".join(str(value) for value in (box.name, area.left, area.bottom, area.right, area.top)) + "\n")
    print("eco-drc-plant: M2 %s, %d nm from the wire %s, in box %s"
          % (fault.to_dtype(layout.dbu), GAP_NM, wire.to_dtype(layout.dbu), box.name))


if __name__ == "__main__":
    main()
