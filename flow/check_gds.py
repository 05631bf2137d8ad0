import argparse
import collections
import re
import sys

import klayout.db as db

from stream_gds import digest

# sky130 GDS layers, as the stream's layer map writes them
METALS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
CUTS = {"mcon": (67, 44), "via": (68, 44), "via2": (69, 44), "via3": (70, 44), "via4": (71, 44)}
DRAWING, PIN, LABEL = 20, 16, 5

failures = []


def item(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
    if not passed:
        failures.append(name)


def section(text, name):
    found = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.M | re.S)
    return found[1] if found else ""


def statements(body):
    return [part.strip() for part in body.split(";") if part.strip().startswith("-")]


def tech_vias(lef):
    """{via: cut layer} of a technology LEF."""
    text = open(lef).read()
    cuts = set(re.findall(r"^LAYER (\S+)\s+TYPE CUT ;", text, re.M))
    vias = {}
    for name, body in re.findall(r"^VIA (\S+).*?\n(.*?)^END \1", text, re.M | re.S):
        layers = [layer for layer in re.findall(r"LAYER (\S+) ;", body) if layer in cuts]
        if layers:
            vias[name] = layers[0]
    return vias


def def_vias(text, known):
    vias = dict(known)
    for statement in statements(section(text, "VIAS")):
        name = statement.split()[1]
        layers = re.search(r"\+ LAYERS \S+ (\S+) \S+", statement)
        rects = [layer for layer in re.findall(r"\+ RECT (\S+)", statement) if layer in CUTS]
        if layers:
            vias[name] = layers[1]
        elif rects:
            vias[name] = rects[0]
    return vias


def routing(text, vias):
    """Wire centre lines by metal, and via places by cut layer, in DEF units."""
    lines, places = collections.defaultdict(list), collections.defaultdict(list)
    for name in ("SPECIALNETS", "NETS"):
        for statement in statements(section(text, name)):
            words = re.findall(r"\([^)]*\)|\S+", statement)
            routed = [at for at, word in enumerate(words) if word in ("ROUTED", "FIXED", "COVER")]
            words = words[routed[0]:] if routed else []
            layer, point, before = None, None, None
            for at, word in enumerate(words):
                if word in ("ROUTED", "FIXED", "COVER", "NEW") and at + 1 < len(words):
                    layer, point = words[at + 1], None
                elif word in ("RECT", "POLYGON") and at + 1 < len(words) and not words[at + 1].startswith("("):
                    layer = None
                elif word.startswith("("):
                    values = word.strip("()").split()
                    if before == "RECT" or len(values) not in (2, 3):
                        continue
                    start = point
                    point = tuple(int(value) if value != "*" else start[axis] for axis, value in enumerate(values[:2]))
                    if start is not None and start != point and layer in METALS and before != "VIRTUAL":
                        lines[layer].append((start, point))
                elif word in vias and point is not None:
                    columns, rows, step = 1, 1, (0, 0)
                    if words[at + 1:at + 2] == ["DO"]:
                        columns, rows, step = int(words[at + 2]), int(words[at + 4]), (int(words[at + 6]), int(words[at + 7]))
                    places[vias[word]] += [(point[0] + column * step[0], point[1] + row * step[1])
                                           for column in range(columns) for row in range(rows)]
                    layer = None
                before = word
    return lines, places


def lef_pins(path):
    """{macro: [(pin, metal, box in um)]} of a macro LEF."""
    found = {}
    text = open(path).read()
    for macro, body in re.findall(r"^\s*MACRO\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        found[macro] = []
        for pin, shapes in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
            metal = None
            for entry in re.finditer(r"LAYER\s+(\S+)\s*;|RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", shapes):
                if entry[1]:
                    metal = entry[1]
                elif metal in METALS:
                    found[macro].append((pin, metal, db.DBox(*map(float, entry.group(2, 3, 4, 5)))))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--black-box", action="append", default=[])
    parser.add_argument("--macro-lef", action="append", default=[])
    parser.add_argument("--source", action="append", default=[], help="a GDS file whose cells the masters must equal")
    args = parser.parse_args()

    text = open(args.def_file).read()
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    if design is None or not re.search(r"^END DESIGN", text, re.M):
        item("def", False, f"{args.def_file} is not a whole DEF")
        sys.exit(1)
    name = design[1]
    components = collections.Counter(statement.split()[2] for statement in statements(section(text, "COMPONENTS")))
    vias = def_vias(text, tech_vias(args.tech_lef))
    lines, via_places = routing(text, vias)

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        item("gds", False, f"{args.gds} is not readable: {error}")
        sys.exit(1)
    tops = [cell.name for cell in layout.top_cells()]
    item("top", tops == [name] and not layout.cell(name).bbox().empty(), f"top cells {' '.join(tops) or '(none)'}, wanted {name} with shapes")
    if not layout.has_cell(name):
        sys.exit(1)
    top = layout.cell(name)

    # instances by master
    placed, others = collections.Counter(), collections.Counter()
    for instance in top.each_inst():
        (placed if instance.cell.name in components else others)[instance.cell.name] += instance.size()
    differ = [f"{master} {components[master]} in the DEF, {placed[master]} in the GDS"
              for master in sorted(components) if components[master] != placed[master]]
    item("instances", not differ, f"{sum(placed.values())} of {sum(components.values())} instances of {len(components)} masters"
         + (": " + "; ".join(differ[:5]) if differ else ""))

    # vias by cut layer, as placements of the via cells in the top cell
    scale = 1 / (int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)[1]) * layout.dbu)
    cut_layers = {cut: layout.find_layer(*number) for cut, number in CUTS.items()}
    drawn = collections.defaultdict(collections.Counter)
    for instance in top.each_inst():
        if instance.cell.name not in components:
            for cut, layer in cut_layers.items():
                if layer is not None and not instance.cell.bbox(layer).empty():
                    drawn[cut].update((place.disp.x, place.disp.y) for place in instance.cell_inst.each_trans())
    for cut in sorted(set(via_places) | set(drawn)):
        wanted = collections.Counter((round(x * scale), round(y * scale)) for x, y in via_places[cut])
        missing = sum((wanted - drawn[cut]).values())
        item(f"vias/{cut}", sum(wanted.values()) > 0 and wanted == drawn[cut],
             f"{sum(drawn[cut].values())} in the GDS, {sum(wanted.values())} in the DEF, {missing} of those not in place")
    strays = sorted(master for master in others if not master.startswith("VIA_"))
    item("strays", not strays, f"{len(strays)} cells in the top cell that are neither a master nor a via" + (f": {' '.join(strays[:5])}" if strays else ""))

    # wire centre lines covered by metal outside the masters
    masters = [layout.cell(master).cell_index() for master in components if layout.has_cell(master)]
    for metal, segments in sorted(lines.items()):
        layer = layout.find_layer(METALS[metal], DRAWING)
        metal_region = db.Region()
        if layer is not None:
            shapes = top.begin_shapes_rec(layer)
            shapes.unselect_cells(masters)
            metal_region.insert(shapes)
        edges = db.Edges([db.Edge(round(x1 * scale), round(y1 * scale), round(x2 * scale), round(y2 * scale)) for (x1, y1), (x2, y2) in segments])
        bare = [edge for edge in (edges - metal_region).each() if edge.length() * layout.dbu > 0.005]
        item(f"wires/{metal}", not bare, f"{len(segments)} segments, {len(bare)} pieces without metal"
             + (f", first at ({bare[0].p1.x * layout.dbu:.3f}, {bare[0].p1.y * layout.dbu:.3f})" if bare else ""))

    # pins and labels
    pins = collections.defaultdict(list)
    for statement in statements(section(text, "PINS")):
        for metal in re.findall(r"\+ LAYER (\S+)", statement):
            pins[metal].append(statement.split()[1])
    for metal, names in sorted(pins.items()):
        pin_layer, label_layer = layout.find_layer(METALS[metal], PIN), layout.find_layer(METALS[metal], LABEL)
        shapes = 0 if pin_layer is None else top.shapes(pin_layer).size()
        labels = set() if label_layer is None else {text.string for text in db.Texts(top.shapes(label_layer)).each()}
        missing = sorted(set(names) - labels)
        item(f"pins/{metal}", shapes == len(names) and not missing,
             f"{shapes} shapes on {METALS[metal]}/{PIN} for {len(names)} in the DEF, {len(set(names)) - len(missing)} of {len(set(names))} ports labelled"
             + (f", none for {' '.join(missing[:5])}" if missing else ""))

    # empty cells
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    unexpected = [cell for cell in empty if cell not in args.black_box]
    item("empty", not unexpected, f"empty cells {' '.join(empty) or '(none)'}, allowed {' '.join(args.black_box) or '(none)'}")

    # masters drawn as in their own GDS files
    known, compared, changed = {}, set(), []
    for path in args.source:
        source = db.Layout()
        source.read(path)
        source_known = {}
        for master in sorted(components):
            if master in args.black_box or not (source.has_cell(master) and layout.has_cell(master)):
                continue
            compared.add(master)
            if digest(layout.cell(master), known) != digest(source.cell(master), source_known):
                changed.append(f"{master} ({path})")
    unsourced = sorted(set(components) - compared - set(args.black_box))
    item("sources", not changed and not unsourced, f"{len(compared)} masters compared with {len(args.source)} files"
         + (f", differ: {' '.join(changed[:5])}" if changed else "") + (f", in no file: {' '.join(unsourced[:5])}" if unsourced else ""))

    # macro pins over metal of the macro's own layout
    for path in args.macro_lef:
        for macro, pins in lef_pins(path).items():
            if macro in args.black_box or macro not in components or not layout.has_cell(macro):
                continue
            cell, bare = layout.cell(macro), []
            for pin, metal, box in pins:
                layers = [layout.find_layer(METALS[metal], purpose) for purpose in (DRAWING, PIN)]
                if all(layer is None or cell.begin_shapes_rec_overlapping(layer, box).at_end() for layer in layers):
                    bare.append(pin)
            item(f"macro/{macro}", bool(pins) and not bare, f"{len(pins) - len(bare)} of {len(pins)} LEF pin shapes on metal"
                 + (f", none under {' '.join(sorted(set(bare))[:5])}" if bare else ""))

    print(f"check_gds: {args.gds}: {len(failures)} items failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
