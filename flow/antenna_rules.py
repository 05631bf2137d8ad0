import re


def technology(path):
    """Antenna PWL and thickness of each layer of a technology LEF."""
    text = open(path).read()
    rules = {}
    for block in re.finditer(r"^LAYER\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
        name, body = block.group(1), block.group(2)
        pwl = re.search(r"ANTENNADIFF(SIDE)?AREARATIO\s+PWL\s*\((.*?)\)\s*;", body, re.S)
        if not pwl:
            continue
        points = [(float(x), float(y)) for x, y in re.findall(r"\(\s*([\d.]+)\s+([\d.]+)\s*\)", pwl.group(2))]
        if len(points) < 2:
            raise ValueError(f"{path}: layer {name} has an unreadable PWL")
        rule = {"points": points, "side": pwl.group(1) is not None}
        if rule["side"]:
            thickness = re.search(r"^\s*THICKNESS\s+([\d.]+)\s*;", body, re.M)
            if not thickness:
                raise ValueError(f"{path}: layer {name} has a side-area rule and no THICKNESS")
            rule["thickness"] = float(thickness.group(1))
        rules[name] = rule
    missing = [name for name in ("li1", "met1", "met2", "met3", "met4", "met5", "mcon", "via", "via2", "via3", "via4")
               if name not in rules]
    if missing:
        raise ValueError(f"{path}: no antenna rule read for {' '.join(missing)}")
    return rules


def limit(points, diffusion):
    if diffusion <= points[0][0]:
        return points[0][1]
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        if diffusion <= x1:
            return y0 + (y1 - y0) * (diffusion - x0) / (x1 - x0)
    return points[-1][1]


def least_gate(points, gate, joined, amount):
    """Largest gate area that a macro pin may state for one layer.

    A pin whose own wire on the layer has the given side or cut area, and
    behind which the given gate and diffusion areas are joined, may state
    this gate area: any outside wire that passes a check counting the pin as
    that gate, with a diffusion d of its own, keeps the whole net within
    limit(d + joined). The quotient below is monotone between breakpoints,
    so its least value lies on one.
    """
    candidates = {0.0}
    for x, _ in points:
        candidates.add(x)
        if x - joined > 0:
            candidates.add(x - joined)
    return min((gate * limit(points, d + joined) - amount) / limit(points, d) for d in candidates)
