#!/usr/bin/env python3
import argparse
import csv
import math
import sys
from pathlib import Path

NETS = {"VPWR": "power", "VGND": "ground"}
COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


class Unreadable(Exception):
    pass


def worst_drop(path, kind, supply):
    """Largest drop on one net of one level, in volts, with the pin that has it."""
    if not path.is_file():
        raise Unreadable(f"no voltage file {path}")
    worst = None
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None or [name.strip() for name in header] != COLUMNS:
            raise Unreadable(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(COLUMNS):
                raise Unreadable(f"{path}:{number}: unparsed line {','.join(row)}")
            try:
                volts = float(row[5])
            except ValueError:
                volts = math.nan
            if not math.isfinite(volts):
                raise Unreadable(f"{path}:{number}: unparsed line {','.join(row)}")
            # a ground pin's drop is its rise above 0 V
            drop = supply - volts if kind == "power" else volts
            if worst is None or drop > worst[0]:
                worst = (drop, f"{row[0].strip()}/{row[1].strip()}")
    if worst is None:
        raise Unreadable(f"{path}: no rows")
    return worst


def main():
    parser = argparse.ArgumentParser(description="Static drop per supply net, summed over the levels of the hierarchy.")
    parser.add_argument("levels", type=Path, nargs="+", help="each level's IR folder with NET.voltage.csv")
    parser.add_argument("--supply", type=float, default=1.80, help="supply at the sign-off power corner, volts")
    parser.add_argument("--limit", type=float, default=3.0, help="largest summed drop, percent of the supply")
    options = parser.parse_args()
    if len(options.levels) < 2:
        print("FAIL: give the IR folders of at least two levels")
        print("IR LEVELS FAIL")
        return 1

    misses = []
    for net, kind in NETS.items():
        total = 0.0
        parts = []
        for folder in options.levels:
            try:
                drop, pin = worst_drop(folder / f"{net}.voltage.csv", kind, options.supply)
            except Unreadable as error:
                print(f"FAIL: {error}")
                print("IR LEVELS FAIL")
                return 1
            total += drop
            parts.append(f"{folder}: {1e3 * drop:.2f} mV at {pin}")
        share = 100 * total / options.supply
        verdict = "pass" if share <= options.limit else "fail"
        print(f"{net} summed drop {1e3 * total:.2f} mV {share:.3f}%, limit {options.limit:g}% {verdict} ({'; '.join(parts)})")
        if verdict == "fail":
            misses.append(net)

    print("IR LEVELS FAIL" if misses else "IR LEVELS PASS")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
