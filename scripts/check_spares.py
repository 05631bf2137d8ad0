import collections
import os
import re
import sys

import odb

PREFIX = "spare_"
TIE_MASTER = "sky130_fd_sc_hd__conb_1"
CELL_PREFIX = "sky130_fd_sc_hd__"
GROUP_SOURCE = "flow/spare_cells.tcl"
NAME = re.compile(r"spare_(\w+)_(\d+)_(tie|[a-z0-9]+_\d+)$")


def read_group():
    text = open(GROUP_SOURCE).read()
    block = re.search(r"set ::spare_group \{(.*?)\}", text, re.DOTALL)
    if block is None:
        sys.exit(f"FAIL: no spare group in {GROUP_SOURCE}")
    group = {}
    for line in block.group(1).splitlines():
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 3 or not fields[1].isdigit() or fields[2] not in ("HI", "LO"):
            sys.exit(f"FAIL: unread line in the spare group: {line.strip()}")
        group[fields[0]] = (int(fields[1]), fields[2])
    group[TIE_MASTER] = (1, None)
    return group


def driver(iterm):
    net = iterm.getNet()
    if net is None:
        return None
    drivers = [other for other in net.getITerms() if other.isOutputSignal()]
    return drivers[0] if len(drivers) == 1 and not net.getBTerms() else None


def check(path, group):
    problems = []
    if not os.path.isfile(path):
        return None, [f"{path} not found"]
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock() if database.getChip() else None
    if block is None:
        return None, [f"{path} holds no design"]
    core = block.getCoreArea()
    dbu = block.getDbUnitsPerMicron()
    groups = collections.defaultdict(collections.Counter)
    area = collections.Counter()
    clock_drivers = collections.Counter()
    for inst in block.getInsts():
        name = inst.getName()
        if not name.startswith(PREFIX):
            continue
        master = inst.getMaster()
        match = NAME.fullmatch(name)
        if match is None:
            problems.append(f"{name}: not a spare cell's name")
            continue
        region, number = match.group(1), match.group(2)
        groups[(region, int(number))][master.getName()] += 1
        area[region] += master.getWidth() * master.getHeight() / dbu / dbu
        if master.getName() not in group:
            problems.append(f"{name}: {master.getName()} is not in the spare group")
            continue
        box = inst.getBBox()
        if not inst.isPlaced() or box.xMin() < core.xMin() or box.xMax() > core.xMax() or box.yMin() < core.yMin() or box.yMax() > core.yMax():
            problems.append(f"{name}: not placed in the core")
        is_flop = master.findMTerm("CLK") is not None
        if master.getName() == TIE_MASTER:
            continue
        if inst.isDoNotTouch() == is_flop:
            problems.append(f"{name}: dont_touch is {'set' if inst.isDoNotTouch() else 'missing'}")
        tie = f"{PREFIX}{region}_{number}_tie"
        for iterm in inst.getITerms():
            mterm = iterm.getMTerm()
            if mterm.getSigType() in ("POWER", "GROUND"):
                continue
            pin = mterm.getName()
            if iterm.isOutputSignal():
                if iterm.getNet() is not None:
                    problems.append(f"{name}/{pin} drives {iterm.getNet().getName()}")
            elif pin == "CLK":
                source = driver(iterm)
                net = iterm.getNet()
                if source is not None:
                    clock_drivers[source.getInst().getMaster().getName().replace(CELL_PREFIX, "")] += 1
                elif net is not None and any(term.getName() == "clk" for term in net.getBTerms()):
                    clock_drivers["clk port"] += 1
                else:
                    problems.append(f"{name}/CLK is not on the clock")
            else:
                source = driver(iterm)
                if source is None or source.getInst().getName() != tie:
                    problems.append(f"{name}/{pin} is not on {tie}")
    for key, counts in groups.items():
        wanted = collections.Counter({master: count for master, (count, _) in group.items()})
        if counts != wanted:
            problems.append(f"group {PREFIX}{key[0]}_{key[1]} holds {dict(counts)}")
    if not groups:
        problems.append("no spare cells")
    summary = {
        "groups": collections.Counter(region for region, _ in groups),
        "types": {region: sum((counts for (name, _), counts in groups.items() if name == region), collections.Counter()) for region in {r for r, _ in groups}},
        "area": area,
        "clock": clock_drivers,
    }
    return summary, problems


def main():
    paths = sys.argv[1:]
    if not paths:
        sys.exit("usage: check_spares.py DATABASE...")
    group = read_group()
    failed = False
    reference = None
    for path in paths:
        summary, problems = check(path, group)
        if summary is not None:
            line = ", ".join(f"{region} {summary['groups'][region]} groups {summary['area'][region]:.1f} um2" for region in sorted(summary["groups"]))
            total = sum(summary["area"].values())
            cells = sum(sum(counts.values()) for counts in summary["types"].values())
            print(f"{path}: {cells} spare cells, {line}, {total:.1f} um2 in all; flop clocks from {dict(summary['clock'])}")
            counts = {region: dict(summary["types"][region]) for region in summary["types"]}
            if reference is None:
                reference = (path, counts)
            elif counts != reference[1]:
                problems.append(f"spare cells differ from {reference[0]}")
        for problem in problems[:10]:
            print(f"FAIL {path}: {problem}")
        if len(problems) > 10:
            print(f"FAIL {path}: {len(problems) - 10} more")
        failed |= bool(problems)
    if reference is not None:
        print("by type:")
        for region, counts in sorted(reference[1].items()):
            print(f"  {region}: " + ", ".join(f"{count} {master.replace(CELL_PREFIX, '')}" for master, count in sorted(counts.items())))
    print(f"check_spares: {'FAIL' if failed else 'PASS'}")
    sys.exit(1 if failed else 0)


main()
