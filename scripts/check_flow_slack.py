#!/usr/bin/env python3
import argparse
import json
import pathlib
import sys

FIGURES = {
    "setup_wns_ps": "setup",
    "hold_wns_ps": "hold",
    "route_violations": "router markers",
    "final_violations": "markers after fill",
}


def pending_keys(path):
    keys = set()
    for line in pathlib.Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def eco_figures(figures):
    """The worst slack and the markers over every scene of an ECO's last sweep."""
    suffix = "_setup_wns_ps"
    scenes = sorted(key[len("after_"):-len(suffix)] for key in figures
                    if key.startswith("after_") and key.endswith(suffix))
    if not scenes or len(scenes) != int(figures["scenes"]):
        raise ValueError(f"the ECO's figures give {len(scenes)} scenes, not {figures['scenes']}")
    worst = {}
    for name, kind in (("setup_wns_ps", "setup_wns_ps"), ("hold_wns_ps", "hold_wns_ps"),
                       ("route_violations", "router_markers")):
        values = []
        for scene in scenes:
            key = f"after_{scene}_{kind}"
            if key not in figures:
                raise ValueError(f"the ECO's figures have no {key}")
            values.append(float(figures[key]))
        worst[name] = sum(values) if name == "route_violations" else min(values)
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--figures", required=True, help="the stage's json figures")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--judge", default=",".join(FIGURES),
                        help="figures to judge; hold before a clock tree means nothing")
    args = parser.parse_args()

    try:
        figures = json.loads(pathlib.Path(args.figures).read_text())
        if "scenes" in figures:
            figures = eco_figures(figures)
        listed = pending_keys(args.pending)
    except (OSError, ValueError) as error:
        print(f"flow_slack {args.level}: cannot read {error}")
        return 2

    judged = args.judge.split(",")
    unknown = [name for name in judged if name not in FIGURES]
    if unknown:
        print(f"flow_slack {args.level}: unknown figures {unknown}")
        return 2
    found = [name for name in judged if name in figures]
    if "setup_wns_ps" not in found:
        print(f"flow_slack {args.level}: {args.figures} gives no setup_wns_ps")
        return 2

    misses = []
    for name in found:
        value = float(figures[name])
        bad = value < 0 if name.endswith("_ps") else value > 0
        key = f"{args.level}_flow_{FIGURES[name].replace(' ', '_')}"
        if bad and key not in listed:
            misses.append(f"{FIGURES[name]} {value:g} ({key} not in {args.pending})")
        state = "listed" if bad and key in listed else ("FAIL" if bad else "ok")
        print(f"flow_slack {args.level}: {FIGURES[name]} {value:g} {state}")
    for miss in misses:
        print(f"FAIL {miss}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
