#!/usr/bin/env python3
"""Compares rebuilt views of release 1.0 with the digests recorded for it.

Each line of the digest file is 'SHA256  PATH', PATH from the project's root;
lines that start with '#' are comments. Only the paths under the given level's
folder are checked, and a level with no line fails.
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
    local = os.path.join(args.root, path)
    if not os.path.isfile(local):
        print("start: %s MISSING" % path)
        bad += 1
    elif digest(local) != sha:
        print("start: %s DIFFERS from release 1.0" % path)
        bad += 1
    else:
        print("start: %s matches" % path)

if bad:
    sys.exit("start: FAIL, %d of %d views of %s are not those of release 1.0" % (bad, len(mine), args.level))
print("start: PASS, %d views of %s are those of release 1.0" % (len(mine), args.level))
