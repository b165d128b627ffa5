#!/usr/bin/env python3
"""List the DRC windows that hold a metal change's rerouted wires, and the draws that checked each."""
import argparse
import csv
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from drc_draws import read_draw  # noqa: E402

WINDOW_UM = 10.0


def net_wires(def_path, names):
    """Boxes of the routed segments and vias of the named nets, in um."""
    wanted = set(names)
    boxes = {name: [] for name in names}
    units = None
    current = None
    in_nets = False
    with open(def_path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = float(match.group(1))
                continue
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
                if current not in wanted:
                    current = None
            if current is None:
                continue
            points = []
            last = None
            for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", line):
                px = last[0] if x == "*" else float(x) / units
                py = last[1] if y == "*" else float(y) / units
                last = (px, py)
                points.append(last)
            if len(points) == 1:
                boxes[current].append((points[0][0], points[0][1], points[0][0], points[0][1]))
            for first, second in zip(points, points[1:]):
                boxes[current].append((min(first[0], second[0]), min(first[1], second[1]),
                                       max(first[0], second[0]), max(first[1], second[1])))
    if units is None:
        raise ValueError(f"{def_path}: no UNITS line")
    missing = [name for name in names if not boxes[name]]
    if missing:
        raise ValueError(f"{def_path}: no routed wire for {len(missing)} rerouted nets, first {missing[0]}")
    return boxes


def grid_origin(draws):
    """The window grid's origin, from the windows of every draw, which must agree."""
    offsets = set()
    for draw in draws.values():
        for left, bottom, right, top in draw["boxes"]:
            offsets.add((round(left % WINDOW_UM, 1), round(bottom % WINDOW_UM, 1)))
    if len(offsets) != 1:
        raise ValueError(f"the draws' windows lie on {len(offsets)} grids, not one")
    return offsets.pop()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="the changed layout's DEF")
    parser.add_argument("--nets", required=True, help="file with one rerouted net a line")
    parser.add_argument("--draw", action="append", required=True, metavar="SEED:FOLDER",
                        help="a drc run's output folder and its seed (default for sign-off's own draw)")
    parser.add_argument("--csv", required=True, help="table of windows written here")
    args = parser.parse_args()

    names = [line.strip() for line in Path(args.nets).read_text().splitlines() if line.strip()]
    if not names:
        print("eco drc windows: the net list is empty")
        return 1
    draws = {}
    for entry in args.draw:
        seed, folder = entry.split(":", 1)
        draws[seed] = read_draw("changed top", seed, Path(folder))
        if draws[seed]["status"] != "pass" or draws[seed]["violations"] != 0:
            print(f"eco drc windows: draw {seed} did not pass ({draws[seed]['violations']} violations)")
            return 1
    origin_x, origin_y = grid_origin(draws)
    drawn = {seed: {(round(box[0], 1), round(box[1], 1)) for box in draw["boxes"]} for seed, draw in draws.items()}

    windows = {}
    for name, boxes in net_wires(args.def_path, names).items():
        for left, bottom, right, top in boxes:
            first_x = int((left - origin_x) // WINDOW_UM)
            last_x = int((right - origin_x) // WINDOW_UM)
            first_y = int((bottom - origin_y) // WINDOW_UM)
            last_y = int((top - origin_y) // WINDOW_UM)
            for column in range(first_x, last_x + 1):
                for row in range(first_y, last_y + 1):
                    corner = (round(origin_x + column * WINDOW_UM, 1), round(origin_y + row * WINDOW_UM, 1))
                    windows.setdefault(corner, set()).add(name)

    seeds = list(draws)
    unchecked = 0
    with open(args.csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["x_um", "y_um", "nets", "checked_by"])
        for corner in sorted(windows):
            checked = [seed for seed in seeds if corner in drawn[seed]]
            if not checked:
                unchecked += 1
            writer.writerow([f"{corner[0]:.1f}", f"{corner[1]:.1f}", len(windows[corner]), " ".join(checked) or "none"])
    for seed in seeds:
        count = sum(1 for corner in windows if corner in drawn[seed])
        print(f"eco drc windows: draw {seed} checked {count} of the {len(windows)} windows with rerouted wires")
    print(f"eco drc windows: {len(names)} rerouted nets lie in {len(windows)} windows, "
          f"{len(windows) - unchecked} checked by a draw, {unchecked} by none")
    return 1 if unchecked else 0


if __name__ == "__main__":
    sys.exit(main())
