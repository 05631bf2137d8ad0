import argparse
import csv
import os
import re
import sys
import traceback

import klayout.db as db

# sky130 GDS layers; pins are drawn on datatype 16 and, in the OpenRAM macros, also on 5
METALS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
CUTS = {"mcon": (67, 44), "via": (68, 44), "via2": (69, 44), "via3": (70, 44), "via4": (71, 44)}
DRAWING, PIN, LABEL = 20, 16, 5
THREADS = 4

# Count drawn diff and poly only, as the kit's LVS deck does. The SRAM bitcells
# also carry cfom and cp1m mask adjustments (22/21, 22/22, 33/43, 33/42).
DIFF, TAP, POLY, LICON = (65, 20), (65, 44), (66, 20), (66, 44)


class Failure(Exception):
    pass


def lef_text(path):
    if not os.path.isfile(path):
        raise Failure(f"{path} does not exist")
    return re.sub(r"#.*", "", open(path).read())


def thicknesses(path):
    text = lef_text(path)
    found = {}
    for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        value = re.search(r"^\s*THICKNESS\s+([\d.eE+-]+)\s*;", body, re.M)
        if name in METALS and value:
            found[name] = float(value[1])
    missing = [metal for metal in METALS if metal not in found]
    if missing:
        raise Failure(f"{path} gives no THICKNESS for {' '.join(missing)}")
    return found


def input_pins(path, macro):
    """[(pin, [(metal, box in um)])] of the macro's input pins, in LEF order."""
    text = lef_text(path)
    body = re.search(rf"^\s*MACRO\s+{re.escape(macro)}\s*\n(.*?)^\s*END\s+{re.escape(macro)}\s*$", text, re.M | re.S)
    if body is None:
        raise Failure(f"{path} has no macro {macro}")
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body[1], re.M)
    shift = db.DVector(float(origin[1]), float(origin[2])) if origin else db.DVector()
    pins = []
    for pin, shapes in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", body[1], re.M | re.S):
        if not re.search(r"^\s*DIRECTION\s+INPUT\s*;", shapes, re.M):
            continue
        metal, rects = None, []
        for entry in re.finditer(r"LAYER\s+(\S+)\s*;|RECT\s+(?:MASK\s+\d+\s+)?(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", shapes):
            if entry[1]:
                metal = entry[1]
            elif metal in METALS:
                rects.append((metal, db.DBox(*map(float, entry.group(2, 3, 4, 5))).moved(shift)))
        if not rects:
            raise Failure(f"input pin {pin} of {macro} has no rectangle on a metal layer")
        pins.append((pin, rects))
    if not pins:
        raise Failure(f"{path} gives {macro} no input pins")
    return pins


def extract(layout, top):
    l2n = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, top, []))
    l2n.threads = THREADS

    def polygons(number, name=None):
        index = layout.find_layer(*number)
        if index is None:
            index = layout.layer(*number)
        return l2n.make_polygon_layer(index, name)

    # front end, with taps counted as diffusion since they are diodes too
    diff, poly = polygons(DIFF), polygons(POLY, "poly")
    layers = {
        "gate": poly & diff,
        "poly": poly,
        "diffusion": diff - poly,
        "tap": polygons(TAP) - poly,
        "licon1": polygons(LICON, "licon1"),
    }
    for name in ("gate", "diffusion", "tap"):
        l2n.register(layers[name], name)

    # wiring with pin shapes folded in
    labels = {}
    for metal, number in METALS.items():
        region = polygons((number, DRAWING)) + polygons((number, PIN)) + polygons((number, LABEL))
        l2n.register(region, metal)
        layers[metal] = region
        labels[metal] = [l2n.make_text_layer(layout.layer(number, purpose), f"{metal}_{purpose}") for purpose in (PIN, LABEL)]
    for cut, number in CUTS.items():
        layers[cut] = polygons(number, cut)

    for layer in layers.values():
        l2n.connect(layer)
    stack = ["gate", "poly", "licon1", "li1", "mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5"]
    for lower, upper in zip(stack, stack[1:]):
        l2n.connect(layers[lower], layers[upper])
    l2n.connect(layers["diffusion"], layers["licon1"])
    l2n.connect(layers["tap"], layers["licon1"])
    for metal, texts in labels.items():
        for text in texts:
            l2n.connect(layers[metal], text)

    l2n.extract_netlist()
    return l2n, layers


def inside_points(layout, top, metal, box):
    """Points inside the metal drawn under a LEF rectangle, centre first."""
    yield box.center()
    window = db.Region(box.to_itype(layout.dbu))
    for purpose in (DRAWING, PIN, LABEL):
        index = layout.find_layer(METALS[metal], purpose)
        if index is None:
            continue
        for polygon in (db.Region(top.begin_shapes_rec_touching(index, box)) & window).each():
            for part in polygon.decompose_convex():
                points = list(part.each_point())
                yield db.Point(sum(p.x for p in points) // len(points), sum(p.y for p in points) // len(points)).to_dtype(layout.dbu)


def pin_nets(l2n, layers, layout, top, pin, rects):
    nets = {}
    for metal, box in rects:
        for point in inside_points(layout, top, metal, box):
            net = l2n.probe_net(layers[metal], point)
            if net is not None:
                nets[(net.circuit().cell_index, net.cluster_id)] = net
                break
        else:
            raise Failure(f"input pin {pin}: no net under {metal} {box}")
    # a probe that lands on another pin's label means the LEF and GDS disagree
    for net in nets.values():
        names = [name for name in (net.name or "").split(",") if name]
        if names and pin not in names:
            raise Failure(f"input pin {pin} probes the net labelled {net.name}")
    return list(nets.values())


def measure(l2n, layers, nets, thickness, dbu):
    def region(layer):
        shapes = db.Region()
        for net in nets:
            shapes += l2n.shapes_of_net(net, layers[layer], True)
        return shapes.merged()

    area = dbu * dbu
    row = {"gate_um2": region("gate").area() * area,
           "diffusion_um2": (region("diffusion") + region("tap")).area() * area}
    used = []
    for metal in METALS:
        shapes = region(metal)
        row[f"side_{metal}"] = shapes.perimeter() * dbu * thickness[metal]
        if not shapes.is_empty():
            used.append(metal)
    for cut in CUTS:
        row[f"cut_{cut}"] = region(cut).area() * area
    row["top_layer_inside"] = used[-1] if used else ""
    return row


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    thickness = thicknesses(args.tech_lef)
    pins = input_pins(args.lef, args.top)
    if not os.path.isfile(args.gds):
        raise Failure(f"{args.gds} does not exist")
    layout = db.Layout()
    layout.read(args.gds)
    if not layout.has_cell(args.top):
        raise Failure(f"{args.gds} has no cell {args.top}")
    top = layout.cell(args.top)

    l2n, layers = extract(layout, top)
    columns = ["pin", "pin_layer", "top_layer_inside", "gate_um2", "diffusion_um2",
               *(f"side_{metal}" for metal in METALS), *(f"cut_{cut}" for cut in CUTS)]
    rows = []
    for pin, rects in pins:
        nets = pin_nets(l2n, layers, layout, top, pin, rects)
        row = measure(l2n, layers, nets, thickness, layout.dbu)
        row["pin"] = pin
        row["pin_layer"] = " ".join(sorted({metal for metal, _ in rects}, key=list(METALS).index))
        rows.append(row)

    with open(args.out, "w", newline="") as file:
        writer = csv.DictWriter(file, columns)
        writer.writeheader()
        for row in rows:
            writer.writerow({key: f"{value:.4f}" if isinstance(value, float) else value for key, value in row.items()})
    bare = [row["pin"] for row in rows if row["gate_um2"] == 0]
    print(f"macro_pin_antenna: {len(rows)} input pins of {args.top} in {args.out}"
          + (f", without gate: {' '.join(bare)}" if bare else ""))


if __name__ == "__main__":
    try:
        main()
    except (Failure, OSError, RuntimeError) as error:
        print(f"macro_pin_antenna: {error}", file=sys.stderr)
        sys.exit(2)
    except Exception:
        traceback.print_exc()
        sys.exit(2)
