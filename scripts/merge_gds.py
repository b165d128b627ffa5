#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db


class MergeError(Exception):
    pass


def read_design(def_path, tech_path, lefs):
    """The routed DEF on the technology's layer map, with every LEF cell left
    as a ghost cell for its GDS layout to fill."""
    technology = db.Technology.create_technology("merge")
    technology.load(tech_path)
    options = technology.load_layout_options
    config = options.lefdef_config
    # The technology file names its LEFs relative to the DEF's folder, which
    # loses the vias of a DEF read from elsewhere, so the LEFs are given here.
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(def_path, options)
    return layout


def merge(layout, gds_paths, allow_empty, top_name):
    for path in gds_paths:
        layout.read(path)

    top = layout.cell(top_name)
    if top is None:
        raise MergeError(f"the DEF holds no cell {top_name}")
    for cell in layout.top_cells():
        if cell.cell_index() != top.cell_index():
            layout.delete_cell_rec(cell.cell_index())

    missing = []
    empty = []
    for cell in layout.each_cell():
        if cell.is_ghost_cell():
            if re.fullmatch(allow_empty, cell.name):
                empty.append(cell.name)
            else:
                missing.append(cell.name)
    if missing:
        raise MergeError(f"no layout for {len(missing)} cells: {', '.join(sorted(missing)[:10])}")
    for name in empty:
        layout.cell(name).ghost_cell = False
    return top, empty


def shape_count(layout, top, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return 0
    count = 0
    shapes = top.begin_shapes_rec(index)
    while not shapes.at_end():
        count += 1
        shapes.next()
    return count


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF out to GDS with the cells' layouts.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", action="append", required=True, help="layouts of the cells")
    parser.add_argument("--top", required=True)
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    parser.add_argument("--require-layer", action="append", default=[],
                        help="NAME=LAYER/DATATYPE that must hold shapes, such as a via layer")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        layout = read_design(args.def_path, args.tech, args.lef)
        top, empty = merge(layout, args.gds, args.allow_empty, args.top)
        counts = []
        for spec in args.require_layer:
            name, _, numbers = spec.partition("=")
            layer, _, datatype = numbers.partition("/")
            count = shape_count(layout, top, int(layer), int(datatype))
            if count == 0:
                raise MergeError(f"no shape on {name} ({numbers})")
            counts.append(f"{name} {count}")
        layout.write(args.out)
    except (MergeError, RuntimeError) as error:
        print(f"merge_gds: {error}", file=sys.stderr)
        return 1

    cells = len(top.called_cells()) + 1
    print(f"merge_gds: {args.top}, {cells} cells, empty: {', '.join(empty) or 'none'}; {', '.join(counts)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
