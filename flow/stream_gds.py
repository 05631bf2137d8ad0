import argparse
import re
import sys

import klayout.db as db


def fail(message):
    sys.exit(f"stream_gds: {message}")


def digest(cell, known):
    """Equal for cells drawn alike, whatever their children are named."""
    key = cell.cell_index()
    if key not in known:
        layout = cell.layout()
        shapes = {(info.layer, info.datatype, str(shape.text if shape.is_text() else shape.polygon))
                  for index, info in zip(layout.layer_indexes(), layout.layer_infos()) for shape in cell.shapes(index).each()}
        children = {(digest(instance.cell, known), str(place)) for instance in cell.each_inst()
                    for place in instance.cell_inst.each_cplx_trans()}
        known[key] = hash(frozenset(shapes | children))
    return known[key]


def unique_name(layout, name):
    count = 1
    while layout.has_cell(f"{name}_{count}"):
        count += 1
    return f"{name}_{count}"


def merge(layout, path, abstracts, known):
    """Fill the abstract cells that the file draws, with the cells below them.

    A cell that already exists under the same name is shared when it is
    drawn alike, and otherwise comes in under a new name.
    """
    source = db.Layout()
    source.read(path)
    if abs(source.dbu - layout.dbu) > 1e-9:
        fail(f"{path} has a database unit of {source.dbu}, the DEF {layout.dbu}")
    wanted = set()
    for name in abstracts:
        if source.has_cell(name):
            index = source.cell(name).cell_index()
            wanted |= {index, *source.cell(index).called_cells()}
    layers = {index: layout.layer(info) for index, info in zip(source.layer_indexes(), source.layer_infos())}
    mapping, source_known, filled, renamed = {}, {}, [], []

    for index in source.each_cell_bottom_up():
        if index not in wanted:
            continue
        cell = source.cell(index)
        name = cell.name
        if name in abstracts:
            target = layout.cell(name)
            abstracts.remove(name)
            filled.append(name)
        elif layout.has_cell(name):
            existing = layout.cell(name)
            if digest(existing, known) == digest(cell, source_known):
                mapping[index] = existing.cell_index()
                continue
            target = layout.create_cell(unique_name(layout, name))
            renamed.append(f"{name} as {target.name}")
        else:
            target = layout.create_cell(name)
        mapping[index] = target.cell_index()
        for source_layer, target_layer in layers.items():
            target.shapes(target_layer).insert(cell.shapes(source_layer))
        for instance in cell.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = mapping[instance.cell_index]
            if instance.prop_id:
                target.insert(array, layout.properties_id(source.properties(instance.prop_id)))
            else:
                target.insert(array)
        known.pop(target.cell_index(), None)

    print(f"stream_gds: {path} draws {' '.join(sorted(filled)) if len(filled) < 4 else f'{len(filled)} masters'}"
          f" with {len(wanted) - len(filled)} cells below them")
    for name in renamed:
        print(f"stream_gds: WARNING {path}: {name}, since a different cell has its name")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--black-box", action="append", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    tech = db.Technology()
    tech.load(args.lyt)
    options = tech.load_layout_options
    config = options.lefdef_config
    print(f"stream_gds: LEF files {' '.join(config.lef_files) or '(none)'}")

    layout = db.Layout()
    layout.read(args.def_file, options)
    design = re.search(r"^DESIGN (\S+) ;", open(args.def_file).read(4096), re.M)
    if design is None or not layout.has_cell(design[1]):
        fail(f"no design cell read from {args.def_file}")
    top = layout.cell(design[1])

    # The DEF reader draws each master from its LEF. Those abstracts are
    # cleared and drawn again from the GDS files, while the vias stay.
    abstracts = set()
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith(config.via_cellname_prefix):
            cell.clear()
            abstracts.add(cell.name)
    print(f"stream_gds: {len(abstracts)} masters in {args.def_file}")

    known = {}
    for path in args.gds:
        merge(layout, path, abstracts, known)

    for name in sorted(abstracts):
        if name in args.black_box:
            print(f"stream_gds: {name} is a black box and stays empty")
        else:
            print(f"stream_gds: WARNING no GDS draws {name}")

    # a layer outside the map would get a GDS number of the reader's choice
    for index, info in zip(layout.layer_indexes(), layout.layer_infos()):
        if info.name and not config.layer_map.is_mapped(db.LayerInfo(info.name)):
            print(f"stream_gds: WARNING layer {info.name} is not in the layer map and is left out")
            layout.delete_layer(index)

    for cell in layout.top_cells():
        if cell.cell_index() != top.cell_index():
            print(f"stream_gds: WARNING {cell.name} is placed nowhere and is left out")
            layout.delete_cell_rec(cell.cell_index())

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    save.write_context_info = False
    layout.write(args.out, save)
    print(f"stream_gds: {args.out} written, top cell {top.name}")


if __name__ == "__main__":
    main()
