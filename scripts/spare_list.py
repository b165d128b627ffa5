#!/usr/bin/env python3
"""List the spare cell clusters of a placed or routed DEF."""
import argparse
import collections
import csv
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
SPARE = re.compile(r"^spare_(c\d+)_(\w+)$")


def read_spares(path):
    text = open(path).read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        raise ValueError(f"{path}: no DEF units")
    units = int(match.group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{path}: no COMPONENTS section")
    clusters = collections.defaultdict(list)
    for line in section.group(1).split(";"):
        line = " ".join(line.split())
        found = COMPONENT.match(line)
        if not found:
            continue
        name, master, x, y, _ = found.groups()
        spare = SPARE.match(name.replace("\\", ""))
        if spare:
            clusters[spare.group(1)].append((spare.group(2), master, int(x) / units, int(y) / units))
    return clusters


def used_spares(path):
    """Spare cells with a pin on any net but their cluster's tie net, by cluster."""
    text = open(path).read()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{path}: no NETS section")
    used = collections.defaultdict(set)
    for block in section.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)", block)
        if not head:
            continue
        net = head.group(1).replace("\\", "")
        pins = block.split("+", 1)[0]
        for inst, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", pins):
            spare = SPARE.match(inst.replace("\\", ""))
            if spare and net != f"spare_{spare.group(1)}_tie":
                used[spare.group(1)].add(spare.group(2))
    return used


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True, help="CSV, one row a cluster")
    parser.add_argument("--cells", type=int, default=11, help="cells a cluster must hold")
    args = parser.parse_args()

    clusters = read_spares(args.def_path)
    if not clusters:
        print(f"spares: no spare cluster in {args.def_path}")
        return 1
    used = used_spares(args.def_path)
    short = [name for name, cells in clusters.items() if len(cells) != args.cells]
    with open(args.out, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["cluster", "cells", "x_um", "y_um", "mix", "used"])
        for name in sorted(clusters):
            cells = clusters[name]
            x = sum(cell[2] for cell in cells) / len(cells)
            y = sum(cell[3] for cell in cells) / len(cells)
            mix = " ".join(f"{kind}={master}" for kind, master, _, _ in sorted(cells))
            writer.writerow([name, len(cells), f"{x:.1f}", f"{y:.1f}", mix, " ".join(sorted(used.get(name, ())))])
    total = sum(len(cells) for cells in clusters.values())
    in_use = sum(len(kinds) for kinds in used.values())
    print(f"spares: {len(clusters)} clusters, {total} cells in {args.def_path}, {in_use} in use")
    if short:
        print(f"spares: clusters without {args.cells} cells: {' '.join(sorted(short))}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
