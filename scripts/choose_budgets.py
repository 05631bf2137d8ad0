#!/usr/bin/env python3
"""Port budgets by the specification's rule from a check-budgets table."""
import argparse
import csv
import math
import re
import sys
import textwrap
from pathlib import Path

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
    return rows


def write_table(rows, path, source):
    """The budget table again, each row chosen from its group's figures in its modes.

    A row for both modes takes the larger maximum and the smaller minimum of the two."""
    lines = path.read_text().splitlines()
    entries = list(csv.DictReader(line for line in lines if not line.startswith("#")))
    if not entries:
        sys.exit(f"choose_budgets: {path} has no rows")
    for entry in entries:
        modes = ("func", "shift") if entry["mode"] == "both" else (entry["mode"],)
        figures = {}
        for side in ("max", "min"):
            found = [measured for (mode, group, direction, one), (measured, *_) in rows.items()
                     if mode in modes and one == side and direction == entry["direction"] and entry["ports"].startswith(group)]
            if len(found) != len(modes):
                sys.exit(f"choose_budgets: {entry['ports']} {entry['direction']} {side} is measured in {len(found)} "
                         f"of its {len(modes)} modes")
            figures[side] = max(found) if side == "max" else min(found)
        entry["measured_max_ns"], entry["measured_min_ns"] = f"{figures['max']:.3f}", f"{figures['min']:.3f}"
        entry["max_ns"] = f"{outward(figures['max'] + SETUP_MARGIN, True):.2f}"
        entry["min_ns"] = f"{outward(figures['min'] - HOLD_MARGIN, False) + 0.0:.2f}"
    with open(path, "w", newline="") as table:
        note = (f"Port budgets of tdc_quadrant, chosen by the rule of scripts/choose_budgets.py on {source}. "
                "scripts/budget_files.py writes the budget SDC's budget lines, the sign-off port limits and the "
                "specification's table from it.")
        table.write("".join(f"# {line}\n" for line in textwrap.wrap(note, 76)))
        writer = csv.DictWriter(table, fieldnames=list(entries[0]), lineterminator="\n")
        writer.writeheader()
        writer.writerows(entries)
    print(f"wrote {path}")


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("check_table", help="the table of make check-budgets")
    parser.add_argument("--write", type=Path, metavar="BUDGET_TABLE",
                        help="rewrite the rows of this budget table with the chosen budgets")
    parser.add_argument("--source", help="the run that the check table came from, for the table's first lines")
    options = parser.parse_args()
    if options.write and not options.source:
        parser.error("--write needs --source")
    chosen = main(options.check_table)
    if options.write:
        write_table(chosen, options.write, options.source)
