#!/usr/bin/env python3
# Power groups are read from the figures of a sign-off run's report.json,
# not computed again. Its per-instance table splits the macro group, and a
# hardened block's copies count with the power of its own run beside it.
import json
import re
import shlex
import sys
from collections import defaultdict
from pathlib import Path

GROUPS = [
    ("clock network", "clock_power_mw"),
    ("registers", "sequential_power_mw"),
    ("combinational", "combinational_power_mw"),
    ("macros", "macro_power_mw"),
    ("pads", "pad_power_mw"),
]
KINDS = [
    ("internal", "internal_power_mw"),
    ("switching", "switching_power_mw"),
    ("leakage", "leakage_power_mw"),
]


def fail(message):
    print(f"FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def script_setting(script, name):
    match = re.search(rf'^set ::so::{name} (.*)$', script, re.MULTILINE)
    if not match:
        fail(f"no ::so::{name} in the power script")
    return " ".join(shlex.split(match.group(1).replace("[list ", "").replace("]", "")))


def macro_split(table):
    totals = defaultdict(lambda: [0, 0.0])
    with open(table) as rows:
        header = rows.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            fail(f"{table}: unexpected header {header}")
        column = header.index("total_w")
        for line in rows:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{table}: unparsed line {line.strip()}")
            if fields[1].startswith("sky130_fd_sc_hd__"):
                continue
            totals[fields[1]][0] += 1
            totals[fields[1]][1] += float(fields[column]) * 1e3
    return totals


def main():
    if len(sys.argv) != 3:
        fail("usage: power_groups.py SIGNOFF_RUN REPORT")
    run = Path(sys.argv[1])
    for name in ("report.json", "power/power.tcl", "power/power.log.cmd", "power/instances.tsv"):
        if not (run / name).is_file():
            fail(f"no {run / name}")
    report = json.loads((run / "report.json").read_text())
    figures = report.get("figures", {})
    missing = [key for _, key in GROUPS + KINDS + [("total", "power_mw")] if key not in figures]
    if missing:
        fail(f"{run}/report.json has no {', '.join(missing)}")
    check = report.get("checks", {}).get("power")
    if not check:
        fail(f"{run}/report.json has no power check")
    script = (run / "power" / "power.tcl").read_text()
    command = (run / "power" / "power.log.cmd").read_text().strip()

    total = figures["power_mw"]
    lines = [f"{run.name} power by group, sign-off run {run}", ""]
    lines.append(f"{'group':<16} {'mW':>9} {'share':>7}")
    for label, key in GROUPS:
        lines.append(f"{label:<16} {figures[key]:9.3f} {100 * figures[key] / total:6.1f}%")
    lines.append(f"{'total':<16} {total:9.3f}")
    lines.append("")
    lines.append(f"{'kind':<16} {'mW':>9}")
    for label, key in KINDS:
        lines.append(f"{label:<16} {figures[key]:9.3f}")

    macros = macro_split(run / "power" / "instances.tsv")
    if macros:
        lines.append("")
        lines.append(f"{'macro cell':<36} {'count':>5} {'table mW':>9} {'run mW':>9}")
        left = figures["macro_power_mw"]
        for cell in sorted(macros):
            count, power = macros[cell]
            own = ""
            block = run.parent / cell / "report.json"
            if block.exists():
                own_mw = count * json.loads(block.read_text())["figures"]["power_mw"]
                left -= own_mw
                own = f"{own_mw:9.3f}"
            left -= power
            lines.append(f"{cell:<36} {count:5d} {power:9.3f} {own:>9}")
        lines.append(f"{'rest of the macro group':<36} {'':5} {left:9.3f}")

    lines.append("")
    lines.append(f"check: {check.get('status')}")
    for item in check.get("items", []):
        lines.append(f"  {item.get('name')}: {item.get('text')}")
    lines.append(f"database: {script_setting(script, 'odb')}")
    lines.append(f"parasitics: {script_setting(script, 'spef')}")
    lines.append(f"activity: {script_setting(script, 'annotate')}")
    lines.append(f"libraries: {script_setting(script, 'libs')}")
    lines.append(f"command: {command}")

    Path(sys.argv[2]).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
