import collections
import os
import re
import sys

import odb

PREFIX = "sky130_fd_sc_hd__"

# cells added after synthesis, by the name prefix that each step gives them
INSERTED = [
    ("TAP_", "taps and well ties"),
    ("FILLER_", "fill and decap"),
    ("ANTENNA_", "antenna diodes"),
    ("scan_tie", "tie cells"),
    ("input", "port buffers"),
    ("output", "port buffers"),
    ("place", "placement repair"),
    ("fanout", "placement repair"),
    ("wire", "placement repair"),
    ("max_cap", "placement repair"),
    ("max_length", "placement repair"),
    ("load_slew", "placement repair"),
    ("rebuffer", "placement repair"),
    ("split", "placement repair"),
    ("clone", "placement repair"),
    ("clk_root", "clock tree"),
    ("clkbuf_", "clock tree"),
    ("clknet_", "clock tree"),
    ("delaybuf_", "clock tree"),
    ("eco_clock_split_", "clock tree"),
    ("hold", "hold repair"),
    ("spare_", "spare cells"),
]
CATEGORIES = [
    "synthesized logic",
    "scan twins",
    "resizing",
    "tie cells",
    "taps and well ties",
    "port buffers",
    "placement repair",
    "clock tree",
    "hold repair",
    "antenna diodes",
    "spare cells",
    "fill and decap",
    "unknown origin",
]

# buffer_ports starts every port buffer at this cell (flow/place.tcl)
PORT_BUFFER = PREFIX + "buf_1"

# fewer synthesized cells than this share of the database means the
# netlist belongs to another design
MIN_MATCHED = 0.5


def fail(message):
    print(f"FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def read_netlist(path):
    if not os.path.isfile(path):
        fail(f"no netlist {path}")
    cells = {}
    pattern = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($")
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if not match or match.group(1) == "module":
                continue
            cells[plain(match.group(2))] = match.group(1)
    if not cells:
        fail(f"{path}: no cells read")
    return cells


def read_block(path):
    if not os.path.isfile(path):
        fail(f"no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{path}: no block")
    return db, chip.getBlock()


def master_area(master):
    return master.getWidth() * master.getHeight()


def kind(master_name):
    name = master_name[len(PREFIX):]
    if name.startswith(("dfxtp", "dfrtp", "dfstp", "dfxbp", "dfrbp", "dfsbp")):
        return "flops"
    if name.startswith(("buf_", "clkbuf_")):
        return "buffers"
    if name.startswith("sdlclkp"):
        return "clock gates"
    return "combinational"


def main():
    source = os.environ.get("SOURCE", "")
    netlist_path = os.environ.get("NETLIST", "")
    reference_path = os.environ.get("REFERENCE", "")
    report_path = os.environ.get("REPORT", "")
    if not source or not netlist_path:
        fail("SOURCE and NETLIST must be set")

    synthesized = read_netlist(netlist_path)
    db, block = read_block(source)
    dbu = block.getDbUnitsPerMicron()
    scale = 1.0 / dbu / dbu

    def area_of(master_name):
        master = db.findMaster(master_name)
        if master is None:
            fail(f"cell {master_name} of the netlist is not in the database's libraries")
        return master_area(master) * scale

    reference = {}
    if reference_path:
        _, reference_block = read_block(reference_path)
        reference = {plain(inst.getName()): inst.getMaster().getName() for inst in reference_block.getInsts()}

    # rows: (category, detail) -> [count, area]
    rows = collections.defaultdict(lambda: [0, 0.0])
    total = 0.0
    count = 0
    matched = 0
    seen = set()
    for inst in block.getInsts():
        master = inst.getMaster()
        master_name = master.getName()
        area = master_area(master) * scale
        total += area
        count += 1
        name = plain(inst.getName())

        if master.isBlock():
            rows["unknown origin", f"macro {master_name}"][0] += 1
            rows["unknown origin", f"macro {master_name}"][1] += area
            continue

        if master_name == PREFIX + "conb_1" and not name.startswith("spare_"):
            rows["tie cells", "conb_1"][0] += 1
            rows["tie cells", "conb_1"][1] += area
            seen.add(name)
            continue

        if name in synthesized:
            matched += 1
            seen.add(name)
            original = synthesized[name]
            base = area_of(original)
            row = rows["synthesized logic", kind(original)]
            row[0] += 1
            row[1] += base
            extra = area - base
            short = original[len(PREFIX):]
            if master_name != original and short.startswith("dfxtp") and master_name.startswith(PREFIX + "sdfxtp"):
                twin = area_of(PREFIX + "s" + short)
                rows["scan twins", "sdfxtp over dfxtp"][0] += 1
                rows["scan twins", "sdfxtp over dfxtp"][1] += twin - base
                extra = area - twin
                original = PREFIX + "s" + short
            if master_name != original:
                when = "up to the reference" if reference.get(name, original) == master_name else "after the reference"
                detail = f"synthesized cells, {when}" if reference else "synthesized cells"
                rows["resizing", detail][0] += 1
                rows["resizing", detail][1] += extra
            continue

        for prefix, category in INSERTED:
            if name.startswith(prefix):
                break
        else:
            prefix = re.match(r"[A-Za-z_]*", name).group(0) or name
            category = "unknown origin"
        if category == "port buffers" and master_name != PORT_BUFFER:
            base = area_of(PORT_BUFFER)
            rows["resizing", "port buffers"][0] += 1
            rows["resizing", "port buffers"][1] += area - base
            area = base
        detail = f"{prefix}* {master_name[len(PREFIX):]}"
        if reference and category not in ("taps and well ties", "tie cells"):
            detail += ", after the reference" if name not in reference else ""
        row = rows[category, detail]
        row[0] += 1
        row[1] += area

    # checks
    if count == 0:
        fail(f"{source}: no instances")
    logic = matched + sum(value[0] for (category, _), value in rows.items() if category == "unknown origin")
    if matched < MIN_MATCHED * logic:
        fail(f"only {matched} of {logic} logic cells are in {netlist_path}, which seems to belong to another design")

    removed = collections.Counter()
    removed_area = collections.Counter()
    for name, master_name in synthesized.items():
        if name not in seen:
            removed[kind(master_name)] += 1
            removed_area[kind(master_name)] += area_of(master_name)

    summed = sum(value[1] for value in rows.values())
    if abs(summed - total) > 0.01:
        fail(f"the rows add up to {summed:.2f} um2, the cells to {total:.2f} um2")
    unknown = [category for category, _ in rows if category not in CATEGORIES]
    if unknown:
        fail(f"rows of no category: {unknown}")

    core = block.getCoreArea()
    core_area = core.dx() * core.dy() * scale
    lines = []
    lines.append(f"database {source}")
    lines.append(f"netlist {netlist_path}")
    if reference_path:
        lines.append(f"reference {reference_path}")
    lines.append(f"instances {count}")
    lines.append(f"instance_area_um2 {total:.1f}")
    lines.append(f"core_area_um2 {core_area:.1f}")
    lines.append(f"utilization_pct {100.0 * total / core_area:.2f}")
    lines.append("")
    lines.append(f"{'origin':<20} {'cells':>7} {'area_um2':>11} {'core_pct':>8}")
    for category in CATEGORIES:
        values = [value for (name, _), value in rows.items() if name == category]
        if not values:
            continue
        cells = sum(value[0] for value in values)
        area = sum(value[1] for value in values)
        lines.append(f"{category:<20} {cells:>7} {area:>11.1f} {100.0 * area / core_area:>8.2f}")
    lines.append(f"{'total':<20} {count:>7} {total:>11.1f} {100.0 * total / core_area:>8.2f}")
    lines.append("")
    lines.append(f"{'origin':<20} {'detail':<36} {'cells':>7} {'area_um2':>11}")
    for category in CATEGORIES:
        for (name, detail), value in sorted(rows.items()):
            if name == category:
                lines.append(f"{category:<20} {detail:<36} {value[0]:>7} {value[1]:>11.1f}")
    lines.append("")
    lines.append(f"{'removed after synthesis':<20} {'':<36} {'cells':>7} {'area_um2':>11}")
    for name in sorted(removed):
        lines.append(f"{'':<20} {name:<36} {removed[name]:>7} {removed_area[name]:>11.1f}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if report_path:
        os.makedirs(os.path.dirname(report_path) or ".", exist_ok=True)
        with open(report_path, "w") as report:
            report.write(text)


main()
