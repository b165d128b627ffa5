#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
import time

import klayout.db as db


class ReadbackError(Exception):
    pass


def read_layout(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise ReadbackError(f"missing view {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise ReadbackError(f"unreadable view {path}: {error}") from error
    return layout


def only_top(layout, name, path):
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [name]:
        raise ReadbackError(f"{path}: top cells {tops[:5]}, expected only {name}")
    return layout.cell(name)


def own_content(layout, cell):
    """Shapes by layer and instances by child cell, of the cell itself."""
    shapes = {}
    for layer in layout.layer_indexes():
        count = cell.shapes(layer).size()
        if count:
            info = layout.get_info(layer)
            shapes[f"{info.layer}/{info.datatype}"] = count
    children = {}
    for instance in cell.each_inst():
        child = layout.cell(instance.cell_index).name
        children[child] = children.get(child, 0) + instance.size()
    return shapes, children


def empty_cells(layout):
    return sorted(cell.name for cell in layout.each_cell() if cell.is_empty())


def level_figures(layout, top, allow_empty, path):
    empty = empty_cells(layout)
    unexpected = [name for name in empty if not re.fullmatch(allow_empty, name)]
    if unexpected:
        raise ReadbackError(f"{path}: empty cells {unexpected[:5]}")
    if top.bbox().empty():
        raise ReadbackError(f"{path}: {top.name} is empty")
    box = top.dbbox()
    return {
        "top_cell": top.name,
        "cells": layout.cells(),
        "empty_cells": " ".join(empty) or "none",
        "width_um": round(box.width(), 3),
        "height_um": round(box.height(), 3),
        "layers": len(list(layout.layer_indexes())),
    }


def main():
    parser = argparse.ArgumentParser(description="Read back the hand-off GDS of each level.")
    parser.add_argument("--gds", action="append", default=[], metavar="NAME=PATH", required=True,
                        help="a level's top cell and its GDS")
    parser.add_argument("--block", metavar="NAME", help="a level whose layout every other level holds")
    parser.add_argument("--copies", type=int, help="copies of the block in each other level")
    parser.add_argument("--allow-empty", default="$^", help="cells that may be empty (regular expression)")
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    figures = {}
    try:
        layouts = {}
        for item in args.gds:
            name, _, path = item.partition("=")
            started = time.time()
            layout = read_layout(path)
            top = only_top(layout, name, path)
            layouts[name] = (layout, top, path)
            level = level_figures(layout, top, args.allow_empty, path)
            level["read_s"] = round(time.time() - started, 1)
            figures[name] = level
            print(f"gds readback: {name}: top cell {top.name}, {level['cells']} cells, "
                  f"{level['width_um']} x {level['height_um']} um, empty: {level['empty_cells']}")

        if args.block:
            if args.block not in layouts:
                raise ReadbackError(f"no GDS given for the block {args.block}")
            block_layout, block_top, _ = layouts[args.block]
            expected = own_content(block_layout, block_top)
            for name, (layout, top, path) in layouts.items():
                if name == args.block:
                    continue
                cell = layout.cell(args.block)
                if cell is None:
                    raise ReadbackError(f"{path} holds no cell {args.block}")
                copies = sum(instance.size() for instance in top.each_inst()
                             if instance.cell_index == cell.cell_index())
                if args.copies is not None and copies != args.copies:
                    raise ReadbackError(f"{path} places {args.block} {copies} times, not {args.copies}")
                found = own_content(layout, cell)
                if found != expected:
                    shapes = sorted(set(found[0].items()) ^ set(expected[0].items()))
                    raise ReadbackError(f"{args.block} in {path} differs from its own GDS: {shapes[:4]}")
                figures[name][f"{args.block}_copies"] = copies
                figures[name][f"{args.block}_same_as_block_gds"] = 1
                print(f"gds readback: {name} holds {args.block} x{copies}, each as in its own GDS")
    except ReadbackError as error:
        print(f"gds readback: {error}")
        return 1

    with open(args.json, "w") as out:
        json.dump(figures, out, indent=2, sort_keys=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
