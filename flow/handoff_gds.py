import argparse
import os
import shutil
import sys

import klayout.db as db


def fail(message):
    sys.exit(f"FAIL: {message}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--black-box", action="append", default=[])
    parser.add_argument("--macro", action="append", default=[], help="a cell whose layout must be inside")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        fail(f"{args.gds} has the top cells {tops}, wanted {args.top} alone")

    # every cell under the top has its layout, the black boxes none
    layers = list(layout.layer_indexes())
    top = layout.cell(args.top)
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.child_cells() == 0 and all(cell.shapes(layer).is_empty() for layer in layers):
            empty.append(cell.name)
    missing = sorted(set(empty) - set(args.black_box))
    if missing:
        fail(f"{len(missing)} cells have no layout: {' '.join(missing[:10])}")
    for name in args.black_box:
        if name not in empty:
            fail(f"the black box {name} is {'not in the GDS' if not layout.has_cell(name) else 'not empty'}")
    for name in args.macro:
        if not layout.has_cell(name) or layout.cell(name).cell_index() not in top.called_cells():
            fail(f"{args.top} does not place {name}")
        box = layout.cell(name).dbbox()
        print(f"{name}: {box.width():.2f} x {box.height():.2f} um, "
              f"{sum(layout.cell(name).shapes(layer).size() for layer in layers)} shapes of its own")
    print(f"{args.top}: {len(top.called_cells())} cells below the top, black boxes {' '.join(args.black_box) or 'none'}")

    shutil.copyfile(args.gds, args.out + ".new")
    os.replace(args.out + ".new", args.out)
    print(f"wrote {args.out}")


if __name__ == "__main__":
    main()
