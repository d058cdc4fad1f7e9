"""Bench figures of a level, from the report of its sign-off run on this build."""

import argparse
import json
import os
import sys


def fail(message):
    sys.exit("figures: FAIL " + message)


parser = argparse.ArgumentParser()
parser.add_argument("--name", required=True)
parser.add_argument("--run", help="name of the sign-off run, when not the level's own")
parser.add_argument("--report", required=True)
parser.add_argument("--verdict", required=True)
parser.add_argument("--figures", required=True, nargs="+")
parser.add_argument("--output", required=True)
args = parser.parse_args()

if not os.path.isfile(args.report):
    fail(f"{args.report} does not exist")
with open(args.report) as stream:
    report = json.load(stream)
run = args.run or args.name
if report.get("name") != run:
    fail(f"{args.report} is a run of {report.get('name')}, not of {run}")
if report.get("verdict") != args.verdict:
    fail(f"{args.report} ends {report.get('verdict')}, not {args.verdict}")

figures = report.get("figures") or {}
level = {"report": args.report, "verdict": report["verdict"]}
for name in args.figures:
    key = "bench_" + name
    if key not in figures:
        fail(f"{args.report} has no figure {key}")
    value = figures[key]
    if value != int(value):
        fail(f"{key} is {value}, not a whole number of cycles")
    level[name] = int(value)
    print(f"figures: {args.name} {name} {int(value)} ({args.report}, {report['verdict']})")

collected = {}
if os.path.isfile(args.output):
    with open(args.output) as stream:
        collected = json.load(stream)
collected[args.name] = level
with open(args.output, "w") as stream:
    json.dump(collected, stream, indent=2)
    stream.write("\n")
