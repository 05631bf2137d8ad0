import collections
import re
import sys

import odb

PATCHED_REGISTERS = {
    "g_engine\\[0\\].u_engine.tail_valid\\[3\\]_reg",
    "g_engine\\[0\\].u_engine.read_limited_reg",
    "g_engine\\[0\\].u_engine.correction_limited_reg",
}
RENAMED_FROM = re.compile(r"g_engine\\\[0\\\]\.u_engine\.update_valid_reg$|spare_rls_\d+_dfrtp_\d+$")
# The change may add and move contacts (mcon), because an open spare output
# has none, so only li1 is held as it was.
BASE_LAYERS = ("li1",)


def read(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    if database.getChip() is None:
        sys.exit(f"FAIL: {path} holds no design")
    return database.getChip().getBlock()


def wire_shapes(wire):
    shapes = []
    iterator = odb.dbWirePathItr()
    path = odb.dbWirePath()
    step = odb.dbWirePathShape()
    iterator.begin(wire)
    while iterator.getNextPath(path):
        while iterator.getNextShape(step):
            shape = step.shape
            box = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                shapes.append(("via", via.getName(), via.getBottomLayer().getName(), box))
            else:
                shapes.append(("wire", shape.getTechLayer().getName(), box))
    return shapes


def routing(block):
    nets = {}
    for net in block.getNets():
        if net.isSpecial() or net.getWire() is None:
            nets[net.getName()] = []
            continue
        nets[net.getName()] = wire_shapes(net.getWire())
    special = collections.Counter()
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                special[(net.getName(), box.getTechLayer().getName() if box.getTechLayer() else box.getBlockVia().getName(),
                         box.xMin(), box.yMin(), box.xMax(), box.yMax())] += 1
    return nets, special


def base_layer_shapes(nets):
    found = collections.Counter()
    for shapes in nets.values():
        for shape in shapes:
            if shape[0] == "wire" and shape[1] in BASE_LAYERS:
                found[shape[1:]] += 1
    return found


def contacts(nets):
    return collections.Counter(shape[1:] for shapes in nets.values() for shape in shapes
                               if shape[0] == "via" and shape[2] == "li1")


def by_layer(shapes, dbu):
    lengths = collections.Counter()
    for shape in shapes:
        if shape[0] == "wire":
            x0, y0, x1, y1 = shape[2]
            lengths[shape[1]] += max(x1 - x0, y1 - y0) / dbu
        else:
            lengths[f"{shape[2]} vias"] += 1
    return lengths


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: eco1_check.py START ECO RENAMES TOUCHED_NETS LAYOUT_REPORT")
    start_path, eco_path, renames_path, touched_path, report_path = sys.argv[1:]
    start = read(start_path)
    eco = read(eco_path)
    dbu = start.getDbUnitsPerMicron()
    problems = []

    # renamed registers
    renames = {}
    for line in open(renames_path):
        fields = line.split()
        if len(fields) != 3 or fields[1] != "->":
            sys.exit(f"FAIL: unread line in {renames_path}: {line.strip()}")
        old, new = fields[0], fields[2]
        if not RENAMED_FROM.fullmatch(old) or new not in PATCHED_REGISTERS:
            problems.append(f"{old} renamed {new}, which is neither a spare flop nor the valid taking a register name of the patched synthesis")
        renames[old] = new
    if set(renames.values()) != PATCHED_REGISTERS:
        problems.append(f"renamed registers {sorted(renames.values())}, not those of the patched synthesis")

    # cells: every start cell is there, same master, place, orientation and status
    figures = collections.Counter()
    eco_cells = {inst.getName(): inst for inst in eco.getInsts()}
    seen = set()
    for inst in start.getInsts():
        name = renames.get(inst.getName(), inst.getName())
        other = eco_cells.get(name)
        if other is None:
            problems.append(f"{inst.getName()}: removed")
            figures["removed"] += 1
            continue
        seen.add(name)
        if other.getMaster().getName() != inst.getMaster().getName():
            problems.append(f"{name}: resized from {inst.getMaster().getName()} to {other.getMaster().getName()}")
            figures["resized"] += 1
        if other.getOrigin() != inst.getOrigin():
            problems.append(f"{name}: moved from {inst.getOrigin()} to {other.getOrigin()}")
            figures["moved"] += 1
        if other.getOrient() != inst.getOrient():
            problems.append(f"{name}: turned from {inst.getOrient()} to {other.getOrient()}")
            figures["turned"] += 1
        if other.getPlacementStatus() != inst.getPlacementStatus():
            problems.append(f"{name}: placement status {inst.getPlacementStatus()} became {other.getPlacementStatus()}")
            figures["status"] += 1
    for name in eco_cells:
        if name not in seen:
            problems.append(f"{name}: added")
            figures["added"] += 1
    print(f"cells: {len(seen)} of {len(list(start.getInsts()))} compared, {len(renames)} renamed, "
          + ", ".join(f"{figures[key]} {key}" for key in ("added", "removed", "resized", "moved", "turned", "status")))

    # layers below met1 and the supply grid
    start_nets, start_special = routing(start)
    eco_nets, eco_special = routing(eco)
    start_base = base_layer_shapes(start_nets)
    eco_base = base_layer_shapes(eco_nets)
    lost = start_base - eco_base
    gained = eco_base - start_base
    for shape in list(lost)[:5]:
        problems.append(f"{shape[0]} shape at {shape[-1]} removed from the base layers")
    for shape in list(gained)[:5]:
        problems.append(f"{shape[0]} shape at {shape[-1]} added to the base layers")
    if len(lost) + len(gained) > 10:
        problems.append(f"{sum(lost.values()) + sum(gained.values())} base-layer shapes differ in all")
    print(f"base layers {', '.join(BASE_LAYERS)}: {sum(start_base.values())} shapes in signal routing before, "
          f"{sum(eco_base.values())} after, {sum(lost.values())} removed, {sum(gained.values())} added")
    start_contacts = contacts(start_nets)
    eco_contacts = contacts(eco_nets)
    print(f"contacts (mcon) in signal routing: {sum(start_contacts.values())} before, {sum(eco_contacts.values())} after, "
          f"{sum((start_contacts - eco_contacts).values())} removed, {sum((eco_contacts - start_contacts).values())} added")
    if start_special != eco_special:
        problems.append(f"supply wiring differs ({sum((start_special - eco_special).values())} shapes removed, "
                        f"{sum((eco_special - start_special).values())} added)")
    print(f"supply wiring: {sum(start_special.values())} shapes before, {sum(eco_special.values())} after")

    # wires of the touched nets and nets rerouted in all
    touched = [line.strip() for line in open(touched_path) if line.strip()]
    before = collections.Counter()
    after = collections.Counter()
    for name in touched:
        before += by_layer(start_nets.get(name, []), dbu)
        after += by_layer(eco_nets.get(name, []), dbu)
    rerouted = [name for name in eco_nets if name in start_nets and sorted(eco_nets[name]) != sorted(start_nets[name])]
    print(f"nets: {len(touched)} touched by the edits, {len(rerouted)} with other wiring than before "
          f"({len([name for name in rerouted if name not in touched])} of them untouched neighbours)")
    print(f"{'layer':12s} {'before':>10s} {'after':>10s} {'added':>10s}")
    for key in sorted(set(before) | set(after)):
        print(f"{key:12s} {before[key]:10.1f} {after[key]:10.1f} {after[key] - before[key]:10.1f}")

    # antennas as the layout stage counted them with check_antennas
    found = re.findall(r"^antenna violations: (\d+) before, (\d+) after$", open(report_path).read(), re.MULTILINE)
    if len(found) != 1:
        problems.append(f"{report_path} gives no antenna count")
    else:
        before_count, after_count = map(int, found[0])
        print(f"antennas: {before_count} violations before, {after_count} after")
        if after_count > before_count:
            problems.append(f"{after_count} antenna violations against {before_count} before the edits")

    for problem in problems[:20]:
        print(f"FAIL {problem}")
    if len(problems) > 20:
        print(f"FAIL {len(problems) - 20} more")
    print(f"eco1 layout check: {'FAIL' if problems else 'PASS'}")
    sys.exit(1 if problems else 0)


main()
