#!/usr/bin/env python3
"""Judge the flat timing sessions of one corner and write their figures."""

import argparse
import json
import math
import re
import sys
from pathlib import Path

SLACK_KEYS = ("setup_wns_ps", "setup_tns_ps", "setup_failing_endpoints",
              "hold_wns_ps", "hold_tns_ps", "hold_failing_endpoints",
              "slices_setup_wns_ps", "slices_hold_wns_ps", "top_setup_wns_ps", "top_hold_wns_ps")
ANNOTATION_KEYS = ("unannotated_drivers", "partially_annotated_drivers", "unloaded_drivers")
CLOCK_KEYS = ("core_insertion_ps", "core_skew_ps", "core_flop_pins", "core_flop_earliest_ps", "top_flop_latest_ps",
              "core_macro_pins", "core_macro_earliest_ps", "core_macro_latest_ps",
              "core_macro_lead_min_ps", "core_macro_lead_max_ps", "cfg_insertion_ps", "cfg_skew_ps", "cfg_flop_pins")


class CheckError(Exception):
    pass


def number(figures, key, source):
    if key not in figures:
        raise CheckError(f"{source} has no {key}")
    value = figures[key]
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        raise CheckError(f"{source}: {key} is no number ({value!r})")
    return value


def read_session(folder, mode, clock_mode):
    path = folder / f"{mode}.json"
    if not path.is_file():
        raise CheckError(f"no figures from the {mode} session ({path})")
    try:
        figures = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise CheckError(f"cannot read {path}: {error}") from error
    keys = SLACK_KEYS + ANNOTATION_KEYS + (CLOCK_KEYS if mode == clock_mode else ())
    for key in keys:
        number(figures, key, path)
    if figures.get("mode") != mode:
        raise CheckError(f"{path} holds mode {figures.get('mode')!r}, not {mode}")
    references = sorted(key[:-len("_reference_pin")] for key in figures if key.endswith("_reference_pin"))
    if not references:
        raise CheckError(f"{path} names no register that the port budgets count from")
    for clock in references:
        if not isinstance(figures[f"{clock}_reference_pin"], str) or not figures[f"{clock}_reference_pin"]:
            raise CheckError(f"{path}: {clock}_reference_pin is no pin name")
        for side in ("early", "late"):
            number(figures, f"{clock}_reference_{side}_ps", path)
    figures["references"] = references
    figures.update(read_usage(folder / f"{mode}.time"))
    return figures


# Wall time and peak memory as /usr/bin/time -v writes them.
def read_usage(path):
    if not path.is_file():
        raise CheckError(f"no run time record {path}")
    text = path.read_text()
    wall = re.search(r"Elapsed \(wall clock\) time \(h:mm:ss or m:ss\): (?:(\d+):)?(\d+):([\d.]+)", text)
    peak = re.search(r"Maximum resident set size \(kbytes\): (\d+)", text)
    if not wall or not peak:
        raise CheckError(f"cannot read the run time or peak memory in {path}")
    hours, minutes, seconds = wall.groups()
    total = int(hours or 0) * 3600 + int(minutes) * 60 + float(seconds)
    return {"run_time_s": round(total, 1), "peak_memory_mb": round(int(peak.group(1)) / 1024.0)}


def judge(mode, figures, limits, clock_mode):
    misses = []
    for check in ("setup", "hold"):
        wns = figures[f"{check}_wns_ps"]
        if wns < 0:
            misses.append(f"{check} WNS {wns} ps on {figures[f'{check}_failing_endpoints']} endpoints")
    if figures["unannotated_drivers"] > 0:
        misses.append(f"{figures['unannotated_drivers']} loaded drivers without parasitics "
                      f"(first {figures.get('unannotated_example', '?')})")
    if figures["partially_annotated_drivers"] > 0:
        misses.append(f"{figures['partially_annotated_drivers']} drivers with partial parasitics")
    if mode == clock_mode:
        for key, limit in limits.items():
            if figures[key] > limit:
                where = f" (latest flop in {figures.get('core_latest_owner', '?')})" if key == "core_insertion_ps" else ""
                misses.append(f"{key} {figures[key]} over {limit}{where}")
    return misses


def summary(corner, mode, figures, misses, clock_mode):
    text = (f"flat timing: {corner} {mode}: setup WNS {figures['setup_wns_ps']} ps, "
            f"TNS {figures['setup_tns_ps']} ps, {figures['setup_failing_endpoints']} failing, "
            f"hold WNS {figures['hold_wns_ps']} ps, TNS {figures['hold_tns_ps']} ps, "
            f"{figures['hold_failing_endpoints']} failing, "
            f"{figures['unannotated_drivers']} loaded drivers without parasitics")
    if mode == clock_mode:
        text += (f", core_clk insertion {figures['core_insertion_ps']} ps and skew {figures['core_skew_ps']} ps "
                 f"over {figures['core_flop_pins']} flops, macros {figures['core_macro_earliest_ps']} to "
                 f"{figures['core_macro_latest_ps']} ps ({figures['core_macro_lead_min_ps']} to "
                 f"{figures['core_macro_lead_max_ps']} ps ahead of their slice's flops), cfg_clk insertion {figures['cfg_insertion_ps']} ps "
                 f"and skew {figures['cfg_skew_ps']} ps")
    for clock in figures["references"]:
        text += (f", {clock} budgets from {figures[f'{clock}_reference_pin']} "
                 f"({figures[f'{clock}_reference_early_ps']} to {figures[f'{clock}_reference_late_ps']} ps)")
    text += f", {figures['run_time_s']} s, {figures['peak_memory_mb']} MB"
    return text + (f": FAIL ({'; '.join(misses)})" if misses else ": pass")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--folder", required=True, type=Path, help="folder of the corner's sessions")
    parser.add_argument("--mode", action="append", required=True, dest="modes")
    parser.add_argument("--clock-mode", default="func", help="mode whose session measures the clock trees")
    parser.add_argument("--max-insertion-ps", type=float, required=True)
    parser.add_argument("--max-divided-insertion-ps", type=float, required=True)
    parser.add_argument("--max-skew-ps", type=float, required=True)
    parser.add_argument("--json", required=True, type=Path, help="figures of the corner, written here")
    args = parser.parse_args()

    limits = {"core_insertion_ps": args.max_insertion_ps, "core_skew_ps": args.max_skew_ps,
              "cfg_insertion_ps": args.max_divided_insertion_ps, "cfg_skew_ps": args.max_skew_ps}
    if args.clock_mode not in args.modes:
        print(f"flat timing: {args.corner}: the clock mode {args.clock_mode} is not among the modes")
        return 1

    result = {"corner": args.corner, "limits": limits, "modes": {}}
    failed = 0
    for mode in args.modes:
        try:
            figures = read_session(args.folder, mode, args.clock_mode)
        except CheckError as error:
            print(f"flat timing: {args.corner} {mode}: FAIL ({error})")
            result["modes"][mode] = {"error": str(error)}
            failed += 1
            continue
        misses = judge(mode, figures, limits, args.clock_mode)
        figures["misses"] = misses
        result["modes"][mode] = figures
        print(summary(args.corner, mode, figures, misses, args.clock_mode))
        failed += bool(misses)

    sessions = [figures for figures in result["modes"].values() if "run_time_s" in figures]
    result["run_time_s"] = round(sum(figures["run_time_s"] for figures in sessions), 1)
    result["peak_memory_mb"] = max((figures["peak_memory_mb"] for figures in sessions), default=0)
    result["failed_modes"] = failed
    args.json.write_text(json.dumps(result, indent=2, sort_keys=True) + "\n")
    print(f"flat timing: {args.corner}: {len(args.modes) - failed} of {len(args.modes)} modes pass, "
          f"{result['run_time_s']} s in all, at most {result['peak_memory_mb']} MB")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
