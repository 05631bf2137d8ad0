#!/usr/bin/env python3
"""Port budgets by the specification's rule from a check-budgets table."""
import math
import re
import sys

STEP = 0.05
SETUP_MARGIN = 0.5
HOLD_MARGIN = 0.05


def outward(value, up):
    units = round(value / STEP, 6)
    return round((math.ceil(units) if up else math.floor(units)) * STEP, 2)


def main(path):
    rows = {}
    pattern = re.compile(r"^(func|shift)\s+(\S+)\s+(input|output)\s+(max|min)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(\S+)")
    with open(path) as table:
        for line in table:
            if not line.strip() or line.startswith(("mode", "note:", "BUDGETS ", "FAIL ")):
                continue
            match = pattern.match(line)
            if not match:
                sys.exit(f"choose_budgets: cannot read '{line.rstrip()}'")
            mode, group, direction, side, budget, measured, margin, port = match.groups()
            measured = float(measured)
            chosen = outward(measured + SETUP_MARGIN, True) if side == "max" else outward(measured - HOLD_MARGIN, False)
            rows[(mode, group, direction, side)] = (measured, float(budget), chosen, port)
    if not rows:
        sys.exit("choose_budgets: no rows")
    print(f"{'mode':6} {'group':8} {'direction':9} {'side':4} {'measured':>9} {'old':>8} {'new':>8} {'margin':>7}  port")
    for (mode, group, direction, side), (measured, old, new, port) in sorted(rows.items()):
        margin = new - measured if side == "max" else measured - new
        print(f"{mode:6} {group:8} {direction:9} {side:4} {measured:9.3f} {old:8.2f} {new:8.2f} {margin:7.3f}  {port}")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: choose_budgets.py CHECK_TABLE")
    main(sys.argv[1])
