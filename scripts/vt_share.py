#!/usr/bin/env python3
"""Holds the SLVT share of the logic cells and the hold cells' share of their area to the given limits."""

import argparse
import re
import sys

from spare_cells import SPARE, classify


class InputError(Exception):
    pass


VT = re.compile(r"_ASAP7_75t_(L|R|SL)$")
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.S | re.M)
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)", re.M)
KEYWORDS = {"input", "output", "inout", "wire", "assign", "module", "reg", "supply0", "supply1"}
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")


def read_text(path):
    try:
        return open(path).read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")


# LEF
def read_lef(paths):
    """Class and area of every macro that the LEF files define."""
    masters = {}
    for path in paths:
        name = None
        for number, line in enumerate(read_text(path).splitlines(), 1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) >= 2:
                name = words[1]
                pin = None
                masters[name] = {"class": None, "area": None, "pins": {}}
            elif name and words[0] == "PIN" and len(words) >= 2:
                pin = words[1]
                masters[name]["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
            elif name and pin and words[0] in ("DIRECTION", "USE") and len(words) >= 2:
                masters[name]["pins"][pin][words[0].lower()] = words[1]
            elif name and pin and words[0] == "END" and len(words) >= 2 and words[1] == pin:
                pin = None
            elif name and words[0] == "END" and len(words) >= 2 and words[1] == name:
                if masters[name]["class"] is None or masters[name]["area"] is None:
                    raise InputError(f"{path}:{number}: {name} has no CLASS or SIZE")
                name = None
            elif name and words[0] == "CLASS" and masters[name]["class"] is None:
                masters[name]["class"] = " ".join(word for word in words[1:] if word != ";")
            elif name and words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                try:
                    masters[name]["area"] = float(words[1]) * float(words[3])
                except ValueError:
                    raise InputError(f"{path}:{number}: unparsed SIZE of {name}")
    if not masters:
        raise InputError("the LEF files define no macro")
    return masters


# INSTANCES
def netlist_instances(path):
    """Design name, instances as (name, master), and the pins of every net that touches a spare_ cell."""
    text = read_text(path)
    modules = MODULE.findall(text)
    if len(modules) != 1:
        raise InputError(f"{path} must be a flat netlist of one module, not {len(modules)}")
    body = text[text.index(";") + 1:]
    found = [(name.lstrip("\\").rstrip(), master, connections) for master, name, connections in INSTANCE.findall(body)
             if master not in KEYWORDS]
    instances = [(name, master) for name, master, _ in found]
    pins = {name: dict((pin, net.strip().lstrip("\\")) for pin, net in CONNECTION.findall(connections))
            for name, _, connections in found}
    wanted = {net for name, pin_nets in pins.items() if SPARE.match(name) for net in pin_nets.values()}
    nets = {}
    for name, pin_nets in pins.items():
        for pin, net in pin_nets.items():
            if net in wanted:
                nets.setdefault(net, []).append((name, pin))
    ports = set(re.findall(r"^\s*(?:input|output|inout)\s+(?:\[[^\]]*\]\s*)?(\S+?)\s*;", body, re.M))
    return modules[0], instances, {"nets": nets, "ports": ports & wanted}


def def_instances(path):
    text = read_text(path)
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not design or not section:
        raise InputError(f"{path} has no DESIGN line or COMPONENTS section")
    instances = []
    for entry in section.group(2).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise InputError(f"{path}: unparsed component: {entry.strip()[:80]}")
        instances.append((words[1].replace("\\", ""), words[2]))
    if len(instances) != int(section.group(1)):
        raise InputError(f"{path} announces {section.group(1)} components and lists {len(instances)}")
    return design.group(1), instances, def_spare_nets(path, text, instances)


# Only the nets that touch a spare_ cell are read, each from its leading
# "-" to the first "+" or ";", which is where the DEF lists its pins.
def def_spare_nets(path, text, instances):
    connectivity = {"nets": {}, "ports": set()}
    if not any(SPARE.match(name) for name, _ in instances):
        return connectivity
    section = re.search(r"^\s*NETS\s+\d+\s*;(.*?)^\s*END\s+NETS", text, re.S | re.M)
    if not section:
        raise InputError(f"{path} holds spare_ cells but no NETS section to show their ties")
    body = section.group(1)
    starts = set()
    for hit in re.finditer(r"\(\s*spare_", body):
        starts.add(body.rfind("\n", 0, body.rfind(" - ", 0, hit.start()) + 1) + 1)
    for start in sorted(starts):
        head = re.match(r"\s*-\s+(\S+)(.*?)(?=\s\+\s|;)", body[start:], re.S)
        if not head:
            raise InputError(f"{path}: unparsed net near {body[start:start + 80]!r}")
        net = head.group(1).replace("\\", "")
        for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.group(2)):
            if owner == "PIN":
                connectivity["ports"].add(net)
            else:
                connectivity["nets"].setdefault(net, []).append((owner.replace("\\", ""), pin))
    return connectivity


# SPARE CELLS
def spare_cells(instances, masters, connectivity):
    """Names of the unused spares, and the spare_ cells that count as logic with the reason."""
    by_name = dict(instances)
    pins_of = {}
    for net, members in connectivity["nets"].items():
        for owner, pin in members:
            pins_of.setdefault(owner, {})[pin] = net

    def direction(owner, pin):
        return masters[by_name[owner]]["pins"].get(pin, {}).get("direction", "") if owner in by_name else ""

    # Every signal pin of a spare that is not an input must be open, an
    # inout as much as an output.
    pins = {name: [(pin, "INPUT" if shape["direction"] == "INPUT" else "OUTPUT", pins_of.get(name, {}).get(pin))
                   for pin, shape in masters[master]["pins"].items() if shape["use"] not in ("POWER", "GROUND")]
            for name, master in instances if SPARE.match(name)}
    nets = {net: [(None, net, "")] * (net in connectivity["ports"])
            + [(owner, pin, direction(owner, pin)) for owner, pin in members]
            for net, members in connectivity["nets"].items()}
    return classify(by_name, pins, nets)


# FIGURES
# Logic cells are those of LEF class CORE alone. Macros, taps, fill, tie
# cells and unused spares are left out of both figures, as the flow leaves
# them out of its own counts. Hold cells are known by the names that hold
# repair gives them.
def figures(instances, masters, hold_pattern, spares):
    counts = {"L": 0, "R": 0, "SL": 0}
    area = 0.0
    hold_area = 0.0
    hold_cells = 0
    left_out = {}
    spare_count = 0
    spare_flops = 0
    spare_area = 0.0
    for name, master in instances:
        if master not in masters:
            raise InputError(f"no LEF view of {master} ({name})")
        if name in spares:
            spare_count += 1
            spare_flops += master.startswith(("DFF", "SDF"))
            spare_area += masters[master]["area"]
            continue
        kind = masters[master]["class"]
        if kind != "CORE":
            left_out[kind] = left_out.get(kind, 0) + 1
            continue
        vt = VT.search(master)
        if not vt:
            raise InputError(f"no threshold voltage in the cell name {master}")
        counts[vt.group(1)] += 1
        area += masters[master]["area"]
        if hold_pattern.match(name):
            hold_cells += 1
            hold_area += masters[master]["area"]
    cells = sum(counts.values())
    if cells == 0 or area == 0.0:
        raise InputError("the design holds no logic cell")
    return {"counts": counts, "cells": cells, "area": area, "hold_cells": hold_cells, "hold_area": hold_area,
            "slvt_pct": 100.0 * counts["SL"] / cells, "hold_area_pct": 100.0 * hold_area / area,
            "left_out": left_out, "spare_cells": spare_count, "spare_flops": spare_flops,
            "spare_area": spare_area}


# SPOILT COPIES
def spoil_slvt(instances, masters, limit_pct, spares):
    """Swaps LVT and RVT cells for their SLVT twins until the share is a point over the limit."""
    cells = [index for index, (name, master) in enumerate(instances)
             if masters[master]["class"] == "CORE" and name not in spares]
    slvt = sum(1 for index in cells if VT.search(instances[index][1]).group(1) == "SL")
    wanted = int((limit_pct + 1.0) / 100.0 * len(cells)) + 1
    swapped = 0
    spoilt = list(instances)
    for index in cells:
        if slvt + swapped >= wanted:
            break
        name, master = spoilt[index]
        twin = VT.sub("_ASAP7_75t_SL", master)
        if twin != master and twin in masters:
            spoilt[index] = (name, twin)
            swapped += 1
    if slvt + swapped < wanted:
        raise InputError("too few cells have an SLVT twin to spoil the share")
    return spoilt, swapped


def spoil_hold(instances, masters, limit_pct, spares):
    """Adds buffers with hold repair's names until their area is a point over the limit."""
    buffer = "BUFx2_ASAP7_75t_R"
    if buffer not in masters:
        raise InputError(f"no LEF view of {buffer}")
    logic = [master for name, master in instances if masters[master]["class"] == "CORE" and name not in spares]
    area = sum(masters[master]["area"] for master in logic)
    share = (limit_pct + 1.0) / 100.0
    added = int(share * area / ((1.0 - share) * masters[buffer]["area"])) + 1
    return list(instances) + [(f"hold{900000 + index}", buffer) for index in range(added)], added


def main():
    parser = argparse.ArgumentParser(
        description=__doc__,
        epilog="Exits 1 if a figure is over its limit and 2 if the design cannot be read. With --spoil the "
               "design is spoilt first, and the exit is 0 only if that figure then fails.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", help="flat Verilog netlist")
    source.add_argument("--def", dest="def_path", help="DEF of a layout stage")
    parser.add_argument("--lef", action="append", required=True, help="LEF of the kit's cells, macros and blocks")
    parser.add_argument("--max-slvt-pct", type=float, required=True)
    parser.add_argument("--max-hold-area-pct", type=float, required=True)
    parser.add_argument("--hold-pattern", default=r"^hold([0-9]+|_.+)$", help="names of the hold repair's cells")
    parser.add_argument("--spoil", choices=["slvt", "hold"])
    args = parser.parse_args()

    try:
        masters = read_lef(args.lef)
        hold_pattern = re.compile(args.hold_pattern)
        path = args.netlist or args.def_path
        design, instances, connectivity = netlist_instances(path) if args.netlist else def_instances(path)
        if not instances:
            raise InputError(f"{path} holds no instance")
        unknown = sorted({master for _, master in instances} - masters.keys())
        if unknown:
            raise InputError(f"no LEF view of {unknown[0]}")
        spares, in_use = spare_cells(instances, masters, connectivity)
        note = None
        if args.spoil == "slvt":
            instances, swapped = spoil_slvt(instances, masters, args.max_slvt_pct, spares)
            note = f"{swapped} LVT and RVT cells swapped for their SLVT twins"
        elif args.spoil == "hold":
            instances, added = spoil_hold(instances, masters, args.max_hold_area_pct, spares)
            note = f"{added} hold buffers added"
        result = figures(instances, masters, hold_pattern, spares)
    except (InputError, re.error) as error:
        print(f"ERROR vt share: {error}")
        return 2

    # REPORT
    counts = result["counts"]
    print(f"vt share: {design} from {path}")
    print(f"vt share: {result['cells']} logic cells ("
          + ", ".join(f"{VT_NAMES[vt]} {counts[vt]}" for vt in ("L", "R", "SL"))
          + f"), {result['area']:.1f} um2, {result['hold_cells']} hold cells of {result['hold_area']:.1f} um2")
    if result["left_out"]:
        print("vt share: left out: " + ", ".join(f"{count} of class {kind}"
                                                 for kind, count in sorted(result["left_out"].items())))
    print(f"vt share: spares apart: {result['spare_cells']} cells ({result['spare_flops']} flops), "
          f"{result['spare_area']:.1f} um2")
    for name, reason in sorted(in_use.items())[:10]:
        print(f"vt share: {name} counts as logic, not as a spare: {reason}")
    if len(in_use) > 10:
        print(f"vt share: and {len(in_use) - 10} more spare_ cells count as logic")
    rows = [("slvt_pct", result["slvt_pct"], args.max_slvt_pct),
            ("hold_area_pct", result["hold_area_pct"], args.max_hold_area_pct)]
    failed = []
    print(f"{'figure':<14} {'value':>7} {'limit':>7}  result")
    for figure, value, limit in rows:
        over = value > limit
        if over:
            failed.append(figure)
        print(f"{figure:<14} {value:>7.2f} {limit:>7.2f}  {'FAIL: over the limit' if over else 'met'}")

    if args.spoil:
        caught = failed == [f"{args.spoil}_pct" if args.spoil == "slvt" else "hold_area_pct"]
        print(f"vt share: {note}, {'caught' if caught else 'not caught'}")
        return 0 if caught else 1
    print(f"vt share: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
