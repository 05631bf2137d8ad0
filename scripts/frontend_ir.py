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


def pin_rows(path, instance, pin):
    """Rows of the voltage file at the instance's supply pin, each as (volts, x, y)."""
    if not path.is_file():
        raise Unreadable(f"no voltage file {path}")
    found = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None or [name.strip() for name in header] != COLUMNS:
            raise Unreadable(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(COLUMNS):
                raise Unreadable(f"{path}:{number}: unparsed line {','.join(row)}")
            name, terminal, _, x, y, volts = (field.strip() for field in row)
            try:
                volts, x, y = float(volts), float(x), float(y)
            except ValueError:
                volts = math.nan
            if not all(map(math.isfinite, (volts, x, y))):
                raise Unreadable(f"{path}:{number}: unparsed line {','.join(row)}")
            # the solver writes the escaped instance name
            if name.replace("\\", "") == instance and terminal == pin:
                found.append((volts, x, y))
    if not found:
        raise Unreadable(f"{path}: no row for {instance}/{pin}")
    return found


def main():
    parser = argparse.ArgumentParser(description="Static drop at the front end's supply pins, from the sign-off IR voltage files.")
    parser.add_argument("folder", type=Path, help="the IR check's folder with NET.voltage.csv for each supply net")
    parser.add_argument("--instance", default="u_frontend")
    parser.add_argument("--supply", type=float, default=1.80, help="supply at the sign-off power corner, volts")
    parser.add_argument("--limit", type=float, default=2.0, help="largest drop, percent of the supply")
    options = parser.parse_args()

    misses = []
    for net, kind in NETS.items():
        try:
            rows = pin_rows(options.folder / f"{net}.voltage.csv", options.instance, net)
        except Unreadable as error:
            print(f"FAIL: {error}")
            print("FRONTEND IR FAIL")
            return 1
        # a ground pin's drop is its rise above 0 V
        drops = [(options.supply - volts if kind == "power" else volts, x, y) for volts, x, y in rows]
        drop, x, y = max(drops)
        share = 100 * drop / options.supply
        verdict = "pass" if share <= options.limit else "fail"
        print(f"{net} {options.instance}/{net} worst drop {1e3 * drop:.2f} mV {share:.3f}% "
              f"at ({x:g}, {y:g}), limit {options.limit:g}% {verdict}")
        if verdict == "fail":
            misses.append(net)

    print("FRONTEND IR FAIL" if misses else "FRONTEND IR PASS")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
