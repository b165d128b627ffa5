#!/usr/bin/env python3
"""List the DRC windows that hold a metal change's rerouted wires, and the draws that checked each."""
import argparse
import csv
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import drc_draws  # noqa: E402
import klayout.db as kdb  # noqa: E402

STRAP_BOX = drc_draws.window_box


def net_texts(def_path):
    """The text of each net's entry in a DEF's NETS section."""
    texts = {}
    current = None
    in_nets = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            match = re.match(r"\s*-\s+(\S+)", line)
            if match:
                current = match.group(1).replace("\\", "")
                texts[current] = []
            if current is not None:
                texts[current].append(line)
    if not texts:
        raise ValueError(f"{def_path}: no NETS section")
    return {name: "".join(lines) for name, lines in texts.items()}


def net_wires(def_path, names):
    """Boxes of the routed segments and vias of the named nets, in um."""
    units = def_units(def_path)
    texts = net_texts(def_path)
    boxes = {name: [] for name in names}
    for name in names:
        for line in texts.get(name, "").splitlines():
            points = []
            last = None
            for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", line):
                px = last[0] if x == "*" else float(x) / units
                py = last[1] if y == "*" else float(y) / units
                last = (px, py)
                points.append(last)
            if len(points) == 1:
                boxes[name].append((points[0][0], points[0][1], points[0][0], points[0][1]))
            for first, second in zip(points, points[1:]):
                boxes[name].append((min(first[0], second[0]), min(first[1], second[1]),
                                    max(first[0], second[0]), max(first[1], second[1])))
    missing = [name for name in names if not boxes[name]]
    if missing:
        raise ValueError(f"{def_path}: no routed wire for {len(missing)} rerouted nets, first {missing[0]}")
    return boxes


# Each window's layout holds the cells that overlap it, whole, and every
# strap and rail that crosses it. Where M5 and M6 straps both cross it, they
# bound it as in the slice's draws; elsewhere the boundaries of its cells
# (layer 100/0) are taken.
BOUNDARY_LAYER = (100, 0)


def window_box(path):
    """The box of a window, from its straps or else from its cells."""
    try:
        return STRAP_BOX(path)
    except ValueError:
        pass
    layout = kdb.Layout()
    layout.read(str(path))
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == BOUNDARY_LAYER:
            region = kdb.Region(layout.top_cell().begin_shapes_rec(index))
            if not region.is_empty():
                box = region.bbox().to_dtype(layout.dbu)
                return (box.left, box.bottom, box.right, box.top)
    raise ValueError(f"{path}: no straps or cell boundary to find the window by")


def read_draw(seed, folder):
    drc_draws.window_box, strap_box = window_box, drc_draws.window_box
    try:
        return drc_draws.read_draw("changed top", seed, folder)
    finally:
        drc_draws.window_box = strap_box


def def_units(def_path):
    """Database units a micron of a DEF."""
    with open(def_path) as handle:
        for line in handle:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                return float(match.group(1))
    raise ValueError(f"{def_path}: no UNITS line")


def die_box(def_path):
    """The die area of a DEF, in um."""
    units = def_units(def_path)
    with open(def_path) as handle:
        for line in handle:
            match = re.match(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                return tuple(int(value) / units for value in match.groups())
    raise ValueError(f"{def_path}: no DIEAREA")


def tiling(die, total):
    """Columns and rows of the die's windows, as near to square as their count allows."""
    width, height = die[2] - die[0], die[3] - die[1]
    columns = round(math.sqrt(total * width / height))
    if columns < 1 or total % columns:
        raise ValueError(f"{total} windows do not tile the die in {columns} columns")
    return columns, total // columns


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="the changed layout's DEF")
    parser.add_argument("--nets", required=True, help="file with one rerouted net a line")
    parser.add_argument("--draw", action="append", required=True, metavar="SEED:FOLDER",
                        help="a drc run's output folder and its seed (default for sign-off's own draw)")
    parser.add_argument("--start", help="the layout before the change; nets whose wiring differs from it are added")
    parser.add_argument("--csv", required=True, help="table of windows written here")
    args = parser.parse_args()

    names = [line.strip().replace("\\", "") for line in Path(args.nets).read_text().splitlines() if line.strip()]
    if not names:
        print("eco drc windows: the net list is empty")
        return 1

    # The router may also rewire nets that the change did not touch.
    if args.start:
        before = net_texts(args.start)
        after = net_texts(args.def_path)
        touched = sorted(name for name, text in after.items() if before.get(name) != text)
        extra = [name for name in touched if name not in names]
        print(f"eco drc windows: {len(touched)} nets differ from the start, {len(extra)} of them not in the net list"
              + (f" ({', '.join(extra)})" if extra else ""))
        names += extra
    draws = {}
    for entry in args.draw:
        seed, folder = entry.split(":", 1)
        draws[seed] = read_draw(seed, Path(folder))
        if draws[seed]["status"] != "pass" or draws[seed]["violations"] != 0:
            print(f"eco drc windows: draw {seed} did not pass ({draws[seed]['violations']} violations)")
            return 1
    die = die_box(args.def_path)
    totals = {draw["of"] for draw in draws.values()}
    if len(totals) != 1:
        raise ValueError(f"the draws count {sorted(totals)} windows on the die")
    columns, rows = tiling(die, totals.pop())
    step_x = (die[2] - die[0]) / columns
    step_y = (die[3] - die[1]) / rows

    def cell(x, y):
        return (min(columns - 1, max(0, int((x - die[0]) // step_x))),
                min(rows - 1, max(0, int((y - die[1]) // step_y))))

    # Two windows of a draw that fall on one place leave that place unknown,
    # so it counts as unchecked; the number of such places is printed.
    drawn = {}
    for seed, draw in draws.items():
        places = [cell((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for box in draw["boxes"]]
        shared = {place for place in places if places.count(place) > 1}
        drawn[seed] = set(places) - shared
        print(f"eco drc windows: draw {seed} ran on {len(places)} windows, placed {len(drawn[seed])}, "
              f"{len(shared)} places taken by two windows left as unchecked")

    windows = {}
    for name, boxes in net_wires(args.def_path, names).items():
        for left, bottom, right, top in boxes:
            first = cell(left, bottom)
            last = cell(right, top)
            for column in range(first[0], last[0] + 1):
                for row in range(first[1], last[1] + 1):
                    windows.setdefault((column, row), set()).add(name)

    seeds = list(draws)
    unchecked = 0
    with open(args.csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["column", "row", "x_um", "y_um", "nets", "checked_by"])
        for place in sorted(windows):
            checked = [seed for seed in seeds if place in drawn[seed]]
            if not checked:
                unchecked += 1
            writer.writerow([place[0], place[1], f"{die[0] + place[0] * step_x:.1f}", f"{die[1] + place[1] * step_y:.1f}",
                             len(windows[place]), " ".join(checked) or "none"])
    for seed in seeds:
        count = sum(1 for place in windows if place in drawn[seed])
        print(f"eco drc windows: draw {seed} checked {count} of the {len(windows)} windows with rerouted wires")
    print(f"eco drc windows: {len(names)} rerouted nets lie in {len(windows)} windows, "
          f"{len(windows) - unchecked} checked by a draw, {unchecked} by none")
    return 1 if unchecked else 0


if __name__ == "__main__":
    sys.exit(main())
