import math
import os
import re
import sys

import odb
from openroad import Design, Tech

RAM_MASTER = "sky130_sram_2kbyte_1rw1r_32x512_8"
QUADRANT_MASTER = "tdc_quadrant"
FRONTEND_MASTER = "readout_frontend"
TAP_MASTER = "sky130_fd_sc_hd__tapvpwrvgnd_1"

# named margins, um
CORE_MARGIN = 2.0
PARTITION_CHANNEL = 26.5
MIN_RAM_CHANNEL = 60.0
MAX_PLAIN_CHANNEL = 30.0
MERGER_BAND = 150.0
# The channel between the RAM row and the partitions carries the clock trunk
# and the horizontal buses: the static configuration to all four partitions
# and their scan chains. At 25 um, global routing overflowed by 6,500 tracks,
# mostly horizontal, over the RAMs and partitions where only met5 is free.
# The front end's north clearance is added to the die's height. Taken from
# this channel (60.9 um) and the capture band (47.9 um) instead, it left
# 1,515 congested cells at global routing, over the first RAM and across the
# front end, where nets went round by the new band north of it.
TRUNK_CHANNEL = 80.0
CAPTURE_BAND = 50.0
# clear of cells on all four sides of the front end, inside the outline
FRONTEND_HALO = 25.0
MIN_ROW_WIDTH = 14.0
PIN_PITCH = 2.72
PIN_LENGTH = 1.0

# global routing cells are 15 met2 pitches; RAM top edges sit 0.8 um above one
GCELL = 6.9
RAM_TOP_OFFSET = 0.8

# x of a quadrant and of the front end on the met4 track pitch, so their pins stay on the top's tracks
MACRO_X_GRID = 0.92

# The last RAM's port-1 pins face the east edge. The RAM stands 5 met4
# pitches in from the core's edge, so that its tie and clock nets reach those
# pins beside it. Flush with the edge, they were drawn over the RAM and
# overflowed 32 gcells at global route.
PORT1_ACCESS = 4.6

for name in ("NETLIST", "CELL_LEF", "MACRO_LEFS", "RESULT"):
    if not os.environ.get(name):
        sys.exit(f"top_floorplan: {name} is not set")
kit = os.path.join(os.environ["PDK_ROOT"], "sky130A/libs.ref/sky130_fd_sc_hd")
# the kit's cells from the run-time copy of flow/kit_views.py
lefs = [f"{kit}/techlef/sky130_fd_sc_hd__nom.tlef", os.environ["CELL_LEF"]] + os.environ["MACRO_LEFS"].split()

tech = Tech()
for lef in lefs:
    if not os.path.isfile(lef):
        sys.exit(f"top_floorplan: no LEF {lef}")
    tech.readLef(lef)
design = Design(tech)
design.readVerilog(os.environ["NETLIST"])
design.link("kaval_tdc")
block = design.getBlock()
database = design.getDb()


def um(value):
    return design.micronToDBU(value)


def micron(value):
    return value / block.getDbUnitsPerMicron()


def snap_up(value, grid, origin=0.0):
    return origin + math.ceil(round((value - origin) / grid, 6)) * grid


def snap_near(value, grid, origin=0.0):
    return origin + round((value - origin) / grid) * grid


def instances(master, pattern):
    found = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() != master:
            continue
        match = re.search(pattern, inst.getName())
        if not match:
            sys.exit(f"top_floorplan: {inst.getName()} does not match {pattern}")
        found[int(match.group(1))] = inst
    return [found[index] for index in sorted(found)]


def place(inst, x, y, orient):
    inst.setOrient(orient)
    inst.setLocation(um(x), um(y))
    inst.setPlacementStatus("FIRM")


def blockage(x0, y0, x1, y1, soft):
    if x1 - x0 <= 0 or y1 - y0 <= 0:
        return
    created = odb.dbBlockage_create(block, um(x0), um(y0), um(x1), um(y1))
    if soft:
        created.setSoft()


# macros by query
rams = instances(RAM_MASTER, r"calibration_ram_(\d+)")
quadrants = instances(QUADRANT_MASTER, r"quadrant_(\d+)")
frontends = [inst for inst in block.getInsts() if inst.getMaster().getName() == FRONTEND_MASTER]
if len(rams) != 4 or len(quadrants) != 4 or len(frontends) != 1:
    sys.exit(f"top_floorplan: found {len(rams)} RAMs, {len(quadrants)} quadrants, {len(frontends)} front ends")
frontend = frontends[0]

ram_master = rams[0].getMaster()
quadrant_master = quadrants[0].getMaster()
frontend_master = frontend.getMaster()
site = next(row_site for lib in database.getLibs() for row_site in lib.getSites() if row_site.getName() == "unithd")
site_width = micron(site.getWidth())
row_height = micron(site.getHeight())

# turned to E, the RAM footprint swaps width and height
ram_width = micron(ram_master.getHeight())
ram_height = micron(ram_master.getWidth())
quadrant_width = micron(quadrant_master.getWidth())
quadrant_height = micron(quadrant_master.getHeight())
frontend_width = micron(frontend_master.getWidth())
frontend_height = micron(frontend_master.getHeight())

# x: one pitch for the RAM row and the partition row
pitch = quadrant_width + PARTITION_CHANNEL
ram_channel = pitch - ram_width
if ram_channel < MIN_RAM_CHANNEL:
    sys.exit(f"top_floorplan: RAM channel {ram_channel:.2f} um is under {MIN_RAM_CHANNEL} um")
core_x0 = snap_up(CORE_MARGIN, site_width)
core_x1 = core_x0 + math.floor(round(4 * pitch / site_width, 6)) * site_width
die_width = core_x1 + core_x0

# quadrant inputs centred under their RAM channel
top_edge_inputs = []
for mterm in quadrant_master.getMTerms():
    if mterm.getSigType() in ("POWER", "GROUND") or mterm.getIoType() != "INPUT":
        continue
    for mpin in mterm.getMPins():
        for box in mpin.getGeometry():
            if box.yMax() >= quadrant_master.getHeight():
                top_edge_inputs += [micron(box.xMin()), micron(box.xMax())]
if not top_edge_inputs:
    sys.exit("top_floorplan: the quadrant LEF has no inputs on its top edge")
window_west = min(top_edge_inputs)
window_east = max(top_edge_inputs)
window_centre = (window_west + window_east) / 2
quadrant_x = []
for index in range(4):
    channel_centre = core_x1 - (4 - index) * pitch + ram_channel / 2
    x = snap_near(channel_centre - window_centre, MACRO_X_GRID)
    quadrant_x.append(max(x, snap_up(core_x0, MACRO_X_GRID)))
# RAM 3 by the east core edge; the strip beside it is narrower than a tapped row, so it gets no row
ram_x = [core_x1 - (4 - index) * pitch + ram_channel for index in range(4)]
ram_x[3] -= PORT1_ACCESS

# y: merger band, partitions, trunk channel, RAM row, capture band, front end
core_y0 = snap_up(CORE_MARGIN, row_height)
quadrant_y = core_y0 + snap_near(MERGER_BAND, row_height)
quadrant_top = quadrant_y + quadrant_height
ram_top = snap_near(quadrant_top + TRUNK_CHANNEL + ram_height, GCELL, RAM_TOP_OFFSET)
ram_y = ram_top - ram_height
core_y1 = snap_up(ram_top + CAPTURE_BAND + 2 * FRONTEND_HALO + frontend_height, row_height, core_y0)
frontend_y = core_y1 - FRONTEND_HALO - frontend_height
frontend_x = snap_near(core_x0 + (core_x1 - core_x0 - frontend_width) / 2, MACRO_X_GRID)
die_height = core_y1 + core_y0

print(f"top_floorplan: die {die_width:.2f} x {die_height:.2f} um, core ({core_x0:.2f}, {core_y0:.2f}) to ({core_x1:.2f}, {core_y1:.2f})")
print(f"top_floorplan: pitch {pitch:.2f} um, RAM channel {ram_channel:.2f} um, partition channel {PARTITION_CHANNEL:.2f} um")
print(f"top_floorplan: merger band {quadrant_y - core_y0:.2f} um, partitions at y {quadrant_y:.2f}, trunk channel {ram_y - quadrant_top:.2f} um")
print(f"top_floorplan: RAM row {ram_y:.2f} to {ram_top:.2f} um (top {ram_top - RAM_TOP_OFFSET:.2f} + {RAM_TOP_OFFSET} = {(ram_top - RAM_TOP_OFFSET) / GCELL:.0f} x {GCELL})")
print(f"top_floorplan: capture band {frontend_y - FRONTEND_HALO - ram_top:.2f} um, front end at ({frontend_x:.2f}, {frontend_y:.2f}), {core_y1 - frontend_y - frontend_height:.2f} um below the core's top")
print(f"top_floorplan: quadrant input window {window_west:.2f} to {window_east:.2f} um from its west edge")

# die, core and tracks
design.evalTclString(
    f"initialize_floorplan -die_area {{0 0 {die_width} {die_height}}} "
    f"-core_area {{{core_x0} {core_y0} {core_x1} {core_y1}}} -site unithd"
)
design.evalTclString("make_tracks li1 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.17 -y_pitch 0.34")
design.evalTclString("make_tracks met1 -x_offset 0.17 -x_pitch 0.34 -y_offset 0.17 -y_pitch 0.34")
design.evalTclString("make_tracks met2 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.23 -y_pitch 0.46")
design.evalTclString("make_tracks met3 -x_offset 0.34 -x_pitch 0.68 -y_offset 0.34 -y_pitch 0.68")
design.evalTclString("make_tracks met4 -x_offset 0.46 -x_pitch 0.92 -y_offset 0.46 -y_pitch 0.92")
design.evalTclString("make_tracks met5 -x_offset 1.70 -x_pitch 3.40 -y_offset 1.70 -y_pitch 3.40")

# macros
for index, inst in enumerate(rams):
    place(inst, ram_x[index], ram_y, "R270")
for index, inst in enumerate(quadrants):
    place(inst, quadrant_x[index], quadrant_y, "R0")
place(frontend, frontend_x, frontend_y, "R0")
for inst in rams + quadrants + [frontend]:
    box = inst.getBBox()
    print(f"top_floorplan: {inst.getName()} {inst.getOrient()} at ({micron(box.xMin()):.2f}, {micron(box.yMin()):.2f}) to ({micron(box.xMax()):.2f}, {micron(box.yMax()):.2f})")
for index, inst in enumerate(quadrants):
    west = quadrant_x[index] + window_west
    east = quadrant_x[index] + window_east
    channel_west = ram_x[index - 1] + ram_width if index else core_x0
    inside = channel_west <= west and east <= ram_x[index]
    print(f"top_floorplan: {inst.getName()} inputs {west:.2f} to {east:.2f}, channel {channel_west:.2f} to {ram_x[index]:.2f}, {'inside' if inside else 'OUTSIDE'}")

# side of each RAM port-0 pin once turned
sides = {}
box = rams[0].getBBox()
for iterm in rams[0].getITerms():
    name = iterm.getMTerm().getName()
    if not re.match(r"[a-z]+0(\[|$)", name):
        continue
    pin_box = iterm.getBBox()
    gaps = {
        "west": pin_box.xMin() - box.xMin(),
        "east": box.xMax() - pin_box.xMax(),
        "south": pin_box.yMin() - box.yMin(),
        "north": box.yMax() - pin_box.yMax(),
    }
    side = min(gaps, key=gaps.get)
    sides.setdefault(side, []).append(name)
for side, names in sorted(sides.items()):
    buses = sorted({re.sub(r"\[\d+\]", "", name) for name in names})
    print(f"top_floorplan: RAM port 0 faces {side}: {len(names)} pins ({', '.join(buses)})")

# keep-outs: front-end halo and strips too narrow for taps
halo_box = (frontend_x - FRONTEND_HALO, frontend_y - FRONTEND_HALO, frontend_x + frontend_width + FRONTEND_HALO, frontend_y + frontend_height + FRONTEND_HALO)
if halo_box[3] > core_y1 + 1e-6:
    sys.exit(f"top_floorplan: the front end's halo reaches {halo_box[3]:.2f} um, over the core's top at {core_y1:.2f} um")
blockage(*halo_box, soft=False)
partition_edges = [core_x0] + [x for inst_x in quadrant_x for x in (inst_x, inst_x + quadrant_width)] + [core_x1]
for west, east in zip(partition_edges[0::2], partition_edges[1::2]):
    if east - west < MIN_ROW_WIDTH:
        blockage(west, quadrant_y, east, quadrant_top, soft=False)
    elif east - west > MAX_PLAIN_CHANNEL:
        sys.exit(f"top_floorplan: channel of {east - west:.2f} um beside the partitions")
    else:
        # routing only between partitions; repair buffers may still land here
        blockage(west, quadrant_y, east, quadrant_top, soft=True)

# routing only in the RAM channels and the trunk channel, except the
# parser's corner at the top of the west channel
command_bottom = ram_top - 36 * PIN_PITCH
blockage(core_x0, ram_y, ram_x[0], command_bottom, soft=True)
for index in range(1, 4):
    blockage(ram_x[index - 1] + ram_width, ram_y, ram_x[index], ram_top, soft=True)
blockage(core_x0, quadrant_top, core_x1, ram_y, soft=True)

# rows cut around macros and keep-outs
obstacles = [inst.getBBox() for inst in rams + quadrants + [frontend]]
obstacles += [block_item.getBBox() for block_item in block.getBlockages() if not block_item.isSoft()]
rows = list(block.getRows())
for row in rows:
    row_box = row.getBBox()
    spans = [(row_box.xMin(), row_box.xMax())]
    for obstacle in obstacles:
        if obstacle.yMin() >= row_box.yMax() or obstacle.yMax() <= row_box.yMin():
            continue
        kept = []
        for west, east in spans:
            if obstacle.xMax() <= west or obstacle.xMin() >= east:
                kept.append((west, east))
                continue
            kept += [(west, obstacle.xMin()), (obstacle.xMax(), east)]
        spans = [(west, east) for west, east in kept if east > west]
    origin = row.getOrigin()[0]
    for part, (west, east) in enumerate(spans):
        start = origin + math.ceil((west - origin) / site.getWidth()) * site.getWidth()
        count = (east - start) // site.getWidth()
        if count * site.getWidth() < um(MIN_ROW_WIDTH):
            continue
        odb.dbRow_create(block, f"{row.getName()}_{part}", site, start, row_box.yMin(), row.getOrient(), "HORIZONTAL", count, site.getWidth())
for row in rows:
    odb.dbRow_destroy(row)

design.evalTclString(f"tapcell -distance 14 -tapcell_master {TAP_MASTER}")

# tapcell cuts the rows again around the macros with a halo, which left a
# 2.3 um segment east of the last RAM with no tap, where placement put a tie
# cell; segments too narrow for a tap are removed
for row in list(block.getRows()):
    row_box = row.getBBox()
    if row_box.dx() >= um(MIN_ROW_WIDTH):
        continue
    for inst in block.getInsts():
        inst_box = inst.getBBox()
        if inst.isPlaced() and inst_box.xMin() < row_box.xMax() and inst_box.xMax() > row_box.xMin() \
                and inst_box.yMin() < row_box.yMax() and inst_box.yMax() > row_box.yMin() and not inst.getMaster().isBlock():
            sys.exit(f"top_floorplan: {inst.getName()} stands on the narrow row {row.getName()}")
    print(f"top_floorplan: row {row.getName()} of {micron(row_box.dx()):.2f} um removed")
    odb.dbRow_destroy(row)

# pins: west edge on met3, south edge on met2
met2 = tech.getDB().getTech().findLayer("met2")
met3 = tech.getDB().getTech().findLayer("met3")


def pin(name, layer, x, y, vertical):
    term = block.findBTerm(name)
    if term is None:
        sys.exit(f"top_floorplan: no port {name}")
    width = 2 * layer.getWidth()
    placed = odb.dbBPin_create(term)
    if vertical:
        odb.dbBox_create(placed, layer, x - width // 2, y, x + width // 2, y + um(PIN_LENGTH))
    else:
        odb.dbBox_create(placed, layer, x, y - width // 2, x + um(PIN_LENGTH), y + width // 2)
    placed.setPlacementStatus("FIRM")


def west_pins(names, top):
    for index, name in enumerate(names):
        y = snap_near(top - index * PIN_PITCH, 0.68, 0.34)
        pin(name, met3, 0, um(y), vertical=False)


def south_pins(names, west, step):
    for index, name in enumerate(names):
        x = snap_near(west + index * step, 0.46, 0.23)
        pin(name, met2, um(x), 0, vertical=True)


def bus(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


command = ["cmd_valid", "cmd_ready"] + bus("cmd_data", 32) + ["shot_start"]
west_pins(command, ram_top - PIN_PITCH)
trunk_centre = (quadrant_top + ram_y) / 2
west_pins(["scan_en", "clk", "rst_n"], trunk_centre + PIN_PITCH)
scan = [name for bit in range(40) for name in (f"scan_in[{bit}]", f"scan_out[{bit}]")]
west_pins(scan, ram_y + 10 + len(scan) * PIN_PITCH)
for index in range(4):
    names = bus("ts_data", 256)[64 * index : 64 * index + 64]
    step = quadrant_width / len(names)
    south_pins(names, quadrant_x[index] + step / 2, step)
middle = (quadrant_x[1] + quadrant_width + quadrant_x[2]) / 2
south_pins(["ts_valid", "ts_ready", "ts_last"], middle - 1.38, 1.38)
unplaced = [term.getName() for term in block.getBTerms() if not term.getBPins() and term.getSigType() not in ("POWER", "GROUND")]
if unplaced:
    sys.exit(f"top_floorplan: ports without a pin: {' '.join(unplaced)}")

design.writeDb(os.environ["RESULT"])
taps = sum(1 for inst in block.getInsts() if inst.getMaster().getName() == TAP_MASTER)
print(f"top_floorplan: {len(list(block.getRows()))} rows, {taps} taps")
