import argparse
from pathlib import Path

import klayout.db as db

LAYERS = {"diff": (65, 20), "poly": (66, 20), "licon1": (66, 44), "li1": (67, 20), "mcon": (67, 44), "met1": (68, 20)}


def draw(layout, cell, shapes):
    for name, left, bottom, right, top in shapes:
        cell.shapes(layout.layer(*LAYERS[name])).insert(db.DBox(left, bottom, right, top))


def contact(x, y):
    """licon1, li1, mcon and met1 stacked at one point."""
    return [("licon1", x - 0.085, y - 0.085, x + 0.085, y + 0.085),
            ("li1", x - 0.17, y - 0.17, x + 0.17, y + 0.17),
            ("mcon", x - 0.085, y - 0.085, x + 0.085, y + 0.085),
            ("met1", x - 0.16, y - 0.16, x + 0.16, y + 0.16)]


def case(path, wire, diode):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_case")

    # one transistor with its gate 0.15 x 0.42, poly pad and contact
    device = layout.create_cell("gate_cell")
    draw(layout, device, [("diff", 0.0, 0.0, 1.0, 0.42), ("poly", 0.425, -0.13, 0.575, 0.9),
                          ("poly", 0.335, 0.6, 0.665, 0.93)] + contact(0.5, 0.765)[:2])
    top.insert(db.DCellInstArray(device.cell_index(), db.DTrans(0, 0)))

    # met1 wire from the gate contact, and a diode at its far end
    draw(layout, top, contact(0.5, 0.765)[2:] + [("met1", 0.34, 0.695, 0.5 + wire, 0.835)])
    if diode:
        x = 0.5 + wire - 0.16
        draw(layout, top, [("diff", x - 0.25, 1.5, x + 0.25, 2.0)] + contact(x, 1.75)
             + [("met1", x - 0.16, 0.695, x + 0.16, 1.75)])

    layout.write(str(path))
    print(f"gds_antenna_cases: {path}, met1 wire {wire} um{', diode 0.25 um2' if diode else ''}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder for antenna_bad.gds and antenna_good.gds")
    args = parser.parse_args()
    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)

    # side area 0.35 x 400 um over a gate of 0.063 um2 is about 2,200, far over 400
    case(folder / "antenna_bad.gds", 200.0, False)
    case(folder / "antenna_good.gds", 200.0, True)


if __name__ == "__main__":
    main()
