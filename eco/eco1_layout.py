import collections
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

    # free spares of the engine region
    free = collections.defaultdict(list)
    for inst in block.getInsts():
        match = SPARE_NAME.fullmatch(inst.getName())
        if match is None or match.group(1) != REGION:
            continue
        group = f"spare_{REGION}_{match.group(2)}"
        ties = {f"{group}_hi", f"{group}_lo"}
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
            free[inst.getMaster().getName()].append(inst)
    lines.append("free spares of region " + REGION + ": " +
                 ", ".join(f"{len(cells)} {master.replace(PREFIX, '')}" for master, cells in sorted(free.items())))

    # The new logic, from the register bits to the gate. Each cell takes the
    # free spare of its type in the region nearest to the mean of the cells
    # that it joins and that are already fixed.
    error_nets = [flop.findITerm("Q").getNet() for flop in error_flops]
    nets = {f"e{bit}": net for bit, net in enumerate(error_nets)}
    nets["valid"] = valid_net
    places = {f"e{bit}": center(flop) for bit, flop in enumerate(error_flops)}
    places["valid"] = center(valid_flop)
    roles = []
    for index in range(6):
        bits = [f"e{bit}" for bit in range(4 * index, min(4 * index + 4, 23))]
        roles.append((f"zero_{index}", "nor4_1", dict(zip("ABCD", bits)), []))
        roles.append((f"one_{index}", "nand4_1", dict(zip("ABCD", bits)), []))
    roles += [
        ("zero_low_n", "nand4_1", {"A": "zero_0", "B": "zero_1", "C": "zero_2", "D": "zero_3"}, []),
        ("zero_high_n", "nand2_1", {"A": "zero_4", "B": "zero_5"}, []),
        ("all_zero", "nor2_1", {"A": "zero_low_n", "B": "zero_high_n"}, []),
        ("one_low", "nor4_1", {"A": "one_0", "B": "one_1", "C": "one_2", "D": "one_3"}, []),
        ("one_high", "nor2_1", {"A": "one_4", "B": "one_5"}, []),
        ("all_one_n", "nand2_1", {"A": "one_low", "B": "one_high"}, []),
        ("all_one", "inv_2", {"A": "all_one_n"}, []),
        # e[23] selects the all-zero test of a negative error
        ("gain_limited", "mux2_1", {"A0": "all_one", "A1": "all_zero", "S": "e23"}, []),
        ("read_limited", "dfrtp_1", {"D": "gain_limited"}, []),
        # A1 stays on the group's LO, so the mux passes the valid only while the flag is clear
        ("update_valid", "mux2_1", {"A0": "valid", "S": "correction_limited"}, moved),
        ("correction_limited", "dfrtp_1", {"D": "read_limited"}, ["update_valid"]),
    ]
    chosen = {}
    order = ["zero_%d" % i for i in range(6)] + ["one_%d" % i for i in range(6)]
    by_name = {role[0]: role for role in roles}
    order += ["zero_low_n", "zero_high_n", "all_zero", "one_low", "one_high", "all_one_n", "all_one",
              "gain_limited", "read_limited", "update_valid", "correction_limited"]
    for name in order:
        _, kind, inputs, loads = by_name[name]
        points = [places[signal] for signal in inputs.values() if signal in places]
        for load in loads:
            points.append(places[load] if isinstance(load, str) else center(load.getInst()))
        anchor = mean(points)
        candidates = free.get(PREFIX + kind, [])
        if not candidates:
            fail(f"no free spare {kind} left in region {REGION} for {name}")
        inst = min(candidates, key=lambda cell: (manhattan(center(cell), anchor), cell.getName()))
        candidates.remove(inst)
        chosen[name] = inst
        places[name] = center(inst)
        distance = manhattan(center(inst), anchor) / dbu
        lines.append(f"{name:20s} {inst.getName():28s} {kind:8s} at ({center(inst)[0] / dbu:.2f}, {center(inst)[1] / dbu:.2f}) "
                     f"{distance:.1f} um from its anchor")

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

    # The global router is set to met1 and met2 for the touched nets, the
    # detailed router to the release's met1 to met4. With met1 to met4 for
    # both, the long nets of the compare broke the side-area antenna rule at
    # 5 pins, and jumpers from repair_antennas did not clear them; a diode
    # would be a new cell. This setting left 2, and the nets still reached
    # met3 and met4, so it did not hold them to met2.
    tcl(design, "set_routing_layers -signal met1-met2 -clock met3-met4")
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
        output = output_of(inst)
        net = nets.get(name) or odb.dbNet_create(block, f"eco1_{name}")
        nets[name] = net
        output.connect(net)
    # nets made before their driver was chosen are looked up again by name
    for load in moved:
        load.disconnect()
        load.connect(nets["update_valid"])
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

    # the router reads the release's range, which its other nets use
    tcl(design, "set_routing_layers -signal met1-met4 -clock met3-met4")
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
