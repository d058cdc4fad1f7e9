"""Manifest of the hand-off folder: each file's size and SHA-256, and the commit of the work tree."""

import argparse
import hashlib
import json
import os
import subprocess
import sys


def fail(message):
    sys.exit("manifest: FAIL " + message)


def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    if result.returncode:
        fail(f"git {' '.join(words)}: {result.stderr.strip()}")
    return result.stdout


parser = argparse.ArgumentParser()
parser.add_argument("folder")
parser.add_argument("--output", required=True)
parser.add_argument("files", nargs="+", help="every file the folder must hold, and nothing else")
args = parser.parse_args()

present = sorted(os.listdir(args.folder))
output = os.path.basename(args.output)
missing = [name for name in args.files if name not in present or not os.path.getsize(os.path.join(args.folder, name))]
extra = [name for name in present if name not in args.files and name != output]
if missing or extra:
    fail(f"missing or empty: {missing}, not expected: {extra}")

# Generated files under build/ are ignored by git, so a dirty tree means
# changed sources
changes = git("status", "--porcelain").splitlines()
manifest = {
    "commit": git("rev-parse", "HEAD").strip(),
    "dirty": bool(changes),
    "changes": changes,
    "files": [],
}
for name in sorted(args.files):
    digest = hashlib.sha256()
    with open(os.path.join(args.folder, name), "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    manifest["files"].append({"name": name, "bytes": os.path.getsize(os.path.join(args.folder, name)),
                              "sha256": digest.hexdigest()})

with open(args.output, "w") as stream:
    json.dump(manifest, stream, indent=2)
    stream.write("\n")
state = f"dirty, {len(changes)} changes" if changes else "clean"
print(f"manifest: {len(args.files)} files, commit {manifest['commit']} ({state})")
