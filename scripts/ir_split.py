#!/usr/bin/env python3
"""Table of the top's static drop with one layer's resistance scaled down at a time."""
import argparse
import json
import sys


def load(path):
    try:
        with open(path) as handle:
            figures = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"ir_split: cannot read {path}: {error}")
    for key in ("VDD_drop_mv", "VSS_drop_mv", "scaled_layer"):
        if key not in figures:
            sys.exit(f"ir_split: {path} has no {key}")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--scaled", action="append", default=[])
    args = parser.parse_args()

    base = load(args.base)
    if base["scaled_layer"]:
        sys.exit(f"ir_split: the base run {args.base} has a scaled layer")
    if not args.scaled:
        sys.exit("ir_split: no scaled run")

    print(f"{'layer scaled':<14}{'VDD mV':>9}{'falls by':>10}{'VSS mV':>9}{'falls by':>10}")
    print(f"{'none':<14}{base['VDD_drop_mv']:>9.2f}{'':>10}{base['VSS_drop_mv']:>9.2f}")
    for path in args.scaled:
        run = load(path)
        if not run["scaled_layer"]:
            sys.exit(f"ir_split: {path} scales no layer")
        vdd = run["VDD_drop_mv"]
        vss = run["VSS_drop_mv"]
        print(f"{run['scaled_layer']:<14}{vdd:>9.2f}{base['VDD_drop_mv'] - vdd:>10.2f}"
              f"{vss:>9.2f}{base['VSS_drop_mv'] - vss:>10.2f}")


if __name__ == "__main__":
    main()
