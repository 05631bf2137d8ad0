import os
import re
import sys

import odb

RAM_MASTER = "sky130_sram_2kbyte_1rw1r_32x512_8"
QUADRANT_MASTER = "tdc_quadrant"
FRONTEND_MASTER = "readout_frontend"

# partition: the requirements accept at most 54%. The placed partition fills
# 53.60%, and the lower edge catches a netlist that lost a block of logic
# (Kaval-TDC specification, Sizes).
UTILIZATION_PCT = (53.0, 54.0)
# the RAM channel above the partition is 128.38 um wide
INPUT_WINDOW_UM = (0.0, 128.0)
QUADRANT_TOP_LAYER = "met4"

# top
TOP_LAYER = "met5"
FRONTEND_KEEP_OUT_UM = 25.0
MAX_PLAIN_CHANNEL_UM = 30.0
MERGER_BAND_MAX_PCT = 68.0
GCELL_UM = 6.9

# spare cells (flow/spare_cells.tcl)
SPARE_PREFIX = "spare_"
TIE_MASTER = "sky130_fd_sc_hd__conb_1"

# scan: eight own chains at each level
SCAN_CHAINS = 8
MAX_CHAIN = 1000
RAM_TOP_OFFSET_UM = 0.8
WEST_PORTS = r"(clk|rst_n|cmd_\w+|shot_start|scan_\w+)"
SOUTH_PORTS = r"ts_\w+"
ORIENTATIONS = {RAM_MASTER: "R270", FRONTEND_MASTER: "R0", QUADRANT_MASTER: "R0"}

failures = []
before_placement = False


def item(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
    if not passed:
        failures.append(name)


# items that need placed cells or the placement stage's settings
def placed_item(name, passed, detail):
    if before_placement:
        print(f"NOT JUDGED {name}: the database is from before placement")
    else:
        item(name, passed, detail)


def port_base(name):
    return re.sub(r"\[\d+\]$", "", name)


def side_of(box, die):
    gaps = {
        "west": box.xMin() - die.xMin(),
        "east": die.xMax() - box.xMax(),
        "south": box.yMin() - die.yMin(),
        "north": die.yMax() - box.yMax(),
    }
    return min(gaps, key=gaps.get)


def pin_box(term):
    boxes = [box for pin in term.getBPins() for box in pin.getBoxes()]
    if not boxes:
        return None
    box = odb.Rect(boxes[0].xMin(), boxes[0].yMin(), boxes[0].xMax(), boxes[0].yMax())
    for other in boxes[1:]:
        box.merge(odb.Rect(other.xMin(), other.yMin(), other.xMax(), other.yMax()))
    return box


def overlaps(first, second):
    return first.xMin() < second.xMax() and second.xMin() < first.xMax() and first.yMin() < second.yMax() and second.yMin() < first.yMax()


def standard_cells(block):
    return [inst for inst in block.getInsts() if inst.getMaster().getType().startswith("CORE")]


BUFFER = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|bufbuf|clkdlybuf\w+|dlygate\w+|dlymetal\w+)_\d+")


def source_net(net):
    # back through repair buffers to the net of a port
    for _ in range(64):
        if net is None or net.getBTerms():
            return net
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not BUFFER.fullmatch(drivers[0].getInst().getMaster().getName()):
            return net
        net = drivers[0].getInst().findITerm("A").getNet()
    return net


def tied(iterm):
    net = iterm.getNet()
    drivers = [other for other in net.getITerms() if other.isOutputSignal()] if net else []
    return len(drivers) == 1 and drivers[0].getInst().getMaster().getName() == TIE_MASTER


# A spare flip-flop stays out of the chains: named spare_*, its data and reset
# pins on a tie cell, and its outputs unconnected. Any other plain flop fails.
def spare_flop(inst):
    if not inst.getName().startswith(SPARE_PREFIX):
        return False
    for iterm in inst.getITerms():
        name = iterm.getMTerm().getName()
        if iterm.getMTerm().getSigType() in ("POWER", "GROUND") or name == "CLK":
            continue
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return False
        if iterm.isInputSignal() and not tied(iterm):
            return False
    return True


def check_scan(block):
    enable = block.findBTerm("scan_en")
    enable_net = enable.getNet() if enable else None
    sources = {}
    flops = 0
    spares = 0
    plain = []
    loose = []
    for inst in block.getInsts():
        master = inst.getMaster()
        pins = {mterm.getName() for mterm in master.getMTerms()}
        if "CLK" not in pins or not pins & {"Q", "Q_N"}:
            continue
        if "SCE" not in pins and spare_flop(inst):
            spares += 1
            continue
        flops += 1
        if "SCE" not in pins:
            plain.append(inst.getName())
        else:
            net = inst.findITerm("SCE").getNet()
            key = net.getId() if net else None
            if key not in sources:
                sources[key] = source_net(net)
            if enable_net is None or sources[key] != enable_net:
                loose.append(inst.getName())
    item("scan flops", flops > 0 and not plain, f"{flops - len(plain)} of {flops} flip-flops are scan flip-flops, {spares} tied spare flip-flops left out" + (f", plain: {' '.join(plain[:5])}" if plain else ""))
    item("scan enable", flops > 0 and not loose, f"SCE on scan_en, directly or through buffers, at {flops - len(plain) - len(loose)} scan flip-flops" + (f", not: {' '.join(loose[:5])}" if loose else ""))


def chain_loads(net, seen):
    # scan inputs on a net, through repair buffers
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        name = iterm.getMTerm().getName()
        if name == "SCD":
            found.append(inst)
        elif BUFFER.fullmatch(inst.getMaster().getName()) and inst.getId() not in seen:
            seen.add(inst.getId())
            output = next((other.getNet() for other in inst.getITerms() if other.isOutputSignal()), None)
            if output is not None:
                found += chain_loads(output, seen)
    return found


def reaches_port(net, name, seen):
    if any(term.getName() == name for term in net.getBTerms()):
        return True
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isInputSignal() and BUFFER.fullmatch(inst.getMaster().getName()) and inst.getId() not in seen:
            seen.add(inst.getId())
            output = next((other.getNet() for other in inst.getITerms() if other.isOutputSignal()), None)
            if output is not None and reaches_port(output, name, seen):
                return True
    return False


def check_chains(block):
    # each own chain from scan_in[i] to scan_out[i], every scan flop on one
    scan_flops = {inst.getId() for inst in block.getInsts() if inst.getMaster().findMTerm("SCD") is not None}
    covered = set()
    problems = []
    lengths = []
    for index in range(SCAN_CHAINS):
        term = block.findBTerm(f"scan_in[{index}]")
        net = term.getNet() if term else None
        length = 0
        while net is not None:
            loads = chain_loads(net, set())
            if len(loads) != 1:
                break
            flop = loads[0]
            if flop.getId() in covered:
                problems.append(f"chain {index} meets {flop.getName()} twice")
                net = None
                break
            covered.add(flop.getId())
            length += 1
            net = flop.findITerm("Q").getNet()
        if net is None or not reaches_port(net, f"scan_out[{index}]", set()):
            problems.append(f"chain {index} does not end on scan_out[{index}] after {length} flops")
        lengths.append(length)
    missing = len(scan_flops - covered)
    if missing:
        problems.append(f"{missing} scan flops on no chain")
    longest = max(lengths) if lengths else 0
    if longest > MAX_CHAIN:
        problems.append(f"a chain of {longest} flops")
    placed_item("scan chains", not problems and lengths, f"{len(lengths)} chains of {min(lengths)} to {longest} flops (at most {MAX_CHAIN}), {len(covered)} of {len(scan_flops)} scan flops" + (f", {'; '.join(problems[:5])}" if problems else ""))


def check_layer(block, tech, name):
    wanted = tech.findLayer(name).getRoutingLevel()
    level = block.getMaxRoutingLayer()
    placed_item("routing layers", level == wanted, f"top routing level {level}, {name} is {wanted}")
    high = []
    for term in block.getBTerms():
        for pin in term.getBPins():
            for box in pin.getBoxes():
                layer = box.getTechLayer()
                if layer is not None and layer.getRoutingLevel() > wanted and term.getSigType() not in ("POWER", "GROUND"):
                    high.append(term.getName())
    item("signal pin layers", not high, f"signal pins at most on {name}" + (f", above: {' '.join(high[:5])}" if high else ""))


def check_quadrant(block, tech, micron):
    core = block.getCoreArea()
    die = block.getDieArea()
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in standard_cells(block))
    utilization = 100.0 * area / (core.dx() * core.dy())
    low, high = UTILIZATION_PCT
    item("utilization", low <= utilization <= high, f"{utilization:.2f}% of the core (cells and taps), window {low} to {high}%")

    misplaced = []
    inputs = 0
    for term in block.getBTerms():
        box = pin_box(term)
        name = term.getName()
        if term.getSigType() in ("POWER", "GROUND"):
            layers = {box.getTechLayer().getName() for pin in term.getBPins() for box in pin.getBoxes()}
            if layers != {QUADRANT_TOP_LAYER}:
                misplaced.append(f"{name} on {' '.join(sorted(layers))}")
            continue
        if box is None:
            misplaced.append(f"{name} has no pin")
            continue
        if term.getIoType() == "INPUT":
            inputs += 1
            x0 = micron(box.xMin() - die.xMin())
            x1 = micron(box.xMax() - die.xMin())
            if side_of(box, die) != "north" or x0 < INPUT_WINDOW_UM[0] or x1 > INPUT_WINDOW_UM[1]:
                misplaced.append(f"{name} at x {x0:.2f} on the {side_of(box, die)} edge")
        elif port_base(name) in ("stamp_valid", "stamp_data") and side_of(box, die) != "south":
            misplaced.append(f"{name} on the {side_of(box, die)} edge")
    item("pins", inputs > 0 and not misplaced, f"{inputs} inputs on the top edge within {INPUT_WINDOW_UM[0]} to {INPUT_WINDOW_UM[1]} um, stamp outputs on the bottom edge, supply pins on {QUADRANT_TOP_LAYER}" + (f", misplaced: {'; '.join(misplaced[:5])}" if misplaced else ""))

    check_layer(block, tech, QUADRANT_TOP_LAYER)
    check_scan(block)
    check_chains(block)


def check_top(block, tech, micron):
    die = block.getDieArea()
    core = block.getCoreArea()
    macros = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            macros.setdefault(inst.getMaster().getName(), []).append(inst)
    counts = {name: len(macros.get(name, [])) for name in (RAM_MASTER, QUADRANT_MASTER, FRONTEND_MASTER)}
    complete = counts == {RAM_MASTER: 4, QUADRANT_MASTER: 4, FRONTEND_MASTER: 1}
    item("macros", complete, ", ".join(f"{count} {name}" for name, count in counts.items()))
    if not complete:
        return

    # orientations
    wrong = [f"{inst.getName()} {inst.getOrient()}" for name, orient in ORIENTATIONS.items() for inst in macros[name] if inst.getOrient() != orient]
    item("orientations", not wrong, "RAMs R270 (E), front end and partitions R0 (N)" + (f", wrong: {'; '.join(wrong)}" if wrong else ""))

    # keep-outs
    frontend = macros[FRONTEND_MASTER][0].getBBox()
    margin = int(round(FRONTEND_KEEP_OUT_UM * block.getDbUnitsPerMicron()))
    keep_out = odb.Rect(frontend.xMin() - margin, frontend.yMin() - margin, frontend.xMax() + margin, frontend.yMax() + margin)
    inside = core.xMin() <= keep_out.xMin() and keep_out.xMax() <= core.xMax() and core.yMin() <= keep_out.yMin() and keep_out.yMax() <= core.yMax()
    covered = any(
        not blockage.isSoft()
        and blockage.getBBox().xMin() <= keep_out.xMin()
        and keep_out.xMax() <= blockage.getBBox().xMax()
        and blockage.getBBox().yMin() <= keep_out.yMin()
        and keep_out.yMax() <= blockage.getBBox().yMax()
        for blockage in block.getBlockages()
    )
    clearance = {
        "west": micron(frontend.xMin() - core.xMin()),
        "east": micron(core.xMax() - frontend.xMax()),
        "south": micron(frontend.yMin() - core.yMin()),
        "north": micron(core.yMax() - frontend.yMax()),
    }
    item(
        "front-end clearance",
        inside and covered,
        f"{FRONTEND_KEEP_OUT_UM} um on every side inside the core, under a hard placement blockage"
        + f" (to the core's edges: {', '.join(f'{side} {gap:.2f}' for side, gap in clearance.items())} um)"
        + ("" if inside else ", the band leaves the core")
        + ("" if covered else ", no hard blockage covers the band"),
    )
    cells = standard_cells(block)
    near = [inst.getName() for inst in cells if overlaps(inst.getBBox(), keep_out)]
    placed_item("front-end keep-out", not near, f"no standard cell within {FRONTEND_KEEP_OUT_UM} um of the front end" + (f", found {len(near)}: {' '.join(near[:5])}" if near else ""))
    boxes = [inst.getBBox() for name in macros for inst in macros[name]]
    under = [inst.getName() for inst in cells if any(overlaps(inst.getBBox(), box) for box in boxes)]
    placed_item("under macros", not under, "no standard cell under a RAM, partition or the front end" + (f", found {len(under)}: {' '.join(under[:5])}" if under else ""))
    unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
    placed_item("placed", not unplaced, f"{len(cells)} standard cells placed" + (f", unplaced: {' '.join(unplaced[:5])}" if unplaced else ""))

    # channels
    rams = sorted(macros[RAM_MASTER], key=lambda inst: inst.getBBox().xMin())
    quadrants = sorted(macros[QUADRANT_MASTER], key=lambda inst: inst.getBBox().xMin())
    outside = []
    for index, quadrant in enumerate(quadrants):
        west = rams[index - 1].getBBox().xMax() if index else core.xMin()
        east = rams[index].getBBox().xMin()
        for iterm in quadrant.getITerms():
            mterm = iterm.getMTerm()
            if mterm.getIoType() != "INPUT" or mterm.getSigType() in ("POWER", "GROUND"):
                continue
            box = iterm.getBBox()
            if box.xMin() < west or box.xMax() > east or box.yMax() < quadrant.getBBox().yMax():
                outside.append(f"{quadrant.getName()}/{mterm.getName()}")
    item("input channels", not outside, "every partition input on its top edge under its RAM channel" + (f", outside: {' '.join(outside[:5])}" if outside else ""))
    edges = [core.xMin()] + [x for quadrant in quadrants for x in (quadrant.getBBox().xMin(), quadrant.getBBox().xMax())] + [core.xMax()]
    channels = [micron(east - west) for west, east in zip(edges[0::2], edges[1::2])]
    item("partition channels", max(channels[1:-1]) <= MAX_PLAIN_CHANNEL_UM, "between partitions " + ", ".join(f"{width:.2f}" for width in channels[1:-1]) + f" um, at most {MAX_PLAIN_CHANNEL_UM}")
    tops = [micron(ram.getBBox().yMax()) - RAM_TOP_OFFSET_UM for ram in rams]
    aligned = all(abs(top / GCELL_UM - round(top / GCELL_UM)) < 1e-4 for top in tops)
    item("RAM top edges", aligned, f"at {micron(rams[0].getBBox().yMax()):.2f} um, {RAM_TOP_OFFSET_UM} um above a multiple of {GCELL_UM} um")

    # merger band
    band_top = min(quadrant.getBBox().yMin() for quadrant in quadrants)
    band_area = core.dx() * (band_top - core.yMin())
    area = 0
    for inst in cells:
        box = inst.getBBox()
        if (box.yMin() + box.yMax()) // 2 < band_top:
            area += inst.getMaster().getWidth() * inst.getMaster().getHeight()
    band = 100.0 * area / band_area
    placed_item("merger band", band <= MERGER_BAND_MAX_PCT, f"cells and taps fill {band:.1f}% of {micron(band_top - core.yMin()):.2f} um x {micron(core.dx()):.2f} um, at most {MERGER_BAND_MAX_PCT}%")

    # ports
    misplaced = []
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        name = term.getName()
        box = pin_box(term)
        wanted = "west" if re.fullmatch(WEST_PORTS, port_base(name)) else "south" if re.fullmatch(SOUTH_PORTS, port_base(name)) else None
        if box is None or wanted is None or side_of(box, die) != wanted:
            misplaced.append(f"{name} {side_of(box, die) if box else 'unplaced'}")
    item("pins", not misplaced, "clk, rst_n, cmd_*, shot_start and scan_* on the west edge, ts_* on the south edge" + (f", misplaced: {'; '.join(misplaced[:5])}" if misplaced else ""))

    check_layer(block, tech, TOP_LAYER)
    check_scan(block)
    check_chains(block)


def main():
    global before_placement
    paths = sys.argv[1:]
    if not paths:
        sys.exit("usage: check_floorplan.py [--floorplan] DATABASE...")
    for path in paths:
        if path == "--floorplan":
            before_placement = True
            continue
        print(f"{path}:")
        if not os.path.isfile(path):
            item("database", False, f"{path} not found")
            continue
        database = odb.dbDatabase.create()
        odb.read_db(database, path)
        block = database.getChip().getBlock() if database.getChip() else None
        if block is None:
            item("database", False, f"{path} holds no design")
            continue
        tech = database.getTech()
        units = block.getDbUnitsPerMicron()

        def micron(value):
            return value / units

        if block.getName() == QUADRANT_MASTER:
            check_quadrant(block, tech, micron)
        elif block.getName() == "kaval_tdc":
            check_top(block, tech, micron)
        else:
            item("design", False, f"{block.getName()} is neither tdc_quadrant nor kaval_tdc")
    print(f"check_floorplan: {'FAIL, ' + ', '.join(failures) if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


main()
