import math
import os
import re
import sys

import odb
from openroad import Design, Tech

SITE_WIDTH = 0.46
ROW_HEIGHT = 2.72

# outline
# The width sets the partition pitch of the top (width plus a 26.5 um
# channel), chosen so that the die comes out near 1.1:1. The height of 339
# rows was sized from the area of release 1.1, at which cells with their scan
# twins and taps filled 54% of the core. It is held since then, because the
# top's floorplan and budgets are built on this outline, so a smaller netlist
# lowers the utilization instead of the die.
DIE_WIDTH = 518.42
MARGIN_SITES = 10
MARGIN_ROWS = 2
CORE_ROWS = 339
TAP_MASTER = "sky130_fd_sc_hd__tapvpwrvgnd_1"
# taps at a distance of 14 um stand 28 um apart in each row
TAP_PITCH = 28.0

# pin windows, from the west edge
# The input window spans nearly all of the RAM channel above the partition
# (128.38 um), since 190 inputs in 80 um overflowed global routing at the
# corner below them.
INPUT_WINDOW = (4.0, 124.0)
# met4 pins stay west of the first met4 strap pair of the grid
MET4_WINDOW_END = 80.0
SCAN_OUT_GAP = 4.0
SCAN_OUT_PITCH = 1.84
OUTPUT_PITCH = 2.76
PIN_LENGTH = 1.0

# vertical pin layers: width, track offset and pitch
PIN_LAYERS = {
    "met2": (0.14, 0.23, 0.46),
    "met4": (0.30, 0.46, 0.92),
}

INPUT_ORDER = [
    "rst_n", "scan_en", "scan_in", "code_valid", "code_frame_start", "code_row", "code_pair",
    "code_data", "cal_data", "cfg_rls_init", "cfg_ref_row", "cfg_ref_delay", "cfg_lambda",
    "cfg_init_period", "cfg_init_covariance",
]
BOTTOM_OUTPUTS = ["stamp_valid", "stamp_data"]
TOP_OUTPUTS = ["scan_out"]


def fail(message):
    print(f"FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def port_key(name):
    match = re.fullmatch(r"(\w+?)(?:\\?\[(\d+)\\?\])?", name)
    if not match:
        fail(f"port name {name} is not understood")
    return match.group(1), int(match.group(2) or 0)


def ordered(bterms, bases):
    chosen = []
    for bterm in bterms:
        base, bit = port_key(bterm.getName())
        if base in bases:
            chosen.append((bases.index(base), bit, bterm))
    return [bterm for _, _, bterm in sorted(chosen, key=lambda item: item[:2])]


def tracks(layer, low, high):
    width, offset, pitch = PIN_LAYERS[layer]
    first = math.ceil((low + width / 2 - offset) / pitch)
    last = math.floor((high - width / 2 - offset) / pitch)
    return [(round(offset + pitch * index, 3), layer) for index in range(first, last + 1)]


def spread(slots, count):
    if count > len(slots):
        return None
    step = len(slots) / count
    return [slots[int(index * step)] for index in range(count)]


def input_slots(count):
    # Every met4 track of the window is used, and the rest of the pins are
    # spread evenly over the met2 tracks. The window grows east only when
    # both layers are full.
    low, high = INPUT_WINDOW
    while True:
        upper = tracks("met4", low, min(high, MET4_WINDOW_END))
        lower = tracks("met2", low, high)
        if len(upper) >= count:
            slots = spread(upper, count)
        else:
            slots = spread(lower, count - len(upper))
            if slots is not None:
                slots = upper + slots
        if slots is not None:
            return sorted(slots), high
        high += 1.0


def place_pin(block, bterm, layer_name, x, edge, die_height):
    tech_layer = block.getTech().findLayer(layer_name)
    width = PIN_LAYERS[layer_name][0]
    dbu = block.getDbUnitsPerMicron()
    half = round(width / 2 * dbu)
    center = round(x * dbu)
    length = round(PIN_LENGTH * dbu)
    if edge == "top":
        top = round(die_height * dbu)
        box = (center - half, top - length, center + half, top)
    else:
        box = (center - half, 0, center + half, length)
    pin = odb.dbBPin_create(bterm)
    odb.dbBox_create(pin, tech_layer, *box)
    pin.setPlacementStatus("FIRM")


def master_area(master):
    dbu = master.getDb().getTech().getDbUnitsPerMicron()
    return master.getWidth() * master.getHeight() / dbu / dbu


def placed_area(design, block):
    db = block.getDb()
    area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        twin = db.findMaster("sky130_fd_sc_hd__s" + name.removeprefix("sky130_fd_sc_hd__"))
        if design.isSequential(master) and master.findMTerm("SCE") is None and twin is not None:
            master = twin
        area += master_area(master)
    return area


def main():
    kit = os.path.join(os.environ["PDK_ROOT"], "sky130A/libs.ref/sky130_fd_sc_hd")
    netlist = os.environ["NETLIST"]
    top = os.environ["TOP"]
    result = os.environ["RESULT"]

    tech = Tech()
    tech.readLef(os.path.join(kit, "techlef/sky130_fd_sc_hd__nom.tlef"))
    # the kit's cells from the run-time copy of flow/kit_views.py
    cell_lef = os.environ["CELL_LEF"]
    if not os.path.isfile(cell_lef):
        fail(f"no cell LEF {cell_lef}")
    tech.readLef(cell_lef)
    tech.readLiberty(os.path.join(kit, "lib/sky130_fd_sc_hd__ss_100C_1v60.lib"))
    design = Design(tech)
    design.readVerilog(netlist)
    design.link(top)
    block = design.getBlock()

    # die and core
    margin_x = MARGIN_SITES * SITE_WIDTH
    margin_y = MARGIN_ROWS * ROW_HEIGHT
    core_sites = math.floor((DIE_WIDTH - 2 * margin_x) / SITE_WIDTH)
    core_width = core_sites * SITE_WIDTH
    expected = placed_area(design, block)
    tap_area = core_width / TAP_PITCH * master_area(block.getDb().findMaster(TAP_MASTER))
    core_rows = CORE_ROWS
    core_height = core_rows * ROW_HEIGHT
    die_height = round(core_height + 2 * margin_y, 3)
    core = (margin_x, margin_y, margin_x + core_width, margin_y + core_height)
    design.evalTclString(
        f"initialize_floorplan -site unithd -die_area {{0 0 {DIE_WIDTH} {die_height}}}"
        f" -core_area {{{' '.join(f'{value:.3f}' for value in core)}}}"
    )

    # tracks
    for layer, x_offset, x_pitch, y_offset, y_pitch in [
        ("li1", 0.23, 0.46, 0.17, 0.34),
        ("met1", 0.17, 0.34, 0.17, 0.34),
        ("met2", 0.23, 0.46, 0.23, 0.46),
        ("met3", 0.34, 0.68, 0.34, 0.68),
        ("met4", 0.46, 0.92, 0.46, 0.92),
        ("met5", 1.70, 3.40, 1.70, 3.40),
    ]:
        design.evalTclString(
            f"make_tracks {layer} -x_offset {x_offset} -x_pitch {x_pitch} -y_offset {y_offset} -y_pitch {y_pitch}"
        )

    # routing stops at met4, so the top can run met5 over the partition
    tech_db = block.getTech()
    block.setMinRoutingLayer(tech_db.findLayer("met1").getRoutingLevel())
    block.setMaxRoutingLayer(tech_db.findLayer("met4").getRoutingLevel())

    # pins
    bterms = list(block.getBTerms())
    inputs = [bterm for bterm in bterms if bterm.getIoType() == "INPUT"]
    outputs = [bterm for bterm in bterms if bterm.getIoType() == "OUTPUT"]
    clock = [bterm for bterm in inputs if bterm.getName() == "clk"]
    if len(clock) != 1:
        fail("no clk port")
    data_inputs = ordered(inputs, INPUT_ORDER)
    bottom = ordered(outputs, BOTTOM_OUTPUTS)
    scan_out = ordered(outputs, TOP_OUTPUTS)
    unplaced = set(bterms) - set(clock + data_inputs + bottom + scan_out)
    if unplaced:
        fail("ports without a pin rule: " + " ".join(sorted(bterm.getName() for bterm in unplaced)))

    slots, window_end = input_slots(len(clock) + len(data_inputs))
    # clk takes the met4 track nearest the window centre
    centre = (INPUT_WINDOW[0] + window_end) / 2
    clock_slot = min((slot for slot in slots if slot[1] == "met4"), key=lambda slot: abs(slot[0] - centre))
    slots.remove(clock_slot)
    place_pin(block, clock[0], clock_slot[1], clock_slot[0], "top", die_height)
    for bterm, (x, layer) in zip(data_inputs, slots):
        place_pin(block, bterm, layer, x, "top", die_height)

    first = window_end + SCAN_OUT_GAP
    scan_slots = tracks("met2", first, first + SCAN_OUT_PITCH * len(scan_out))
    step = round(SCAN_OUT_PITCH / PIN_LAYERS["met2"][2])
    for bterm, (x, layer) in zip(scan_out, scan_slots[::step]):
        place_pin(block, bterm, layer, x, "top", die_height)

    span = OUTPUT_PITCH * (len(bottom) - 1)
    start = DIE_WIDTH / 2 - span / 2
    bottom_slots = tracks("met2", start - 1.0, start + span + 1.0)
    step = round(OUTPUT_PITCH / PIN_LAYERS["met2"][2])
    bottom_slots = bottom_slots[::step]
    if len(bottom_slots) < len(bottom):
        fail("bottom edge has too few tracks for the stamp outputs")
    for bterm, (x, layer) in zip(bottom, bottom_slots):
        place_pin(block, bterm, layer, x, "bottom", die_height)

    missing = [bterm.getName() for bterm in bterms if not list(bterm.getBPins())]
    if missing:
        fail("ports left without a pin: " + " ".join(sorted(missing)))

    # summary
    core_area = core_width * core_height
    cell_area = sum(master_area(inst.getMaster()) for inst in block.getInsts())
    taps = core_rows * tap_area
    print(f"die {DIE_WIDTH:.2f} x {die_height:.2f} um, core {core_width:.2f} x {core_height:.2f} um ({core_rows} rows)")
    print(f"synthesized cell area {cell_area:.0f} um2, with scan flops {expected:.0f} um2, taps {taps:.0f} um2")
    print(f"core area {core_area:.0f} um2, expected utilization at placement {100 * (expected + taps) / core_area:.1f}%")
    print(f"inputs: {len(clock) + len(data_inputs)} pins on the top edge from {INPUT_WINDOW[0]:.2f} to {window_end:.2f} um"
          f" ({sum(1 for slot in slots if slot[1] == 'met4') + 1} on met4), clk at {clock_slot[0]:.2f} um")
    print(f"scan_out: {len(scan_out)} pins on the top edge from {scan_slots[0][0]:.2f} um")
    print(f"stamp outputs: {len(bottom)} pins on the bottom edge from {bottom_slots[0][0]:.2f}"
          f" to {bottom_slots[len(bottom) - 1][0]:.2f} um")

    design.writeDb(result)


main()
