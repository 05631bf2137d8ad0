#!/usr/bin/env python3
"""Fails a global route whose congestion report holds more cells than its cap."""
import argparse
import os
import re
import sys

ITEM = re.compile(
    r"violation type: (Horizontal|Vertical) congestion\n"
    r"\tsrcs:[^\n]*\n"
    r"\tcomment: capacity:(\d+) usage:(\d+) overflow:(\d+)\n"
    r"\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer \S+\n")

parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True)
parser.add_argument("--log", required=True)
parser.add_argument("--cap", required=True, type=int)
args = parser.parse_args()

if not os.path.isfile(args.log):
    sys.exit(f"FAIL: no global route log {args.log}")
with open(args.log) as file:
    congested = "GRT-0115" in file.read()

# The router writes no report when nothing is congested.
if not os.path.isfile(args.report):
    if congested:
        sys.exit(f"FAIL: {args.log} reports congestion but {args.report} is missing")
    print(f"global route: 0 congested cells, cap {args.cap}")
    sys.exit(0)

with open(args.report) as file:
    text = file.read()
items = ITEM.findall(text)
leftover = ITEM.sub("", text).strip()
if leftover:
    sys.exit(f"FAIL: cannot read {args.report}: {leftover.splitlines()[0][:100]}")
if congested != bool(items):
    sys.exit(f"FAIL: {args.log} and {args.report} disagree on congestion")

horizontal = sum(item[0] == "Horizontal" for item in items)
overflow = sum(int(item[3]) for item in items)
worst = max((int(item[3]) for item in items), default=0)
print(f"global route: {len(items)} congested cells ({horizontal} horizontal, {len(items) - horizontal} vertical), "
      f"{overflow} tracks of overflow, at most {worst} in a cell; cap {args.cap} cells")
if len(items) > args.cap:
    sys.exit(f"FAIL: {len(items)} congested cells exceed the cap of {args.cap}")
