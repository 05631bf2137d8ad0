import collections
import functools
import heapq
import os
import re
import sys

import odb
from openroad import Design, Tech

PREFIX = "sky130_fd_sc_hd__"
ENGINE = "g_engine\\[0\\].u_engine."
REGION = "rls"
SPARE_NAME = re.compile(r"spare_(\w+)_(\d+)_([a-z0-9]+)_(\d+)$")
PERIOD_TABLE = re.compile(r"u_period_table\.(theta|covariance)\\\[\d+\\\]_reg$")
BUFFERS = re.compile(r"^sky130_fd_sc_hd__(clk)?buf_\d+$|^sky130_fd_sc_hd__dlygate")
PLAIN_BUFFERS = re.compile(r"^sky130_fd_sc_hd__(clk)?buf_\d+$")
LOCAL_BITS = 5
SLICE_BITS = 9
SPAN_UM = 350

# registers of the change, by their names in the patched synthesis
RENAMES = {
    ENGINE + "update_valid_reg": ENGINE + "tail_valid\\[3\\]_reg",
}
READ_FLAG = ENGINE + "read_limited_reg"
CORRECTION_FLAG = ENGINE + "correction_limited_reg"


def fail(message):
    print(f"FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def tcl(design, command):
    print(f"eco1: {command}")
    design.evalTclString(command)


def center(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def manhattan(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def mean(points):
    if not points:
        fail("no point to take the mean of")
    return (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))


def is_sequential(master):
    return any(master.findMTerm(pin) is not None for pin in ("CLK", "GATE", "GATE_N"))


def driver_of(net):
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    return drivers[0] if len(drivers) == 1 else None


def output_of(inst):
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    if len(outputs) != 1:
        fail(f"{inst.getName()} has {len(outputs)} outputs")
    return outputs[0]


def endpoints(iterm, seen):
    """sequential input pins reached from a load pin through logic"""
    found = set()
    inst = iterm.getInst()
    if is_sequential(inst.getMaster()):
        found.add(f"{inst.getName()}/{iterm.getMTerm().getName()}")
        return found
    if inst.getName() in seen:
        return found
    seen.add(inst.getName())
    for output in inst.getITerms():
        if not output.isOutputSignal() or output.getNet() is None:
            continue
        for load in output.getNet().getITerms():
            if load.isInputSignal():
                found |= endpoints(load, seen)
    return found


def classify(found):
    write = any(PERIOD_TABLE.search(pin.rsplit("/", 1)[0]) and pin.endswith("/D") for pin in found)
    other = any(
        not pin.endswith(("/SCD", "/SCE")) and not (PERIOD_TABLE.search(pin.rsplit("/", 1)[0]) and pin.endswith("/D"))
        for pin in found
    )
    return write, other


def write_loads(net):
    """loads of the valid net whose logic reaches only the period table's writes"""
    moved = []
    kept = []
    for load in net.getITerms():
        if not load.isInputSignal():
            continue
        inst = load.getInst()
        name = f"{inst.getName()}/{load.getMTerm().getName()}"
        found = endpoints(load, set())
        write, other = classify(found)
        if is_sequential(inst.getMaster()):
            kept.append((name, "register input"))
        elif write and not other:
            moved.append(load)
        elif not write:
            kept.append((name, f"{len(found)} endpoints, none a period table write"))
        elif BUFFERS.match(inst.getMaster().getName()):
            inner_moved, inner_kept = write_loads(output_of(inst).getNet())
            moved += inner_moved
            kept += inner_kept
        else:
            fail(f"{name} reaches both the period table's writes and other registers, so the valid cannot be gated there")
    return moved, kept


def clock_gate_of(iterm):
    net = iterm.getNet()
    for _ in range(40):
        if net is None:
            return None
        source = driver_of(net)
        if source is None:
            return None
        inst = source.getInst()
        if "lclkp" in inst.getMaster().getName():
            return inst
        inputs = [term for term in inst.getITerms() if term.isInputSignal()]
        if len(inputs) != 1:
            return None
        net = inputs[0].getNet()
    return None


def main():
    source = os.environ["SOURCE"]
    result = os.environ["RESULT"]
    report = os.environ["REPORT"]
    kit = os.path.join(os.environ["PDK_ROOT"], "sky130A/libs.ref/sky130_fd_sc_hd")
    os.makedirs(os.path.dirname(report), exist_ok=True)

    tech = Tech()
    tech.readLiberty(os.path.join(kit, "lib/sky130_fd_sc_hd__ss_100C_1v60.lib"))
    design = Design(tech)
    design.readDb(source)
    block = design.getBlock()
    db = block.getDb()
    dbu = block.getDbUnitsPerMicron()
    lines = []

    # registers of the change
    error_flops = []
    for bit in range(24):
        inst = block.findInst(f"{ENGINE}gain_error\\[{bit}\\]_reg")
        if inst is None:
            fail(f"no register gain_error[{bit}]")
        net = inst.findITerm("Q").getNet()
        if net is None:
            fail(f"gain_error[{bit}] drives no net")
        error_flops.append(inst)
    valid_flop = block.findInst(ENGINE + "update_valid_reg")
    if valid_flop is None:
        fail("no register update_valid (tail_valid[3])")
    valid_net = valid_flop.findITerm("Q").getNet()
    engine_gate = clock_gate_of(error_flops[0].findITerm("CLK"))
    if engine_gate is None:
        fail("gain_error[0] is not clocked behind a clock gate")
    for inst in error_flops + [valid_flop]:
        if clock_gate_of(inst.findITerm("CLK")) != engine_gate:
            fail(f"{inst.getName()} is not on the clock of {engine_gate.getName()}")
    lines.append(f"engine clock gate {engine_gate.getName()}, valid net {valid_net.getName()}")

    # write enable loads of the valid
    moved, kept = write_loads(valid_net)
    if not moved:
        fail(f"no load of {valid_net.getName()} reaches the period table's writes")
    for name, why in kept:
        lines.append(f"valid load kept: {name} ({why})")
    for load in moved:
        lines.append(f"valid load gated: {load.getInst().getName()}/{load.getMTerm().getName()} on {load.getNet().getName()}")

    # free spares of the engine region, by group
    free = collections.defaultdict(list)
    group_cells = collections.defaultdict(list)
    for inst in block.getInsts():
        match = SPARE_NAME.fullmatch(inst.getName())
        if match is None or match.group(1) != REGION:
            continue
        group = int(match.group(2))
        ties = {f"spare_{REGION}_{group}_hi", f"spare_{REGION}_{group}_lo"}
        group_cells[group].append(inst)
        loose = False
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            pin = iterm.getMTerm().getName()
            if iterm.isOutputSignal():
                loose |= iterm.getNet() is not None
            elif pin != "CLK":
                loose |= iterm.getNet() is None or iterm.getNet().getName() not in ties
        if not loose:
            free[(group, re.sub(r"_\d+$", "", inst.getMaster().getName().replace(PREFIX, "")))].append(inst)
    if not group_cells:
        fail(f"no spare cells in region {REGION}")
    for cells in free.values():
        cells.sort(key=lambda cell: cell.getName())
    group_places = {group: mean([center(inst) for inst in cells]) for group, cells in group_cells.items()}
    for group in sorted(group_cells):
        counts = ", ".join(f"{len(cells)} {kind}" for (number, kind), cells in sorted(free.items()) if number == group)
        lines.append(f"group {group} at ({group_places[group][0] / dbu:.0f}, {group_places[group][1] / dbu:.0f}): {counts}")

    def take(group, kind):
        cells = free.get((group, kind), [])
        if not cells:
            fail(f"no free spare {kind} left in group {group}")
        return cells.pop(0)

    # Each bit is taken from the net of its register or of a buffer behind
    # it, whichever comes nearest to the gate's group, so that the new
    # branches stay short and the registers keep their load.
    def tap_nets(net):
        found = [net]
        for load in net.getITerms():
            inst = load.getInst()
            if load.isInputSignal() and PLAIN_BUFFERS.match(inst.getMaster().getName()):
                output = output_of(inst).getNet()
                if output is not None:
                    found += tap_nets(output)
        return found

    def reach(net, point):
        return min(manhattan(center(iterm.getInst()), point) for iterm in net.getITerms())

    taps = [tap_nets(flop.findITerm("Q").getNet()) for flop in error_flops]

    @functools.lru_cache(maxsize=None)
    def tap(bit, group):
        return min(taps[bit], key=lambda net: (reach(net, group_places[group]), net.getName()))

    def cost(bit, group):
        return reach(tap(bit, group), group_places[group])

    # The compare of bits 22:0 is split over three groups: two slices of nine
    # bits, each of which sends "not all zero" and "all one" on an inv_2,
    # and the group nearest the registers, which tests the other five
    # and joins the slices under the mux by bit 23. A slice lies within
    # SPAN_UM of that group, so that a single-drive gate carries its nets.
    median = (sorted(center(flop)[0] for flop in error_flops)[12], sorted(center(flop)[1] for flop in error_flops)[12])
    local = min(group_cells, key=lambda group: (manhattan(group_places[group], median), group))
    sizes = {"local": LOCAL_BITS, "first": SLICE_BITS, "second": SLICE_BITS}

    def assign(groups):
        # greedy by cost, then pairwise swaps while they gain
        slots = {}
        room = dict(sizes)
        for value, bit, slot in sorted((cost(bit, groups[slot]), bit, slot) for bit in range(23) for slot in sizes):
            if bit not in slots and room[slot]:
                slots[bit] = slot
                room[slot] -= 1
        improved = True
        while improved:
            improved = False
            for first in range(23):
                for second in range(first + 1, 23):
                    a, b = slots[first], slots[second]
                    if a == b:
                        continue
                    change = (cost(first, groups[b]) + cost(second, groups[a])) - (cost(first, groups[a]) + cost(second, groups[b]))
                    if change < 0:
                        slots[first], slots[second] = b, a
                        improved = True
        return sum(cost(bit, groups[slot]) for bit, slot in slots.items()), slots

    slice_kinds = {"nor4": 2, "nand4": 2, "nand2": 2, "nor2": 2, "inv": 2}
    candidates = [group for group in sorted(group_cells) if group != local and
                  manhattan(group_places[group], group_places[local]) <= SPAN_UM * dbu and
                  all(len(free.get((group, kind), [])) >= count for kind, count in slice_kinds.items())]
    best = None
    for first in candidates:
        for second in candidates:
            if first < second:
                groups = {"local": local, "first": first, "second": second}
                total, slots = assign(groups)
                # each slice sends two nets back to the local group
                total += 2 * sum(manhattan(group_places[group], group_places[local]) for group in (first, second))
                if best is None or total < best[0]:
                    best = (total, groups, slots)
    if best is None:
        fail("no two groups can take a slice of the compare")
    total, groups, slots = best
    bits = {slot: sorted(bit for bit, where in slots.items() if where == slot) for slot in sizes}
    for slot in sizes:
        lines.append(f"{slot} slice in group {groups[slot]}: bits " + " ".join(
            f"{bit} ({tap(bit, groups[slot]).getName()}, {cost(bit, groups[slot]) / dbu:.0f} um)" for bit in bits[slot]))

    nets = {}
    roles = []

    def role(name, group, kind, inputs):
        roles.append((name, kind, inputs, take(group, kind)))

    def bit_net(bit, group):
        signal = f"e{bit}@{group}"
        nets[signal] = tap(bit, group)
        return signal

    for slot in ("first", "second"):
        group = groups[slot]
        signals = [bit_net(bit, group) for bit in bits[slot]]
        role(f"{slot}_zero_a", group, "nor4", dict(zip("ABCD", signals[0:4])))
        role(f"{slot}_zero_b", group, "nor4", dict(zip("ABCD", signals[4:8])))
        role(f"{slot}_zero_ab_n", group, "nand2", {"A": f"{slot}_zero_a", "B": f"{slot}_zero_b"})
        role(f"{slot}_zero", group, "nor2", {"A": f"{slot}_zero_ab_n", "B": signals[8]})
        role(f"{slot}_zero_n", group, "inv", {"A": f"{slot}_zero"})
        role(f"{slot}_one_a_n", group, "nand4", dict(zip("ABCD", signals[0:4])))
        role(f"{slot}_one_b_n", group, "nand4", dict(zip("ABCD", signals[4:8])))
        role(f"{slot}_one_ab", group, "nor2", {"A": f"{slot}_one_a_n", "B": f"{slot}_one_b_n"})
        role(f"{slot}_one_n", group, "nand2", {"A": f"{slot}_one_ab", "B": signals[8]})
        role(f"{slot}_one", group, "inv", {"A": f"{slot}_one_n"})

    # Five local bits p q r s t and the join. The unused nand2 and nand4
    # inputs stay on HI. The slices' "not all one" nets run from an inv_2 to
    # an inv_2, whose larger gate keeps the net within the side-area antenna
    # ratio; a nor4 input alone broke it by 12% on one of them.
    p, q, r, s_, t = [bit_net(bit, local) for bit in bits["local"]]
    for slot in ("first", "second"):
        role(f"{slot}_one_n_local", local, "inv", {"A": f"{slot}_one"})
    role("local_zero_pq", local, "nor2", {"A": p, "B": q})
    role("local_zero_rs", local, "nor2", {"A": r, "B": s_})
    role("local_zero_n", local, "nand4", {"A": "local_zero_pq", "B": "local_zero_rs"})
    role("local_one_n", local, "nand4", {"A": p, "B": q, "C": r, "D": s_})
    role("local_t_n", local, "nand2", {"A": t})
    # The "not all zero" nets end on a nor4 input, whose small gate broke
    # the side-area antenna ratio on met2 by 6% on one of them. Every input
    # of a spare a21oi or o21ai beside it joins each such net to add gate
    # area, as a diode would add diffusion; its output stays open.
    role("first_zero_n_load", local, "a21oi", {"A1": "first_zero_n", "A2": "first_zero_n", "B1": "first_zero_n"})
    role("second_zero_n_load", local, "o21ai", {"A1": "second_zero_n", "A2": "second_zero_n", "B1": "second_zero_n"})
    role("all_zero", local, "nor4", {"A": "first_zero_n", "B": "second_zero_n", "C": "local_zero_n", "D": t})
    role("all_one", local, "nor4", {"A": "first_one_n_local", "B": "second_one_n_local", "C": "local_one_n", "D": "local_t_n"})
    # e[23] selects the all-zero test of a negative error
    sign = f"e23@{local}"
    nets[sign] = min(tap_nets(error_flops[23].findITerm("Q").getNet()),
                     key=lambda net: (reach(net, group_places[local]), net.getName()))
    role("gain_limited", local, "mux2", {"A0": "all_one", "A1": "all_zero", "S": sign})
    role("read_limited", local, "dfrtp", {"D": "gain_limited"})

    # The gate goes to the free mux2 nearest the moved loads, and the second
    # flag to the free flip-flop nearest that mux. The flag's net from the
    # first flag runs through an even number of inv_2 in other groups, none
    # of its pieces longer than SPAN_UM, by the shortest such path.
    moved_place = mean([center(load.getInst()) for load in moved])
    gate_group = min((group for (group, kind), cells in free.items() if kind == "mux2" and cells and group != local),
                     key=lambda group: (manhattan(center(free[(group, "mux2")][0]), moved_place), group))
    gate_place = center(free[(gate_group, "mux2")][0])
    flag_group = min((group for (group, kind), cells in free.items() if kind == "dfrtp" and cells and group != local),
                     key=lambda group: (manhattan(center(free[(group, "dfrtp")][0]), gate_place), group))
    flag_place = center(free[(flag_group, "dfrtp")][0])
    read_place = center(next(inst for name, _, _, inst in roles if name == "read_limited"))
    stops = {group: center(cells[0]) for (group, kind), cells in free.items() if kind == "inv" and cells}
    places = {"read": read_place, "flag": flag_place, **stops}
    limit = SPAN_UM * dbu
    queue = [(0, "read", 0, ())]
    settled = set()
    path = None
    while queue:
        length, node, parity, route = heapq.heappop(queue)
        if (node, parity) in settled:
            continue
        settled.add((node, parity))
        if node == "flag":
            path = route
            break
        for other in list(stops) + ["flag"]:
            if other == node or other in route:
                continue
            step = manhattan(places[node], places[other])
            if step > limit:
                continue
            if other == "flag":
                if parity == 0:
                    heapq.heappush(queue, (length + step, other, 0, route))
            else:
                heapq.heappush(queue, (length + step, other, 1 - parity, route + (other,)))
    if path is None:
        fail(f"no path of inverters within {SPAN_UM} um from the first flag to the second")
    source = "read_limited"
    for index, group in enumerate(path):
        role(f"read_limited_{index + 1}", group, "inv", {"A": source})
        source = f"read_limited_{index + 1}"
    role("correction_limited", flag_group, "dfrtp", {"D": source})
    # A1 stays on the group's LO, so the mux passes the valid only while the flag is clear
    nets["valid"] = valid_net
    role("update_valid", gate_group, "mux2", {"A0": "valid", "S": "correction_limited"})

    # With the period table's writes behind the gate, the valid register
    # drives little more than its scan load, and the scan path to the next
    # register fell to +0.026 ns of hold at ff, under the flat check's
    # 0.05 ns. The scan load takes the valid through two inv_2 of the
    # group nearest the register instead.
    scan_loads = [iterm for iterm in valid_net.getITerms() if iterm.isInputSignal() and iterm.getMTerm().getName() == "SCD"]
    if len(scan_loads) != 1:
        fail(f"the valid drives {len(scan_loads)} scan inputs, not one")
    scan_group = min((group for (group, kind), cells in free.items() if kind == "inv" and len(cells) >= 2),
                     key=lambda group: (manhattan(group_places[group], center(valid_flop)), group))
    role("valid_scan_n", scan_group, "inv", {"A": "valid"})
    role("valid_scan", scan_group, "inv", {"A": "valid_scan_n"})

    chosen = {}
    by_name = {}
    order = []
    for name, kind, inputs, inst in roles:
        chosen[name] = inst
        by_name[name] = (name, kind, inputs, moved if name == "update_valid" else [])
        order.append(name)
        lines.append(f"{name:20s} {inst.getName():28s} at ({center(inst)[0] / dbu:.2f}, {center(inst)[1] / dbu:.2f})")
    lines.append(f"{len(order)} spares: " + ", ".join(
        f"{sum(1 for _, kind, _, _ in roles if kind == k)} {k}" for k in sorted({kind for _, kind, _, _ in roles})))

    # clocks of the flags
    for name in ("read_limited", "correction_limited"):
        clock = chosen[name].findITerm("CLK")
        if clock_gate_of(clock) != engine_gate:
            fail(f"{chosen[name].getName()} is not on the engine's clock")
        lines.append(f"{name} clocked by {clock.getNet().getName()}, behind {engine_gate.getName()}")

    # snapshot of the connections, then the edits
    before = {}
    for net in block.getNets():
        if not net.isSpecial():
            before[net.getName()] = sorted(f"{i.getInst().getName()}/{i.getMTerm().getName()}" for i in net.getITerms())

    # the flow's layers and adjustments
    tcl(design, "set_routing_layers -signal met1-met4 -clock met3-met4")
    for layer, adjustment in (("met1", 0.4), ("met2", 0.3), ("met3", 0.15), ("met4", 0.1)):
        tcl(design, f"set_global_routing_layer_adjustment {layer} {adjustment}")
    antennas_before = int(design.evalTclString("check_antennas"))
    markers = block.findMarkerCategory("Global route")
    if markers is not None:
        odb.dbMarkerCategory.destroy(markers)
    tcl(design, "global_route -start_incremental -allow_congestion")

    ties = set()
    for name, inst in chosen.items():
        inst.setDoNotTouch(False)
        match = SPARE_NAME.fullmatch(inst.getName())
        for output in ("hi", "lo"):
            tie = block.findNet(f"spare_{REGION}_{match.group(2)}_{output}")
            tie.setDoNotTouch(False)
            ties.add(tie)
    for name in order:
        _, kind, inputs, loads = by_name[name]
        inst = chosen[name]
        for pin, signal in inputs.items():
            iterm = inst.findITerm(pin)
            iterm.disconnect()
            iterm.connect(nets[signal] if signal in nets else nets.setdefault(signal, odb.dbNet_create(block, f"eco1_{signal}")))
        if name.endswith("_load"):
            continue
        output = output_of(inst)
        net = nets.get(name) or odb.dbNet_create(block, f"eco1_{name}")
        nets[name] = net
        output.connect(net)
    # nets made before their driver was chosen are looked up again by name
    for load in moved:
        load.disconnect()
        load.connect(nets["update_valid"])
    scan_loads[0].disconnect()
    scan_loads[0].connect(nets["valid_scan"])
    for tie in ties:
        tie.setDoNotTouch(True)

    # every net whose pins changed is routed again
    touched = []
    for net in block.getNets():
        if net.isSpecial():
            continue
        pins = sorted(f"{i.getInst().getName()}/{i.getMTerm().getName()}" for i in net.getITerms())
        if before.get(net.getName()) != pins:
            touched.append(net)
    lines.append(f"{len(touched)} nets with changed pins: " + " ".join(sorted(net.getName() for net in touched)))
    with open(os.path.join(os.path.dirname(result), "eco1_touched_nets.txt"), "w") as channel:
        channel.write("\n".join(sorted(net.getName() for net in touched)) + "\n")

    # register names of the patched synthesis
    # Renamed after the comparison of pins, so that the registers' clock and
    # data nets keep their wires. The run of runs/eco_1.rst renamed them
    # first and routed 7 such nets again.
    renames = dict(RENAMES)
    renames[chosen["read_limited"].getName()] = READ_FLAG
    renames[chosen["correction_limited"].getName()] = CORRECTION_FLAG
    for old, new in renames.items():
        inst = block.findInst(old)
        if inst is None or block.findInst(new) is not None or not inst.rename(new):
            fail(f"{old} cannot be renamed {new}")
        lines.append(f"renamed {old} -> {new}")
    with open(os.path.join(os.path.dirname(result), "eco1_renames.txt"), "w") as channel:
        channel.write("".join(f"{old} -> {new}\n" for old, new in renames.items()))

    for net in touched:
        wire = net.getWire()
        if wire is not None:
            odb.dbWire.destroy(wire)
    tcl(design, "global_route -end_incremental -allow_congestion -verbose")

    reports = os.path.dirname(report)

    tcl(design, f"detailed_route -output_drc {reports}/eco1_route_drc.rpt -verbose 1")
    violations = design.evalTclString("drt::detailed_route_num_drvs")
    if not violations.isdigit():
        fail(f"detailed route: {violations}")
    if int(violations):
        fail(f"{violations} routing violations, see {reports}/eco1_route_drc.rpt")
    if design.evalTclString("design_is_routed -verbose") != "1":
        fail("nets are left unrouted")
    antennas = int(design.evalTclString(f"check_antennas -report_file {reports}/eco1_antenna.rpt"))
    # judged by eco1-layout-check, so that the database stays for the reports
    lines.append(f"antenna violations: {antennas_before} before, {antennas} after")

    print("\n".join(lines))
    with open(report, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    design.writeDb(result)
    tcl(design, f"write_def {os.environ['DEF']}")
    tcl(design, f"write_verilog {os.environ['VERILOG']}")


main()
