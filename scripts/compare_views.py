#!/usr/bin/env python3
"""Compares two Liberty views of one block arc by arc, by port group."""
import re
import sys

GROUPS = ["clk", "stamp_data", "code_data", "cal_data", "cfg_ref_delay", "cfg_init_period", "cfg_init_covariance"]
LOAD_INDEX = 3


def arcs(path):
    text = open(path).read()
    found = {}
    pins = list(re.finditer(r'^\s*pin\("([^"]+)"\)\s*\{', text, re.M))
    if not pins:
        sys.exit(f"{path}: no pins")
    for number, match in enumerate(pins):
        end = pins[number + 1].start() if number + 1 < len(pins) else len(text)
        body = text[match.end():end]
        for timing in re.split(r"\btiming\(\)\s*\{", body)[1:]:
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing)
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', timing)
            if not kind:
                sys.exit(f"{path}: pin {match.group(1)} has an arc without a type")
            figures = []
            for table, values in re.findall(r"(cell_rise|cell_fall|rise_constraint|fall_constraint)\([^)]*\)\s*\{[^}]*?values\(([^)]*)\)", timing):
                # one row a clock slew where the table has that axis
                rows = [[float(value) for value in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", row)] for row in re.findall(r'"([^"]*)"', values)]
                if table.startswith("cell"):
                    figures.append(max(row[min(LOAD_INDEX, len(row) - 1)] for row in rows))
                else:
                    figures.append(max(max(row) for row in rows))
            if figures:
                found[(match.group(1), related.group(1) if related else "", kind.group(1))] = max(figures)
    return found


def group_of(pin):
    base = pin.split("[")[0]
    return base if base in GROUPS else None


old, new = arcs(sys.argv[1]), arcs(sys.argv[2])
if set(old) != set(new):
    sys.exit(f"the views' arcs differ: {sorted(set(old) ^ set(new))[:5]}")
summary = {}
for key in old:
    group = group_of(key[0])
    if group:
        summary.setdefault((group, key[2]), []).append((old[key], new[key]))
print(f"{'group':<22}{'arc':<15}{'arcs':>5}{'old worst':>11}{'new worst':>11}{'change':>9}{'largest':>9}")
for (group, kind), pairs in sorted(summary.items()):
    before = max(pair[0] for pair in pairs)
    after = max(pair[1] for pair in pairs)
    largest = max((pair[1] - pair[0] for pair in pairs), key=abs)
    print(f"{group:<22}{kind:<15}{len(pairs):>5}{before:>11.3f}{after:>11.3f}{after - before:>+9.3f}{largest:>+9.3f}")
