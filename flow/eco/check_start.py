#!/usr/bin/env python3
"""Compares views with the digests recorded for release 1.0.

Each line of the digest file is 'SHA256  PATH', PATH from the project's root;
lines that start with '#' are comments. Only the paths under the given level's
folder are checked, and a level with no line fails. With --folder the files
of the same names in that folder are checked instead, such as copies.
"""

import argparse
import hashlib
import os
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


parser = argparse.ArgumentParser()
parser.add_argument("--digests", required=True)
parser.add_argument("--level", required=True, help="design name, such as ttd_tile")
parser.add_argument("--root", default=".", help="folder that stands for the project's root")
parser.add_argument("--folder", help="folder whose files of the same names are checked")
args = parser.parse_args()

entries = []
with open(args.digests) as stream:
    for number, line in enumerate(stream, 1):
        line = line.rstrip("\n")
        if not line or line.startswith("#"):
            continue
        fields = line.split("  ", 1)
        if len(fields) != 2 or len(fields[0]) != 64:
            sys.exit("start: line %d of %s is not 'SHA256  PATH'" % (number, args.digests))
        entries.append((fields[0], fields[1]))

mine = [(sha, path) for sha, path in entries if "/%s/" % args.level in path]
if not mine:
    sys.exit("start: FAIL, no digest of %s in %s" % (args.level, args.digests))

bad = 0
for sha, path in mine:
    if args.folder:
        local = os.path.join(args.folder, os.path.basename(path))
    else:
        local = os.path.join(args.root, path)
    shown = os.path.relpath(local, args.root) if not args.folder else local
    if not os.path.isfile(local):
        print("start: %s MISSING" % shown)
        bad += 1
    elif digest(local) != sha:
        print("start: %s DIFFERS from release 1.0" % shown)
        bad += 1
    else:
        print("start: %s matches release 1.0" % shown)

if bad:
    sys.exit("start: FAIL, %d of %d views of %s are not those of release 1.0" % (bad, len(mine), args.level))
print("start: PASS, %d views of %s are those of release 1.0" % (len(mine), args.level))
