#!/usr/bin/env python3
import argparse
import os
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
    # The reader takes LEF paths relative to the DEF's folder, where a
    # missing LEF costs the vias or a block's outline with only a warning, so
    # every LEF is given here by its absolute path.
    config.lef_files = [os.path.abspath(lef) for lef in lefs]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(def_path, options)
    return layout


def merge(layout, gds_paths, blocks, allow_empty, top_name):
    for path in gds_paths:
        layout.read(path)
    added = []
    for name, path in blocks:
        block, renamed = add_block(layout, name, path)
        added.append((name, block, renamed))

    top = layout.cell(top_name)
    if top is None:
        raise MergeError(f"the DEF holds no cell {top_name}")
    # Unused cells of the kit go in rounds, since each cell deleted alone
    # costs an update of the whole layout.
    while True:
        unused = [cell.cell_index() for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
        if not unused:
            break
        layout.delete_cells(unused)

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
    return top, empty, added


def same_layout(target, source, layers):
    """A flat cell of the block against the cell of the same name already in
    the design, layer by layer."""
    if not target.is_leaf() or not source.is_leaf():
        return False
    mapped = set()
    for source_layer, target_layer in layers.table().items():
        mapped.add(target_layer)
        ours = target.shapes(target_layer)
        theirs = source.shapes(source_layer)
        if ours.size() != theirs.size():
            return False
        if not (db.Region(ours) ^ db.Region(theirs)).is_empty():
            return False
    layout = target.layout()
    return all(target.shapes(index).is_empty() for index in layout.layer_indexes() if index not in mapped)


def add_block(layout, name, path):
    """Fills the design's empty cell of a hardened block with the block's own
    GDS. Cells that the design already holds with the same layout, mostly the
    kit's cells, are shared. Any other cell whose name is taken is copied
    under the block's name as a prefix."""
    block = db.Layout()
    block.read(path)
    tops = block.top_cells()
    if len(tops) != 1 or tops[0].name != name:
        raise MergeError(f"{path}: top cells {', '.join(c.name for c in tops) or 'none'}, expected {name}")
    if abs(block.dbu - layout.dbu) > 1e-9:
        raise MergeError(f"{path}: database unit {block.dbu} against the design's {layout.dbu}")
    source = tops[0]
    if source.bbox().empty():
        raise MergeError(f"{path}: {name} holds no shapes")
    target = layout.cell(name)
    if target is None:
        raise MergeError(f"the DEF places no {name}")
    if not target.is_ghost_cell():
        raise MergeError(f"{name} already has a layout in the design")

    layers = db.LayerMapping()
    layers.create_full(layout, block)
    mapping = {source.cell_index(): target.cell_index()}
    filled = [source]
    renamed = []
    for index in source.called_cells():
        cell = block.cell(index)
        existing = layout.cell(cell.name)
        if existing is None:
            mapping[index] = layout.create_cell(cell.name).cell_index()
            filled.append(cell)
        elif existing.is_ghost_cell():
            mapping[index] = existing.cell_index()
            filled.append(cell)
        elif same_layout(existing, cell, layers):
            mapping[index] = existing.cell_index()
        else:
            new_name = layout.unique_cell_name(f"{name}_{cell.name}")
            mapping[index] = layout.create_cell(new_name).cell_index()
            filled.append(cell)
            renamed.append(cell.name)

    for cell in filled:
        copy = layout.cell(mapping[cell.cell_index()])
        copy.copy_shapes(cell, layers)
        for instance in cell.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = mapping[array.cell_index]
            if instance.prop_id:
                copy.insert(array, layout.properties_id(block.properties_hash(instance.prop_id)))
            else:
                copy.insert(array)
        copy.ghost_cell = False
    return block, renamed


def shape_count(layout, top, layer, datatype, box=None):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return 0
    if box is not None:
        count = 0
        shapes = top.begin_shapes_rec_overlapping(index, box)
        while not shapes.at_end():
            count += 1
            shapes.next()
        return count

    # Whole cells are counted through the hierarchy, bottom up, since a top
    # holds tens of millions of via shapes.
    below = set(top.called_cells())
    below.add(top.cell_index())
    counts = {}
    for cell_index in layout.each_cell_bottom_up():
        if cell_index not in below:
            continue
        cell = layout.cell(cell_index)
        count = cell.shapes(index).size()
        for instance in cell.each_inst():
            count += counts[instance.cell_index] * instance.cell_inst.size()
        counts[cell_index] = count
    return counts[top.cell_index()]


def check_block(layout, top, block, name, required):
    """Every required layer holds as many shapes over the area of the
    block's first placement as the block's own GDS."""
    cell = layout.cell(name)
    placements = [instance for instance in top.each_inst() if instance.cell_index == cell.cell_index()]
    if not placements:
        raise MergeError(f"{name} is not placed in {top.name}")
    box = placements[0].bbox()
    counts = []
    for label, layer, datatype in required:
        expected = shape_count(block, block.top_cell(), layer, datatype)
        if expected == 0:
            raise MergeError(f"{name}: its GDS holds no shape on {label}")
        found = shape_count(layout, top, layer, datatype, box)
        if found != expected:
            raise MergeError(f"{name}: {found} shapes on {label} over its first placement, {expected} in its GDS")
        counts.append(f"{label} {found}")
    return f"{name} x{len(placements)}, {', '.join(counts)} in each"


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
    parser.add_argument("--block", action="append", default=[],
                        help="NAME=GDS of a hardened block whose layout replaces its LEF view")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        blocks = []
        for spec in args.block:
            name, _, path = spec.partition("=")
            if not name or not path:
                raise MergeError(f"--block {spec}: expected NAME=GDS")
            blocks.append((name, path))
        required = []
        for spec in args.require_layer:
            name, _, numbers = spec.partition("=")
            layer, _, datatype = numbers.partition("/")
            required.append((name, int(layer), int(datatype)))

        layout = read_design(args.def_path, args.tech, args.lef)
        top, empty, added = merge(layout, args.gds, blocks, args.allow_empty, args.top)
        counts = []
        for name, layer, datatype in required:
            count = shape_count(layout, top, layer, datatype)
            if count == 0:
                raise MergeError(f"no shape on {name} ({layer}/{datatype})")
            counts.append(f"{name} {count}")
        block_lines = []
        for name, block, renamed in added:
            line = check_block(layout, top, block, name, required)
            if renamed:
                line += f"; renamed: {', '.join(sorted(renamed))}"
            block_lines.append(line)
        # No time stamps, so that the same layout gives the same file, and a
        # sign-off run on it stays valid after a rebuild.
        options = db.SaveLayoutOptions()
        options.gds2_write_timestamps = False
        layout.write(args.out, options)
    except (MergeError, RuntimeError) as error:
        print(f"merge_gds: {error}", file=sys.stderr)
        return 1

    cells = len(top.called_cells()) + 1
    print(f"merge_gds: {args.top}, {cells} cells, empty: {', '.join(empty) or 'none'}; {', '.join(counts)}")
    for line in block_lines:
        print(f"merge_gds: block {line}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
