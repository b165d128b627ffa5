#!/usr/bin/env python3
"""Tabulate which DRC windows each sign-off draw covered, and its result."""
import argparse
import csv
import json
import re
import sys
from pathlib import Path

import klayout.db as kdb

# Layers that run through a whole window: M5 straps upright, M6 across.
UPRIGHT_LAYER = (50, 0)
ACROSS_LAYER = (60, 0)


def window_box(path):
    layout = kdb.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    boxes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = kdb.Region(top.begin_shapes_rec(index))
        if not region.is_empty():
            boxes[(info.layer, info.datatype)] = region.bbox().to_dtype(layout.dbu)
    if UPRIGHT_LAYER not in boxes or ACROSS_LAYER not in boxes:
        raise ValueError(f"{path}: no M5 or M6 shape to find the window by")
    upright = boxes[UPRIGHT_LAYER]
    across = boxes[ACROSS_LAYER]
    return (round(upright.left, 1), round(across.bottom, 1), round(upright.right, 1), round(across.top, 1))


def read_draw(level, seed, folder):
    report = folder / "report.json"
    if not report.is_file():
        raise ValueError(f"{level} seed {seed}: no report in {folder}")
    data = json.loads(report.read_text())
    drc = data.get("checks", {}).get("drc")
    if drc is None:
        raise ValueError(f"{level} seed {seed}: the report has no drc check")
    ran = None
    for note in drc.get("notes", []):
        match = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
        if match:
            ran = (int(match.group(1)), int(match.group(2)))
    if ran is None:
        raise ValueError(f"{level} seed {seed}: the drc notes give no window count")
    figures = drc.get("figures", {})
    violations = figures.get("drc_violations", {}).get("value")
    if violations is None:
        raise ValueError(f"{level} seed {seed}: the drc check gives no violation count")
    windows = sorted((folder / "drc").glob("window*.gds"), key=lambda p: int(re.sub(r"\D", "", p.stem)))
    if len(windows) != ran[0]:
        raise ValueError(f"{level} seed {seed}: {len(windows)} window files for {ran[0]} windows run")
    boxes = [window_box(path) for path in windows]
    return {"status": drc.get("status"), "violations": violations, "ran": ran[0], "of": ran[1], "boxes": boxes}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--draw", action="append", required=True,
                        help="LEVEL:SEED:FOLDER, a sign-off output folder of one drc draw")
    parser.add_argument("--out", required=True, help="folder for the summary and the window list")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    failed = False
    summary = []
    covered = {}
    rows = []
    for entry in args.draw:
        level, seed, folder = entry.split(":", 2)
        try:
            draw = read_draw(level, seed, Path(folder))
        except (ValueError, OSError) as error:
            summary.append(f"drc draws: {error}")
            failed = True
            continue
        passed = draw["status"] == "pass" and draw["violations"] == 0
        failed |= not passed
        seen = covered.setdefault(level, {"of": draw["of"], "boxes": set()})
        new = len(set(draw["boxes"]) - seen["boxes"])
        seen["boxes"].update(draw["boxes"])
        summary.append(f"drc draws: {level} seed {seed}: {draw['ran']} of {draw['of']} windows, "
                       f"{new} not in an earlier draw, {draw['violations']} violations, "
                       f"{'pass' if passed else 'FAIL'}")
        for box in draw["boxes"]:
            rows.append([level, seed, *box])
    for level, seen in covered.items():
        summary.append(f"drc draws: {level}: {len(seen['boxes'])} of {seen['of']} windows covered by the draws together")

    with open(out / "windows.csv", "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["level", "seed", "x0_um", "y0_um", "x1_um", "y1_um"])
        writer.writerows(rows)
    (out / "summary.txt").write_text("\n".join(summary) + "\n")
    print("\n".join(summary))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
