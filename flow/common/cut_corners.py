"""Corners of V1 cuts without an M2 end cap that lie closer than 30 nm, over a whole GDS.

The kit's deck checks this rule (V1.S.3) on a share of the die only, and the
technology LEF does not hold it, so the router does not see it.
"""

import sys

import klayout.db as db

V1 = (21, 0)
M2 = (20, 0)
END_CAP_NM = 5
CORNER_NM = 30


def corners(layout):
    top = layout.top_cell()

    def nm(value):
        return int(round(value * 1e-3 / layout.dbu))

    cuts = db.Region(top.begin_shapes_rec(layout.layer(*V1))).merged()
    metal = db.Region(top.begin_shapes_rec(layout.layer(*M2))).merged()
    caps = ((metal & cuts.sized(nm(END_CAP_NM) + 2)) - cuts).sized(-nm(END_CAP_NM / 2)).sized(nm(END_CAP_NM / 2))
    bare = cuts.edges().not_interacting(caps)
    return cuts.count(), bare.space_check(nm(CORNER_NM), False, db.Metrics.Euclidian)


def plant(path):
    """Two bare cuts whose corners are 27 nm apart, as a known fault."""
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("fault")
    cut = layout.layer(*V1)
    top.shapes(cut).insert(db.DBox(0.0, 0.0, 0.018, 0.018))
    top.shapes(cut).insert(db.DBox(0.021, 0.045, 0.039, 0.063))
    layout.write(path)


if __name__ == "__main__":
    if len(sys.argv) == 3 and sys.argv[1] == "--plant":
        plant(sys.argv[2])
        sys.exit(0)
    if len(sys.argv) != 2:
        raise SystemExit("usage: cut_corners.py GDS | --plant GDS")
    layout = db.Layout()
    layout.read(sys.argv[1])
    count, pairs = corners(layout)
    print("cut corners: %d V1 cuts, %d corners under %d nm" % (count, pairs.count(), CORNER_NM))
    for pair in list(pairs.each())[:10]:
        print("cut corners: at %s" % pair.bbox().to_dtype(layout.dbu))
    sys.exit(1 if pairs.count() else 0)
