import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from antenna_rules import least_gate, technology

STATED_MAX = 0.06


def fail(message):
    print(f"pin_antenna: FAIL {message}")
    sys.exit(1)


def require_env(name):
    value = os.environ.get(name, "")
    if not value:
        fail(f"{name} is not set")
    return value


def gate_area(mterm):
    if not mterm.hasDefaultAntennaModel():
        return 0.0
    return max([area for area, _ in mterm.getDefaultAntennaModel().getGateArea()] or [0.0])


def diffusion_area(mterm):
    return max([area for area, _ in mterm.getDiffArea()] or [0.0])


def cut_of(via, dbu):
    area = 0.0
    name = None
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer and layer.getType() == "CUT":
            area += box.getDX() * box.getDY() / dbu / dbu
            name = layer.getName()
    return name, area


def wire_areas(wire, rules, dbu):
    # side areas as the router's checker counts a segment, 2 t (length + width)
    side, cuts = {}, {}
    top_level = 0
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    previous = None
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
            previous = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint() if opcode == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
            if previous is not None:
                length = (abs(point[0] - previous[0]) + abs(point[1] - previous[1])) / dbu
                if length > 0:
                    name = layer.getName()
                    rule = rules[name]
                    side[name] = side.get(name, 0.0) + 2 * rule["thickness"] * (length + layer.getWidth() / dbu)
            previous = point
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            name, area = cut_of(via, dbu)
            if name is None:
                fail(f"via {via.getName()} has no cut")
            cuts[name] = cuts.get(name, 0.0) + area
            bottom, top = via.getBottomLayer(), via.getTopLayer()
            layer = top if layer.getName() == bottom.getName() else bottom
        if layer is not None:
            top_level = max(top_level, layer.getRoutingLevel())
        opcode = decoder.next()
    return side, cuts, top_level


def pin_level(bterm):
    levels = [box.getTechLayer().getRoutingLevel() for pin in bterm.getBPins() for box in pin.getBoxes()]
    if not levels:
        fail(f"pin {bterm.getName()} has no shape")
    return min(levels)


def stated_gate_areas(block, rules):
    dbu = block.getDbUnitsPerMicron()
    rows = []
    for bterm in block.getBTerms():
        if bterm.getIoType() != "INPUT" or bterm.getSigType() not in ("SIGNAL", "CLOCK", "RESET", "SCAN"):
            continue
        net = bterm.getNet()
        if net is None:
            fail(f"input pin {bterm.getName()} has no net")
        gate = sum(gate_area(iterm.getMTerm()) for iterm in net.getITerms() if iterm.isInputSignal())
        diffusion = sum(diffusion_area(iterm.getMTerm()) for iterm in net.getITerms())
        wire = net.getWire()
        side, cuts, top_level = wire_areas(wire, rules, dbu) if wire else ({}, {}, 0)
        level = pin_level(bterm)

        # Above the net's highest layer every gate and diode inside joins the
        # pin. Below it a gate may join only through a higher metal, so those
        # layers' own wire is listed as exposed and left to the GDS check.
        bound = gate
        exposed = 0.0
        for name, amount in list(side.items()) + list(cuts.items()):
            tech_layer = block.getDb().getTech().findLayer(name)
            layer_level = tech_layer.getRoutingLevel() if tech_layer.getType() == "ROUTING" else \
                tech_layer.getUpperLayer().getRoutingLevel() - 1
            if layer_level >= top_level or top_level <= level:
                bound = min(bound, least_gate(rules[name]["points"], gate, diffusion, amount))
            elif layer_level >= level and name in side:
                exposed = max(exposed, amount)
        stated = min(STATED_MAX, bound)
        rows.append({
            "pin": bterm.getName(), "gate": gate, "diffusion": diffusion, "pin_level": level,
            "net_level": top_level, "bound": bound, "stated": stated, "exposed_side": exposed,
            "side": side, "cuts": cuts,
        })
    if not rows:
        fail("no input pin found")
    return rows


def patch_lef(path, stated):
    lines = open(path).read().split("\n")
    output = []
    pin = None
    added = 0
    for line in lines:
        output.append(line)
        opened = re.match(r"\s*PIN\s+(\S+)\s*$", line)
        if opened:
            pin = opened.group(1)
        elif pin and re.match(r"\s*ANTENNA(GATE|DIFF)AREA\b", line):
            fail(f"{path}: pin {pin} already states an antenna area")
        elif pin and re.match(r"\s*DIRECTION\s+INPUT\s*;", line):
            if pin not in stated:
                fail(f"{path}: input pin {pin} is not an input of the database")
            indent = line[: len(line) - len(line.lstrip())]
            output.append(f"{indent}ANTENNAGATEAREA {stated[pin]:.4f} ;")
            added += 1
        elif pin and line.strip() == f"END {pin}":
            pin = None
    if added != len(stated):
        fail(f"{path}: {added} input pins given a gate area, the database has {len(stated)}")
    with open(path, "w") as channel:
        channel.write("\n".join(output))
    return added


def write_report(path, rows):
    layers = ["li1", "met1", "met2", "met3", "met4", "met5"]
    cut_layers = ["mcon", "via", "via2", "via3", "via4"]
    with open(path, "w") as channel:
        channel.write(",".join(["pin", "gate_um2", "diffusion_um2", "pin_level", "net_level", "bound_um2",
                                "stated_um2", "exposed_side_um2"] + [f"side_{name}" for name in layers]
                               + [f"cut_{name}" for name in cut_layers]) + "\n")
        for row in sorted(rows, key=lambda entry: entry["bound"]):
            values = [row["pin"], f"{row['gate']:.4f}", f"{row['diffusion']:.4f}", str(row["pin_level"]),
                      str(row["net_level"]), f"{row['bound']:.4f}", f"{row['stated']:.4f}",
                      f"{row['exposed_side']:.2f}"]
            values += [f"{row['side'].get(name, 0.0):.2f}" for name in layers]
            values += [f"{row['cuts'].get(name, 0.0):.4f}" for name in cut_layers]
            channel.write(",".join(values) + "\n")


tech = Tech()
design = Design(tech)
design.readDb(require_env("SOURCE"))
block = design.getBlock()
try:
    rules = technology(require_env("TECH_LEF"))
except ValueError as error:
    fail(str(error))
rows = stated_gate_areas(block, rules)

# A bound at or below zero means the partition's own wire breaks the rule
# at this pin with nothing outside it.
broken = [row["pin"] for row in rows if row["bound"] <= 0]
if broken:
    fail(f"{len(broken)} pins break the rule on their own wire: {' '.join(broken[:10])}")

write_report(require_env("REPORT"), rows)
added = patch_lef(require_env("LEF"), {row["pin"]: row["stated"] for row in rows})
least = min(rows, key=lambda row: row["bound"])
lowered = sum(1 for row in rows if row["stated"] < STATED_MAX)
exposed = sum(1 for row in rows if row["exposed_side"] > 0)
print(f"pin_antenna: {added} input pins, least bound {least['bound']:.4f} um2 ({least['pin']}), "
      f"{lowered} stated below {STATED_MAX}, {exposed} with wire exposed below the net's top layer")
