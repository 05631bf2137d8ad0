import argparse
import collections
import math
import re
import sys
import time
from pathlib import Path

import klayout.db as db

# sky130 GDS layers
DRAWING, PIN = 20, 16
DEVICE_LAYERS = {"diff": (65, 20), "poly": (66, 20), "licon1": (66, 44)}
METALS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
CUTS = {"mcon": (67, 44), "via": (68, 44), "via2": (69, 44), "via3": (70, 44), "via4": (71, 44)}
STACK = ["licon1", "li1", "mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5"]
REQUIRED = ["diff", "poly", "li1", "met1"]

Rule = collections.namedtuple("Rule", "layer thickness passes")
Violation = collections.namedtuple("Violation", "layer ratio limit gate diffusion box")


class Failure(Exception):
    pass


def tech_rules(path):
    """Antenna rule of each metal and cut of a technology LEF, as linear limits."""
    text = re.sub(r"#.*", "", Path(path).read_text())
    bodies = dict(re.findall(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S))
    rules = {}
    for layer in [*METALS, *CUTS]:
        body = bodies.get(layer, "")
        keyword = "ANTENNADIFFSIDEAREARATIO" if layer in METALS else "ANTENNADIFFAREARATIO"
        found = re.search(rf"\b{keyword}\s+PWL\s*\((.*?)\)\s*;", body, re.S)
        points = [(float(x), float(y)) for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", found[1])] if found else []
        if len(points) < 2 or points[0][0] != 0 or any(b[0] <= a[0] for a, b in zip(points, points[1:])):
            raise Failure(f"no {keyword} PWL for {layer} in {path}")
        thickness = None
        if layer in METALS:
            found = re.search(r"^\s*THICKNESS\s+(\S+)\s*;", body, re.M)
            if not found:
                raise Failure(f"no THICKNESS for {layer} in {path}")
            thickness = float(found[1])

        # KLayout's limit is linear in the diffusion area, so each layer takes
        # three passes, each keeping the nets whose diffusion is in its range:
        # none, against the PWL at zero; up to the PWL's end, against its last
        # segment drawn as a line; past the end, against the flat top, with a
        # factor too small to matter since a zero one skips nets with diffusion.
        # A diffusion below 0.0225 um2, where the last segment starts in
        # sky130, is thus judged on the line rather than the PWL's lower part.
        (x1, y1), (x2, y2) = points[-2:]
        slope = (y2 - y1) / (x2 - x1)
        rules[layer] = Rule(layer, thickness, [(points[0][1], 0.0, -1.0, 0.0),
                                               (y1 - slope * x1, slope, 0.0, x2),
                                               (y2, 1e-6, x2, math.inf)])
    return rules


class Clock:
    def __init__(self):
        self.start = self.last = time.monotonic()

    def lap(self, step):
        now = time.monotonic()
        print(f"gds_antenna: {step} {now - self.last:.1f} s", flush=True)
        self.last = now


def net_shapes(l2n, errors):
    """Values and bounding box of each net that antenna_check returns.

    A net's error shapes lie in one cell and share one property set, so the
    cell, its placement and the property set tell the nets apart.
    """
    layout = l2n.internal_layout()
    boxes = {}
    found = db.RecursiveShapeIterator(layout, l2n.internal_top_cell(), l2n.layer_of(errors))
    while not found.at_end():
        shape = found.shape()
        key = (found.cell_index(), str(found.trans()), shape.prop_id)
        box = shape.bbox().transformed(found.trans())
        boxes[key] = boxes[key] + box if key in boxes else box
        found.next()
    return {key: (layout.properties_hash(key[2]), box.to_dtype(layout.dbu)) for key, box in boxes.items()}


def check(l2n, gate, diffusion, metal, rule):
    """Violations of one layer, with the nets joined through it and the layers below."""
    metal_area, metal_perimeter = (0.0, rule.thickness) if rule.thickness else (1.0, 0.0)
    violations = []
    for ratio, factor, low, high in rule.passes:
        errors = l2n.antenna_check(gate, 1.0, 0.0, metal, metal_area, metal_perimeter, ratio, [[diffusion, factor]])
        for values, box in net_shapes(l2n, errors).values():
            area = sum(values.get("adiodes", [0.0]))
            if not low < area <= high:
                continue
            violations.append(Violation(rule.layer, values["ratio"], ratio + factor * area, values["agate"], area, box))
    return violations


def diffusion_range(l2n, gate, diffusion):
    """Smallest and largest diffusion area joined to a net with a gate.

    Every net with a gate fails a limit of zero that a diffusion raises only
    by a trifle, and its values then carry its diffusion area.
    """
    errors = l2n.antenna_check(gate, 1.0, 0.0, gate, 1.0, 0.0, 0.0, [[diffusion, 1e-6]])
    areas = [sum(values.get("adiodes", [0.0])) for values, _ in net_shapes(l2n, errors).values()]
    areas = [area for area in areas if area > 0]
    return (min(areas), max(areas), len(areas)) if areas else None


def run(args, clock):
    for path in (args.gds, args.tech_lef):
        if not Path(path).is_file():
            raise Failure(f"{path} not found")
    rules = tech_rules(args.tech_lef)

    layout = db.Layout()
    layout.read(args.gds)
    if args.top:
        if not layout.has_cell(args.top):
            raise Failure(f"no cell {args.top} in {args.gds}")
        top = layout.cell(args.top)
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise Failure(f"{len(tops)} top cells in {args.gds}, give --top")
        top = tops[0]
    clock.lap(f"read {args.gds}, top cell {top.name}")

    l2n = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, top, []))
    l2n.threads = args.threads

    def make(name, sources):
        parts = []
        for layer, datatype in sources:
            index = layout.find_layer(layer, datatype)
            if index is not None:
                parts.append(l2n.make_layer(index, f"{name}.{datatype}"))
        if not parts:
            return l2n.make_layer(name)
        region = parts[0]
        for part in parts[1:]:
            region = region + part
        if len(parts) > 1:
            l2n.register(region, name)
        return region

    # pins may be drawn only on the pin purpose
    layers = {name: make(name, [source]) for name, source in {**DEVICE_LAYERS, **CUTS}.items()}
    layers.update({name: make(name, [(number, DRAWING), (number, PIN)]) for name, number in METALS.items()})
    empty = [name for name in REQUIRED if layers[name].is_empty()]
    if empty:
        raise Failure(f"no shapes on {' '.join(empty)} under {top.name}")

    # tap joins the wells, not a signal net, so only diff outside the gates protects
    gate = layers["poly"] & layers["diff"]
    diffusion = layers["diff"] - layers["poly"]
    l2n.register(gate, "gate")
    l2n.register(diffusion, "diffusion")
    for region in (gate, layers["poly"], diffusion, layers["licon1"]):
        l2n.connect(region)
    l2n.connect(gate, layers["poly"])
    l2n.connect(layers["poly"], layers["licon1"])
    l2n.connect(diffusion, layers["licon1"])
    clock.lap("layers")

    # A layer's check sees only the connections made so far, which is the
    # net as it stands when that layer is etched.
    violations, smallest, largest = [], None, None
    for below, name in zip(STACK, STACK[1:]):
        l2n.connect(layers[name])
        l2n.connect(layers[below], layers[name])
        l2n.extract_netlist()
        found = check(l2n, gate, diffusion, layers[name], rules[name])
        violations += found
        if name == STACK[1]:
            smallest = diffusion_range(l2n, gate, diffusion)
        if name == STACK[-1]:
            largest = diffusion_range(l2n, gate, diffusion)
        clock.lap(f"{name}: {len(found)} violations")

    violations.sort(key=lambda violation: violation.ratio / violation.limit, reverse=True)
    lines = [f"antenna check of {args.gds}, top cell {top.name}, rules of {args.tech_lef}"]
    for violation in violations[:args.max_report]:
        box = violation.box
        lines.append(f"{violation.layer} ratio {violation.ratio:.1f} limit {violation.limit:.1f}"
                     f" gate {violation.gate:.4f} um2 diffusion {violation.diffusion:.4f} um2"
                     f" at ({box.left:.3f} {box.bottom:.3f}) ({box.right:.3f} {box.top:.3f}) um")
    if len(violations) > args.max_report:
        lines.append(f"... {len(violations) - args.max_report} more violations")
    for step, found in (("li1", smallest), ("met5", largest)):
        if found:
            lines.append(f"diffusion at {step} on the {found[2]} nets with a gate and diffusion:"
                         f" smallest {found[0]:.4f} um2, largest {found[1]:.4f} um2")
        else:
            lines.append(f"diffusion at {step}: no net with a gate has any")
    counts = collections.Counter(violation.layer for violation in violations)
    lines.append("violations by layer: " + " ".join(f"{name} {counts[name]}" for name in STACK[1:]))
    lines.append(f"antenna: {len(violations)} violations")

    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return len(violations)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--max-report", type=int, default=200)
    args = parser.parse_args()

    clock = Clock()
    try:
        count = run(args, clock)
    except Exception as error:
        print(f"gds_antenna: ERROR {error}", file=sys.stderr)
        sys.exit(2)
    print(f"gds_antenna: total {time.monotonic() - clock.start:.1f} s")
    sys.exit(1 if count else 0)


if __name__ == "__main__":
    main()
