#!/usr/bin/env python3
"""Fails a global route whose congestion lies outside its recorded hot spots or over their caps."""
import argparse
import csv
import io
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

# router lines: a route's congestion table (global_route -verbose), the
# warning of a congested route, and an incremental route's net count
TABLE = "GRT-0096"
WARNING = "GRT-0115"
REROUTE = "GRT-0009"
TOTAL = re.compile(r"Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$")

parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True, action="append", help="one per route of the session, in order")
parser.add_argument("--log", required=True)
parser.add_argument("--spots", required=True)
parser.add_argument("--worst", required=True, type=int, help="tracks of overflow in any one cell")
parser.add_argument("--incremental", action="store_true")
parser.add_argument("--unrouted", help="a line by which the session's own script says that it routed nothing")
args = parser.parse_args()

# spot table
if not os.path.isfile(args.spots):
    sys.exit(f"FAIL: no spot table {args.spots}")
spots = []
with open(args.spots, newline="") as file:
    rows = io.StringIO("".join(line for line in file if not line.startswith("#")))
reader = csv.DictReader(rows)
if reader.fieldnames != SPOT_FIELDS:
    sys.exit(f"FAIL: {args.spots} has columns {reader.fieldnames}, expected {SPOT_FIELDS}")
for row in reader:
    try:
        box = tuple(float(row[key]) for key in SPOT_FIELDS[1:5])
        cap = int(row["cells"])
    except (TypeError, ValueError):
        sys.exit(f"FAIL: cannot read {args.spots} row {row['spot']}")
    if box[0] >= box[2] or box[1] >= box[3] or cap < 0:
        sys.exit(f"FAIL: {args.spots} row {row['spot']} is not a box with a cap")
    spots.append((row["spot"], box, cap))

# routes of the session, from the log
if not os.path.isfile(args.log):
    sys.exit(f"FAIL: no global route log {args.log}")
with open(args.log) as file:
    lines = file.read().splitlines()
routes = []
for number, line in enumerate(lines):
    if TABLE not in line:
        continue
    total = None
    for following in lines[number + 1:]:
        if TABLE in following:
            break
        if following.startswith("Total"):
            total = TOTAL.match(following)
            break
    if total is None:
        sys.exit(f"FAIL: cannot read the total overflow of the congestion table at {args.log} line {number + 1}")
    routes.append(int(total.group(3)))
warnings = sum(WARNING in line for line in lines)
router_lines = sum(any(code in line for code in (TABLE, WARNING, REROUTE)) for line in lines)
unrouted = bool(args.unrouted) and router_lines == 0 and any(args.unrouted in line for line in lines)

# The router writes its report only for a route with overflow, and rewrites
# it at every such route until the script renames it. The last report is
# therefore the last congested route's, or the last route's when none was
# congested, and an earlier congested route has lost its report.
failures = []
own_route = {}
if routes:
    if len(routes) < len(args.report):
        sys.exit(f"FAIL: {args.log} holds {len(routes)} congestion tables for {len(args.report)} reports")
    for index in range(len(args.report) - 1):
        own_route[index] = routes[index]
    congested = [index for index in range(len(args.report) - 1, len(routes)) if routes[index] > 0]
    own_route[len(args.report) - 1] = routes[congested[-1]] if congested else routes[-1]
    for index in congested[:-1]:
        failures.append(f"{args.log}: route {index + 1} has {routes[index]} tracks of overflow, and a later route overwrote its report")
    print(f"global route: {args.log}: {len(routes)} routes, total overflow {' '.join(map(str, routes))}")


def inside(cell, box):
    return (box[0] - TOLERANCE <= cell[0] and box[1] - TOLERANCE <= cell[1]
            and cell[2] <= box[2] + TOLERANCE and cell[3] <= box[3] + TOLERANCE)


# The router writes no report for a route without congestion, and without
# -verbose it logs nothing for such a route either. A missing report passes
# only on its own route's table with no overflow.
congested_reports = 0
for index, report in enumerate(args.report):
    overflow = own_route.get(index)
    if not os.path.isfile(report):
        if unrouted:
            print(f"global route: no report {report}, and the session routed nothing ({args.unrouted})")
        elif overflow == 0:
            print(f"global route: no report {report}, and its route logged no overflow")
        elif overflow is not None:
            failures.append(f"no report {report}, and its route logged {overflow} tracks of overflow")
        else:
            failures.append(f"no report {report}, and {args.log} has no congestion table to show that its route found none")
        continue
    if unrouted:
        failures.append(f"{report} exists, yet the session routed nothing ({args.unrouted})")
    with open(report) as file:
        text = file.read()
    items = ITEM.findall(text)
    leftover = ITEM.sub("", text).strip()
    if leftover:
        sys.exit(f"FAIL: cannot read {report}: {leftover.splitlines()[0][:100]}")
    congested_reports += bool(items)
    # The router writes the congestion markers that the database holds,
    # which a fresh session's incremental route leaves as the last full
    # route drew them.
    if overflow == 0 and items:
        failures.append(f"{report} holds {len(items)} congested cells, but its route logged no overflow: the cells are an earlier route's")
    if overflow and not items:
        failures.append(f"{report} holds no congested cell, but its route logged {overflow} tracks of overflow")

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

# Without tables, each congested route leaves a warning in the log. An
# incremental route in a fresh session logs none, and its report may hold an
# earlier route's cells.
if not routes:
    if warnings and not congested_reports:
        failures.append(f"{args.log} reports congestion but no report holds it: {' '.join(args.report)}")
    if congested_reports > warnings:
        if args.incremental:
            print(f"note: {args.log} has {warnings} congestion warnings for {congested_reports} congested reports,"
                  " so the cells may be an earlier route's")
        else:
            failures.append(f"{args.log} has {warnings} congestion warnings for {congested_reports} congested reports")
for failure in failures:
    print(f"FAIL: {failure}")
sys.exit(1 if failures else 0)
