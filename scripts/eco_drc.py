#!/usr/bin/env python3
"""KLayout DRC around the changes of a metal-only ECO, before and after it."""

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import time

import klayout.db as db
import klayout.rdb as rdb

SIDES = ("before", "after")


class CheckError(Exception):
    pass


class Box:
    def __init__(self, name, line, coordinates):
        self.name = name
        self.line = line
        self.area = db.DBox(*coordinates)


class Window:
    """A box, or a piece of a long one, with its own clip around it."""

    def __init__(self, box, ident, area, clip):
        self.box = box
        self.ident = ident
        self.area = area
        self.clip = clip


class Marker:
    def __init__(self, rule, key, shape):
        self.rule = rule
        self.key = key
        self.shape = shape
        self.bbox = shape.bbox()


# Box list

def read_boxes(path):
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise CheckError("cannot read the box list %s: %s" % (path, error))

    boxes = []
    names = set()
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        fields = text.split()
        where = "%s:%d" % (path, number)
        if len(fields) != 5:
            raise CheckError("%s: want 'name x_low y_low x_high y_high', got '%s'" % (where, text))
        try:
            coordinates = [float(field) for field in fields[1:]]
        except ValueError:
            raise CheckError("%s: coordinates are not numbers: '%s'" % (where, text))
        if not coordinates[0] < coordinates[2] or not coordinates[1] < coordinates[3]:
            raise CheckError("%s: box %s has no area" % (where, fields[0]))
        if fields[0] in names:
            raise CheckError("%s: box %s is listed twice" % (where, fields[0]))
        names.add(fields[0])
        boxes.append(Box(fields[0], where, coordinates))

    if not boxes:
        raise CheckError("the box list %s holds no box" % path)
    return boxes


def split_windows(boxes, dbu, size, margin):
    # The deck's time grows much faster than the clip's length (a 104 um clip
    # takes 27 times as long as a 14 um one), so long boxes go in pieces
    windows = []
    step = int(round(size / dbu))
    context = int(round(margin / dbu))
    for index, box in enumerate(boxes, 1):
        area = box.area.to_itype(dbu)
        columns = -(-area.width() // step)
        rows = -(-area.height() // step)
        stem = "%02d_%s" % (index, re.sub(r"[^A-Za-z0-9_.-]", "_", box.name))
        for column in range(columns):
            for row in range(rows):
                piece = db.Box(area.left + area.width() * column // columns,
                               area.bottom + area.height() * row // rows,
                               area.left + area.width() * (column + 1) // columns,
                               area.bottom + area.height() * (row + 1) // rows)
                ident = stem if columns * rows == 1 else "%s_%d_%d" % (stem, column, row)
                windows.append(Window(box, ident, piece, piece.enlarged(context, context)))
    return windows


# Layouts and clips

def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise CheckError("layout missing: %s" % path)
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError("cannot read %s: %s" % (path, error))
    top = layout.cell(top_name)
    if top is None:
        raise CheckError("%s has no cell %s" % (path, top_name))
    return layout, top


def check_die(boxes, top, path):
    die = top.dbbox()
    outside = [box for box in boxes if not die.contains(box.area.p1) or not die.contains(box.area.p2)]
    for box in outside:
        print("eco-drc: box %s %s (%s) is not inside the die %s of %s"
              % (box.name, box.area, box.line, die, path))
    if outside:
        raise CheckError("%d boxes are not inside the die" % len(outside))


def write_clip(layout, top, area, path):
    clip_index = layout.clip(top.cell_index(), area)
    clip = layout.cell(clip_index)
    clip.flatten(True)

    # A new layout, so that the clip's top keeps the name of the design's top
    target = db.Layout()
    target.dbu = layout.dbu
    target.create_cell(top.name).copy_shapes(clip)
    layout.delete_cell(clip_index)
    target.write(path)


# Deck runs

def run_deck(deck, clip, report, log, timeout):
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", deck, "-rd", "in_gds=" + clip, "-rd", "report_file=" + report]
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return "deck run on %s timed out after %d s, see %s" % (clip, timeout, log)
    if result.returncode != 0:
        return "deck run on %s exited with %d, see %s" % (clip, result.returncode, log)
    if not os.path.isfile(report):
        return "deck run on %s wrote no marker database, see %s" % (clip, log)
    return None


# Markers

def rule_name(category):
    # One rule has a blank name, and a few lack the comma between name and
    # description, so that the name comes out doubled and runs into the text
    name = category.name().strip() or category.description.strip()
    name = name.split(" : ")[0].strip()
    half = len(name) // 2
    if len(name) % 2 == 0 and name[:half] == name[half:]:
        name = name[:half]
    return name


def edge_key(edge):
    return tuple(sorted([(edge.p1.x, edge.p1.y), (edge.p2.x, edge.p2.y)]))


def value_shape(value, dbu):
    if value.is_polygon():
        shape = value.polygon().to_itype(dbu)
        return shape, ("polygon", str(shape))
    if value.is_edge_pair():
        shape = value.edge_pair().to_itype(dbu)
        return shape, ("edge pair",) + tuple(sorted([edge_key(shape.first), edge_key(shape.second)]))
    if value.is_edge():
        shape = value.edge().to_itype(dbu)
        return shape, ("edge",) + edge_key(shape)
    if value.is_box():
        shape = value.box().to_itype(dbu)
        return shape, ("box", shape.left, shape.bottom, shape.right, shape.top)
    raise CheckError("marker value of an unknown kind: %s" % value)


def read_markers(path, top_name, dbu):
    database = rdb.ReportDatabase("")
    try:
        database.load(path)
    except RuntimeError as error:
        raise CheckError("cannot read marker database %s: %s" % (path, error))
    if database.top_cell_name != top_name:
        raise CheckError("marker database %s is of cell %s, not %s" % (path, database.top_cell_name, top_name))
    rules = {category.rdb_id(): rule_name(category) for category in database.each_category()}
    if not rules:
        raise CheckError("marker database %s has no rule in it" % path)

    markers = []
    for item in database.each_item():
        rule = rules[item.category_id()]
        for value in item.each_value():
            shape, key = value_shape(value, dbu)
            markers.append(Marker(rule, (rule,) + key, shape))
    return markers


def window_markers(markers, window):
    return {marker.key: marker for marker in markers if marker.bbox.touches(window.area)}


def write_new_markers(path, new, top_name, after, dbu):
    database = rdb.ReportDatabase("new markers")
    database.top_cell_name = top_name
    database.original_file = after
    cell = database.create_cell(top_name)
    categories = {}
    for box, marker in new:
        if marker.rule not in categories:
            categories[marker.rule] = database.create_category(marker.rule)
        item = database.create_item(cell.rdb_id(), categories[marker.rule].rdb_id())
        item.add_value(marker.shape.to_dtype(dbu))
        item.add_value("box " + box.name)
    database.save(path)


def um(value, dbu):
    return ("%.5f" % (value * dbu)).rstrip("0").rstrip(".")


# Check

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="GDS of the release")
    parser.add_argument("--after", required=True, help="GDS with the ECO")
    parser.add_argument("--top", required=True)
    parser.add_argument("--boxes", required=True, help="lines of 'name x_low y_low x_high y_high' in um")
    parser.add_argument("--margin", type=float, default=2.0,
                        help="context around each box in um; the deck's longest metal rule reaches 1 um")
    parser.add_argument("--window", type=float, default=10.0, help="largest side of a window in um")
    parser.add_argument("--deck", required=True, help="KLayout DRC deck")
    parser.add_argument("--out", required=True, help="folder of the clips, marker databases and summary")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for one deck run")
    args = parser.parse_args()

    try:
        return check(args)
    except CheckError as error:
        print("eco-drc: FAIL %s" % error)
        return 1


def check(args):
    start = time.time()
    if args.margin <= 0 or args.window <= 0 or args.jobs < 1:
        raise CheckError("margin, window and jobs must be positive")
    for path in (args.deck, args.before, args.after):
        if not os.path.isfile(path):
            raise CheckError("file missing: %s" % path)
    if shutil.which("klayout") is None:
        raise CheckError("klayout is not on the path")
    boxes = read_boxes(args.boxes)

    # The deck asks for eight threads; the runs are held to --jobs processors
    processors = sorted(os.sched_getaffinity(0))[:args.jobs]
    os.sched_setaffinity(0, processors)

    # Clips and deck runs
    windows = None
    dbu = None
    runs = {}
    pool = concurrent.futures.ThreadPoolExecutor(max_workers=len(processors))
    try:
        for side, path in zip(SIDES, (args.before, args.after)):
            layout, top = read_layout(path, args.top)
            if dbu is None:
                dbu = layout.dbu
                windows = split_windows(boxes, dbu, args.window, args.margin)
                print("eco-drc: %d boxes in %d windows, margin %g um, %d jobs"
                      % (len(boxes), len(windows), args.margin, len(processors)))
            elif abs(layout.dbu - dbu) > 1e-12:
                raise CheckError("database units differ: %g in %s, %g in %s" % (dbu, args.before, layout.dbu, path))
            check_die(boxes, top, path)

            # Whole paths, since the deck takes its report's path from the clip's folder
            for window in windows:
                folder = os.path.abspath(os.path.join(args.out, "windows", window.ident))
                os.makedirs(folder, exist_ok=True)
                clip = os.path.join(folder, side + ".oas")
                write_clip(layout, top, window.clip, clip)
                runs[window.ident, side] = pool.submit(
                    run_deck, os.path.abspath(args.deck), clip, os.path.join(folder, side + ".lyrdb"),
                    os.path.join(folder, side + ".log"), args.timeout)
            print("eco-drc: %s clipped from %s after %.0f s" % (side, path, time.time() - start))
            del layout, top
    except BaseException:
        pool.shutdown(wait=True, cancel_futures=True)
        raise
    pool.shutdown(wait=True)

    errors = [runs[key].result() for key in sorted(runs)]
    errors = [error for error in errors if error]

    # Only markers that reach into a window count: the margin gives them their
    # full context, and what the cut breaks (wire stubs, halved vias) stays in
    # the margin while it is wider than the rules reach. The latch-up rule
    # reaches 30 um, but the front-end layers it flags are alike in both clips.
    results = {}
    for window in windows:
        folder = os.path.join(args.out, "windows", window.ident)
        try:
            found = [window_markers(read_markers(os.path.join(folder, side + ".lyrdb"), args.top, dbu), window)
                     for side in SIDES]
        except CheckError as error:
            if not runs[window.ident, "before"].result() and not runs[window.ident, "after"].result():
                errors.append(str(error))
            continue
        results[window.ident] = found

    # Boxes
    lines = []
    new = []
    for box in boxes:
        parts = [window for window in windows if window.box is box]
        if any(window.ident not in results for window in parts):
            lines.append("eco-drc: %s not checked" % box.name)
            continue
        before = {}
        after = {}
        fresh = {}
        for window in parts:
            window_before, window_after = results[window.ident]
            before.update(window_before)
            after.update(window_after)
            fresh.update((key, marker) for key, marker in window_after.items() if key not in window_before)
        new.extend((box, fresh[key]) for key in sorted(fresh))
        lines.append("eco-drc: %s before %d after %d new %d" % (box.name, len(before), len(after), len(fresh)))

    # Verdict
    if errors:
        lines.extend("eco-drc: error: " + error for error in errors)
        lines.append("eco-drc: FAIL %d deck runs or marker databases failed, %d new markers" % (len(errors), len(new)))
    elif new:
        lines.append("eco-drc: FAIL %d new markers" % len(new))
    else:
        lines.append("eco-drc: PASS %d boxes, no new marker" % len(boxes))
    for box, marker in new:
        bbox = marker.bbox
        lines.append("eco-drc: new %s %s %s %s %s %s" % (marker.rule, box.name, um(bbox.left, dbu), um(bbox.bottom, dbu),
                                                      um(bbox.right, dbu), um(bbox.top, dbu)))
    lines.append("eco-drc: %d deck runs in %.0f s" % (len(runs), time.time() - start))

    print("\n".join(lines))
    with open(os.path.join(args.out, "summary.txt"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    write_new_markers(os.path.join(args.out, "new_markers.lyrdb"), new, args.top, args.after, dbu)
    return 1 if errors or new else 0


if __name__ == "__main__":
    sys.exit(main())
