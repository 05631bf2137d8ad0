#!/usr/bin/env python3
"""Fails a global route whose congestion lies outside its recorded hot spots or over their caps."""
import argparse
import csv
import os
import re
import sys

ITEM = re.compile(
    r"violation type: (Horizontal|Vertical) congestion\n"
    r"\tsrcs:[^\n]*\n"
    r"\tcomment: capacity:(\d+) usage:(\d+) overflow:(\d+)\n"
    r"\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer \S+\n")
SPOT_FIELDS = ["spot", "x_min", "y_min", "x_max", "y_max", "cells"]
TOLERANCE = 0.01

parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True, action="append", help="one per route of the session")
parser.add_argument("--log", required=True)
parser.add_argument("--spots", required=True)
parser.add_argument("--worst", required=True, type=int, help="tracks of overflow in any one cell")
# An incremental route writes its report but logs no GRT-0115, so its log
# cannot be checked against the report.
parser.add_argument("--incremental", action="store_true")
args = parser.parse_args()

# spot table
if not os.path.isfile(args.spots):
    sys.exit(f"FAIL: no spot table {args.spots}")
spots = []
with open(args.spots, newline="") as file:
    reader = csv.DictReader(file)
    if reader.fieldnames != SPOT_FIELDS:
        sys.exit(f"FAIL: {args.spots} has columns {reader.fieldnames}, expected {SPOT_FIELDS}")
    for row in reader:
        try:
            box = tuple(float(row[key]) for key in SPOT_FIELDS[1:5])
            cap = int(row["cells"])
        except (TypeError, ValueError):
            sys.exit(f"FAIL: cannot read {args.spots} line {reader.line_num}")
        if box[0] >= box[2] or box[1] >= box[3] or cap < 0:
            sys.exit(f"FAIL: {args.spots} line {reader.line_num} is not a box with a cap")
        spots.append((row["spot"], box, cap))

if not os.path.isfile(args.log):
    sys.exit(f"FAIL: no global route log {args.log}")
with open(args.log) as file:
    warnings = file.read().count("GRT-0115")


def inside(cell, box):
    return (box[0] - TOLERANCE <= cell[0] and box[1] - TOLERANCE <= cell[1]
            and cell[2] <= box[2] + TOLERANCE and cell[3] <= box[3] + TOLERANCE)


# The router writes no report for a route without congestion.
failures = []
congested_reports = 0
for report in args.report:
    if not os.path.isfile(report):
        print(f"global route: no report {report}, read as no congestion")
        continue
    with open(report) as file:
        text = file.read()
    items = ITEM.findall(text)
    leftover = ITEM.sub("", text).strip()
    if leftover:
        sys.exit(f"FAIL: cannot read {report}: {leftover.splitlines()[0][:100]}")
    congested_reports += bool(items)

    counts = {name: 0 for name, _, _ in spots}
    outside = []
    for item in items:
        cell = tuple(float(value) for value in item[4:8])
        name = next((name for name, box, _ in spots if inside(cell, box)), None)
        if name is None:
            outside.append(f"({cell[0]:.1f}, {cell[1]:.1f})")
        else:
            counts[name] += 1
    worst = max((int(item[3]) for item in items), default=0)
    print(f"global route: {report}: {len(items)} congested cells, at most {worst} tracks in a cell (cap {args.worst})")
    for name, _, cap in spots:
        print(f"  {name}: {counts[name]} cells, cap {cap}")
        if counts[name] > cap:
            failures.append(f"{report}: {counts[name]} congested cells at {name} exceed its cap of {cap}")
    print(f"  outside the recorded spots: {len(outside)} cells")
    if outside:
        failures.append(f"{report}: {len(outside)} congested cells outside the recorded spots, a new spot: {' '.join(outside[:5])}")
    if worst > args.worst:
        failures.append(f"{report}: {worst} tracks of overflow in a cell exceed the cap of {args.worst}")

# each congested route leaves a warning in the log and a report
if warnings and not congested_reports:
    failures.append(f"{args.log} reports congestion but no report holds it: {' '.join(args.report)}")
if congested_reports > warnings and not args.incremental:
    failures.append(f"{args.log} has {warnings} congestion warnings for {congested_reports} congested reports")
for failure in failures:
    print(f"FAIL: {failure}")
sys.exit(1 if failures else 0)
