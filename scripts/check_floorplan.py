#!/usr/bin/env python3
"""Checks a placed layout and the flow's settings against the floorplan and scan targets."""

import argparse
import fnmatch
import json
import re
import sys

from spare_cells import SPARE, classify


class InputError(Exception):
    pass


# LEF
def read_lef(paths):
    macros = {}
    sites = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise InputError(f"cannot read {path}: {error}")
        tokens = re.sub(r"#[^\n]*", "", text).split()
        index = 0
        while index < len(tokens):
            if tokens[index] == "PROPERTYDEFINITIONS":
                while index < len(tokens) and tokens[index:index + 2] != ["END", "PROPERTYDEFINITIONS"]:
                    index += 1
                index += 1
            elif tokens[index] == "SITE" and tokens[index + 2] != ";":
                name = tokens[index + 1]
                while index < len(tokens) and tokens[index:index + 2] != ["END", name]:
                    if tokens[index] == "SIZE":
                        sites[name] = (float(tokens[index + 1]), float(tokens[index + 3]))
                    index += 1
            elif tokens[index] == "MACRO":
                name = tokens[index + 1]
                macro = {"class": "", "size": None, "pins": {}, "directions": {}}
                index += 2
                pin = None
                while index < len(tokens) and not (tokens[index] == "END" and tokens[index + 1] == name):
                    token = tokens[index]
                    if token == "CLASS" and pin is None:
                        macro["class"] = tokens[index + 1]
                        if tokens[index + 2] != ";":
                            macro["class"] += " " + tokens[index + 2]
                    elif token == "SIZE" and pin is None:
                        macro["size"] = (float(tokens[index + 1]), float(tokens[index + 3]))
                    elif token == "PIN":
                        pin = tokens[index + 1]
                        macro["pins"][pin] = []
                        macro["directions"][pin] = "INPUT"
                    elif token == "DIRECTION" and pin is not None:
                        macro["directions"][pin] = tokens[index + 1]
                    elif token == "USE" and pin is not None and tokens[index + 1] in ("POWER", "GROUND"):
                        macro["directions"][pin] = tokens[index + 1]
                    elif token == "END" and pin is not None and tokens[index + 1] == pin:
                        pin = None
                        index += 1
                    elif token == "RECT" and pin is not None:
                        macro["pins"][pin].append(tuple(float(value) for value in tokens[index + 1:index + 5]))
                    index += 1
                if macro["size"] is None:
                    raise InputError(f"{path}: macro {name} has no SIZE")
                macros[name] = macro
            index += 1
    macros["SITE"] = sites
    return macros


# DEF
def statements(tokens, start, end_word):
    """Yields the statements of a DEF section as token lists, each from '-' to ';'."""
    index = start
    current = []
    while index < len(tokens):
        token = tokens[index]
        if token == "END" and index + 1 < len(tokens) and tokens[index + 1] == end_word:
            return index + 2, current
        if token == "-" and not current:
            current = [token]
        elif current:
            current.append(token)
            if token == ";":
                yield current
                current = []
        index += 1
    raise InputError(f"section {end_word} does not end")


def core_box(design, macros):
    """The core as the bounding box of the rows, which cutting around macros leaves in place."""
    scale = design["dbu"]
    boxes = []
    for row in design["rows"]:
        site, x, y = row[1], float(row[2]) / scale, float(row[3]) / scale
        if site not in macros["SITE"]:
            raise InputError(f"row site {site} is not in the LEF files")
        width, height = macros["SITE"][site]
        count = int(row[6]) if len(row) > 6 and row[5] == "DO" else 1
        boxes.append((x, y, x + count * width, y + height))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    tokens = re.sub(r"#[^\n]*", "", text).split()
    design = {"path": path, "components": [], "pins": [], "layers": set(), "vias": {}, "rows": [], "nets": {}}
    index = 0
    found = set()

    def section(name):
        nonlocal index
        generator = statements(tokens, index + 3, name)
        result = []
        try:
            while True:
                result.append(next(generator))
        except StopIteration as stop:
            if stop.value is not None:
                index = stop.value[0]
        return result

    while index < len(tokens):
        token = tokens[index]
        if token == "UNITS" and tokens[index + 1] == "DISTANCE":
            design["dbu"] = float(tokens[index + 3])
            found.add("UNITS")
        elif token == "DIEAREA":
            values = [float(value) for value in tokens[index + 1:index + 9] if re.match(r"^-?\d", value)]
            design["die"] = tuple(values[:4])
            found.add("DIEAREA")
        elif token == "ROW":
            design["rows"].append(tokens[index + 1:index + 12])
        elif token == "VIAS" and tokens[index + 2] == ";":
            for statement in section("VIAS"):
                layers = []
                for position, word in enumerate(statement):
                    if word in ("LAYERS", "RECT", "POLYGON"):
                        layers.extend(statement[position + 1:position + (4 if word == "LAYERS" else 2)])
                design["vias"][statement[1]] = set(layers)
            continue
        elif token == "COMPONENTS" and tokens[index + 2] == ";":
            for statement in section("COMPONENTS"):
                component = {"name": statement[1], "master": statement[2], "status": "UNPLACED"}
                for position, word in enumerate(statement):
                    if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                        component["status"] = word
                        component["x"] = float(statement[position + 2])
                        component["y"] = float(statement[position + 3])
                        component["orient"] = statement[position + 5]
                design["components"].append(component)
            found.add("COMPONENTS")
            continue
        elif token == "PINS" and tokens[index + 2] == ";":
            for statement in section("PINS"):
                design["pins"].append(parse_pin(statement))
            found.add("PINS")
            continue
        elif token in ("SPECIALNETS", "NETS") and tokens[index + 2] == ";":
            for statement in section(token):
                if token == "NETS":
                    pins = statement[:statement.index("+")] if "+" in statement else statement
                    design["nets"][statement[1]] = [
                        (pins[position + 1], pins[position + 2])
                        for position, word in enumerate(pins[:-3])
                        if word == "(" and pins[position + 3] == ")"]
                for position, word in enumerate(statement[:-1]):
                    if word in ("ROUTED", "NEW", "FIXED", "COVER", "RECT", "POLYGON") and position > 2:
                        design["layers"].add(statement[position + 1])
                    elif word == ")" and position + 1 < len(statement) and statement[position + 1] in design["vias"]:
                        design["layers"].update(design["vias"][statement[position + 1]])
            continue
        index += 1
    if design["rows"]:
        found.add("ROW")
    missing = {"UNITS", "DIEAREA", "COMPONENTS", "PINS", "ROW"} - found
    if missing:
        raise InputError(f"{path}: no {', '.join(sorted(missing))} section")
    scale = design["dbu"]
    design["die"] = tuple(value / scale for value in design["die"])
    for component in design["components"]:
        if "x" in component:
            component["x"] /= scale
            component["y"] /= scale
    for pin in design["pins"]:
        pin["shapes"] = [(layer, tuple(value / scale for value in box)) for layer, box in pin["shapes"]]
    return design


def orient_box(box, orient, origin):
    """A pin shape of the DEF's PINS section in die coordinates."""
    x0, y0, x1, y1 = box
    turn = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
    }[orient]
    corners = [turn(x0, y0), turn(x1, y1)]
    xs = [corner[0] + origin[0] for corner in corners]
    ys = [corner[1] + origin[1] for corner in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def parse_pin(statement):
    pin = {"name": statement[1], "direction": "", "use": "SIGNAL", "shapes": [], "placed": True}
    pending = []
    position = 2
    while position < len(statement):
        word = statement[position]
        if word == "DIRECTION":
            pin["direction"] = statement[position + 1]
        elif word == "USE":
            pin["use"] = statement[position + 1]
        elif word == "LAYER":
            numbers = [float(value) for value in statement[position + 2:position + 10] if re.match(r"^-?\d", value)]
            pending.append((statement[position + 1], tuple(numbers[:4])))
        elif word in ("PLACED", "FIXED", "COVER"):
            origin = (float(statement[position + 2]), float(statement[position + 3]))
            orient = statement[position + 5]
            pin["shapes"].extend((layer, orient_box(box, orient, origin)) for layer, box in pending)
            pending = []
        position += 1
    if pending:
        pin["placed"] = False
    return pin


# GEOMETRY
def component_box(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(box, other, margin=1e-3):
    return (box[0] < other[2] - margin and other[0] < box[2] - margin
            and box[1] < other[3] - margin and other[1] < box[3] - margin)


def is_physical(master, macros):
    kind = macros[master]["class"]
    return kind.startswith("CORE WELLTAP") or kind.startswith("CORE SPACER") or kind.startswith("ENDCAP") \
        or master.startswith(("FILLER", "DECAP", "TAPCELL"))


def area(component, macros):
    width, height = macros[component["master"]]["size"]
    return width * height


def move_pin(design, name):
    x0, y0, x1, y1 = design["die"]
    centre = ((x0 + x1) / 2.0, (y0 + y1) / 2.0)
    for pin in design["pins"]:
        if pin["name"] == name:
            moved = []
            for layer, box in pin["shapes"]:
                half = ((box[2] - box[0]) / 2.0, (box[3] - box[1]) / 2.0)
                moved.append((layer, (centre[0] - half[0], centre[1] - half[1], centre[0] + half[0], centre[1] + half[1])))
            pin["shapes"] = moved
            return
    raise InputError(f"no pin {name} to move")


def require_masters(design, macros):
    unknown = sorted({component["master"] for component in design["components"]} - (macros.keys() - {"SITE"}))
    if unknown:
        raise InputError(f"{design['path']}: masters missing from the LEF files: {', '.join(unknown[:5])}")


# SPARE CELLS
def spare_cells(design, macros):
    """Names of the unused spares, and the spare_ cells that count as design with the reason."""
    if "spares" in design:
        return design["spares"]
    masters = {component["name"].replace("\\", ""): component["master"] for component in design["components"]}
    nets = {name.replace("\\", ""): [(owner.replace("\\", ""), pin) for owner, pin in members]
            for name, members in design["nets"].items()}
    pins_of = {}
    for net, members in nets.items():
        for owner, pin in members:
            if SPARE.match(owner):
                pins_of.setdefault(owner, {})[pin] = net

    def direction(owner, pin):
        return macros[masters[owner]]["directions"].get(pin, "") if owner in masters else ""

    pins = {name: [(pin, kind, pins_of.get(name, {}).get(pin)) for pin, kind in macros[master]["directions"].items()]
            for name, master in masters.items() if SPARE.match(name)}
    wanted = {net for connections in pins_of.values() for net in connections.values()}
    nets = {net: [(None, pin, "") if owner == "PIN" else (owner, pin, direction(owner, pin))
                  for owner, pin in nets[net]]
            for net in wanted}
    design["spares"] = classify(masters, pins, nets)
    return design["spares"]


def spare_note(design, macros):
    spares, in_use = spare_cells(design, macros)
    area_um2 = sum(area(component, macros) for component in design["components"]
                   if component["name"].replace("\\", "") in spares)
    note = f"; spares apart: {len(spares)} cells, {area_um2:.1f} um2"
    if in_use:
        name, reason = sorted(in_use.items())[0]
        note += f"; {len(in_use)} spare_ cells count as design, {name} among them ({reason})"
    return note


# RULES
def rule_utilization(context, target_pct, tolerance_pct):
    design = context["floorplan"]
    macros = context["macros"]
    x0, y0, x1, y1 = core_box(design, macros)
    spares, _ = spare_cells(design, macros)
    cells = sum(area(component, macros) for component in design["components"]
                if not is_physical(component["master"], macros)
                and component["name"].replace("\\", "") not in spares)
    core = (x1 - x0) * (y1 - y0)
    value = 100.0 * cells / core
    recorded = float(context["settings"]["utilization_pct"])
    misses = []
    if abs(value - target_pct) > tolerance_pct:
        misses.append(f"{value:.2f} % is outside {target_pct} +- {tolerance_pct} %")
    if abs(value - recorded) > 0.05:
        misses.append(f"the flow recorded {recorded:.2f} %, the floorplan gives {value:.2f} %")
    return misses, f"{value:.2f} % of the core (cells after scan swap and macros){spare_note(design, macros)}"


def rule_outline(context, ratio, tolerance_pct):
    design = context["placed"]
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    value = height / width
    misses = []
    if abs(value / ratio - 1.0) * 100.0 > tolerance_pct:
        misses.append(f"height over width is {value:.3f}, outside {ratio} +- {tolerance_pct} %")
    settings = context["settings"]
    core = core_box(design, context["macros"])
    recorded = (float(settings["core_x0_um"]), float(settings["core_y0_um"]),
                float(settings["core_x0_um"]) + float(settings["core_width_um"]),
                float(settings["core_y0_um"]) + float(settings["core_height_um"]))
    if any(abs(a - b) > 0.01 for a, b in zip(core, recorded)):
        misses.append(f"the rows span {core}, the flow recorded the core {recorded}")
    if abs(width - float(settings["die_width_um"])) > 0.01 or abs(height - float(settings["die_height_um"])) > 0.01:
        misses.append("the die differs from the outline that the flow recorded")
    return misses, f"die {width:.3f} x {height:.3f} um, 1:{value:.3f}"


def rule_keepouts(context):
    design = context["placed"]
    macros = context["macros"]
    halo = float(context["settings"]["macro_halo_um"])
    blocks = []
    for component in design["components"]:
        if macros[component["master"]]["class"].startswith("BLOCK"):
            x0, y0, x1, y1 = component_box(component, macros)
            blocks.append((component["name"], (x0 - halo, y0 - halo, x1 + halo, y1 + halo)))
    misses = []
    for component in design["components"]:
        if macros[component["master"]]["class"].startswith("BLOCK"):
            continue
        if "x" not in component:
            misses.append(f"{component['name']} is not placed")
            continue
        box = component_box(component, macros)
        for name, keepout in blocks:
            if overlaps(box, keepout):
                misses.append(f"{component['name']} lies within {halo} um of {name}")
    return misses, f"{len(blocks)} macros, keep-out {halo} um"


def pin_edge(box, die, tolerance=1e-3):
    x0, y0, x1, y1 = die
    edges = []
    if abs(box[3] - y1) < tolerance:
        edges.append("north")
    if abs(box[1] - y0) < tolerance:
        edges.append("south")
    if abs(box[0] - x0) < tolerance:
        edges.append("west")
    if abs(box[2] - x1) < tolerance:
        edges.append("east")
    return edges


def rule_pins(context, edges, halves, middle, middle_tolerance_um, supply_layers):
    design = context["placed"]
    die = design["die"]
    misses = []
    count = 0
    for pin in design["pins"]:
        if not pin["placed"] or not pin["shapes"]:
            misses.append(f"{pin['name']} is not placed")
            continue
        if pin["use"] in ("POWER", "GROUND"):
            layers = {layer for layer, box in pin["shapes"]}
            if not layers <= set(supply_layers):
                misses.append(f"supply pin {pin['name']} on {', '.join(sorted(layers))}")
            continue
        count += 1
        layer, box = pin["shapes"][0]
        wanted = next(edge for pattern, edge in edges if fnmatch.fnmatchcase(pin["name"], pattern))
        if wanted not in pin_edge(box, die):
            misses.append(f"{pin['name']} is not on the {wanted} edge")
            continue
        centre = ((box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0)
        along = centre[0] - die[0] if wanted in ("north", "south") else centre[1] - die[1]
        length = die[2] - die[0] if wanted in ("north", "south") else die[3] - die[1]
        if pin["name"] in middle:
            if abs(along - length / 2.0) > middle_tolerance_um:
                misses.append(f"{pin['name']} is {along - length / 2.0:+.2f} um from the middle of the edge")
            continue
        half = halves.get(pin["direction"])
        if half == "west" and along > length / 2.0 or half == "east" and along < length / 2.0:
            misses.append(f"{pin['direction'].lower()} {pin['name']} is not in the {half} half")
    return misses, f"{count} signal pins"


def macro_pin_side(macro, orient):
    """The side of the placed macro on which its signal pins lie."""
    width = macro["size"][0]
    xs = [(box[0] + box[2]) / 2.0 for name, boxes in macro["pins"].items()
          if name not in ("VDD", "VSS") for box in boxes]
    if not xs:
        raise InputError("macro without signal pins")
    west = sum(xs) / len(xs) < width / 2.0
    if orient in ("FN", "S"):
        west = not west
    return "west" if west else "east"


def rule_macro_columns(context, columns, orients, stack, pin_sides):
    design = context["placed"]
    macros = context["macros"]
    x0, y0, x1, y1 = core_box(design, macros)
    placed = [component for component in design["components"]
              if macros[component["master"]]["class"].startswith("BLOCK")]
    misses = []
    by_column = {}
    for component in placed:
        match = re.search(r"(^|\.)(u_bank\d+)\.", component["name"])
        if not match:
            misses.append(f"macro {component['name']} lies in no bank")
            continue
        by_column.setdefault(match.group(2), []).append(component)
    if sorted(by_column) != sorted(columns):
        misses.append(f"banks {sorted(by_column)} against {columns}")
        return misses, "no columns"
    spans = []
    for bank, orient, side in zip(columns, orients, pin_sides):
        stacked = sorted(by_column[bank], key=lambda component: component["y"])
        if [component["master"] for component in stacked] != stack:
            misses.append(f"{bank} stacks {[component['master'] for component in stacked]} from the south")
            continue
        boxes = [component_box(component, macros) for component in stacked]
        if abs(boxes[0][1] - y0) > 1e-3:
            misses.append(f"{bank} does not stand on the south edge of the core")
        gap = float(context["settings"]["macro_stack_gap_um"])
        for lower, upper in zip(boxes, boxes[1:]):
            if abs(upper[1] - lower[3] - gap) > 1e-3 or abs(upper[0] - lower[0]) > 1e-3:
                misses.append(f"{bank} macros are not stacked in one column")
        for component in stacked:
            if component["orient"] != orient:
                misses.append(f"{component['name']} is {component['orient']}, not {orient}")
            if component["status"] not in ("FIXED", "FIRM"):
                misses.append(f"{component['name']} is {component['status']}, not fixed")
            found = macro_pin_side(macros[component["master"]], component["orient"])
            if found != side:
                misses.append(f"{component['name']} has its pins {found}, not {side}")
        spans.append((bank, boxes[0][0], boxes[0][2]))
    if len(spans) == len(columns):
        order = [bank for bank, left, right in sorted(spans, key=lambda span: span[1])]
        if order != columns:
            misses.append(f"columns run {order} from west to east")
        if abs(spans[0][1] - x0) > 1e-3 or abs(spans[-1][2] - x1) > 1e-3:
            misses.append("the outer columns are not flush with the west and east edges of the core")
        gaps = [right[1] - left[2] for left, right in zip(spans, spans[1:])]
        expected = float(context["settings"]["channel_um"])
        if abs(gaps[1]) > 1e-3:
            misses.append(f"the middle columns stand {gaps[1]:.3f} um apart, not back to back")
        for gap in (gaps[0], gaps[2]):
            if abs(gap - expected) > 0.01:
                misses.append(f"a channel is {gap:.3f} um wide, the flow recorded {expected:.3f} um")
        summary = f"{len(placed)} macros in {len(spans)} columns, channels {gaps[0]:.2f} and {gaps[2]:.2f} um"
    else:
        summary = f"{len(placed)} macros"
    return misses, summary


LAYER_ORDER = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]


def rule_layers(context, top_layer):
    design = context["placed"]
    limit = LAYER_ORDER.index(top_layer)
    used = set(design["layers"])
    for pin in design["pins"]:
        used.update(layer for layer, box in pin["shapes"])
    unknown = sorted(layer for layer in used if layer not in LAYER_ORDER)
    if unknown:
        raise InputError(f"unknown layers {unknown}")
    above = sorted((layer for layer in used if LAYER_ORDER.index(layer) > limit), key=LAYER_ORDER.index)
    misses = [f"shapes on {layer}, above {top_layer}" for layer in above]
    highest = max(used, key=LAYER_ORDER.index) if used else "none"
    return misses, f"highest layer in use {highest}"


def rule_capture_flops(context, pins, max_gap_um):
    """Each flop that a macro's read data pin drives lies beside that macro's pin edge."""
    design = context["placed"]
    macros = context["macros"]
    by_name = {component["name"]: component for component in design["components"]}
    misses = []
    count = 0
    for net, connections in design["nets"].items():
        sources = [(name, pin) for name, pin in connections
                   if name in by_name and macros[by_name[name]["master"]]["class"].startswith("BLOCK")
                   and fnmatch.fnmatchcase(pin.replace("\\", ""), pins)]
        if not sources:
            continue
        block = by_name[sources[0][0]]
        x0, y0, x1, y1 = component_box(block, macros)
        edge = x1 if macro_pin_side(macros[block["master"]], block["orient"]) == "east" else x0
        for name, pin in connections:
            flop = by_name.get(name)
            if flop is None or not re.match(r"^(SDF|DFF)", flop["master"]):
                continue
            count += 1
            box = component_box(flop, macros)
            gap = min(abs(box[0] - edge), abs(box[2] - edge))
            if gap > max_gap_um or box[3] < y0 or box[1] > y1:
                misses.append(f"{name} lies {gap:.1f} um from the pins of {block['name']}")
    if count == 0:
        misses.append("no flop reads a macro's read data")
    return misses, f"{count} read capture flops within {max_gap_um} um of their macro's pins"


def rule_scan(context, plain_flops, allowed):
    design = context["placed"]
    spares, _ = spare_cells(design, context["macros"])
    misses = []
    scan = 0
    for component in design["components"]:
        master = component["master"]
        if component["name"].replace("\\", "") in spares:
            continue
        if master.startswith("SDF"):
            scan += 1
        elif re.match(plain_flops, master):
            if not any(fnmatch.fnmatchcase(component["name"], pattern) for pattern, reason in allowed):
                misses.append(f"{component['name']} is a plain {master}")
    if scan == 0:
        misses.append("no scan flops at all")
    return misses, f"{scan} scan flops{spare_note(design, context['macros'])}"


# LEVELS
# Each level lists its rules with their parameters, which are the
# specification's. A new level adds its own entry, and its own rule
# functions where the slice's do not fit.
RULE_FUNCTIONS = {
    "utilization": rule_utilization,
    "outline": rule_outline,
    "keepouts": rule_keepouts,
    "pins": rule_pins,
    "macro_columns": rule_macro_columns,
    "layers": rule_layers,
    "capture_flops": rule_capture_flops,
    "scan": rule_scan,
}

LEVELS = {
    "ise_slice": [
        ("utilization", {"target_pct": 63.0, "tolerance_pct": 2.0}),
        ("outline", {"ratio": 1.6, "tolerance_pct": 5.0}),
        ("keepouts", {}),
        ("pins", {"edges": [("*", "north")], "halves": {"INPUT": "west", "OUTPUT": "east"},
                  "middle": ["core_clk"], "middle_tolerance_um": 1.0, "supply_layers": ["M6"]}),
        ("macro_columns", {"columns": ["u_bank0", "u_bank1", "u_bank2", "u_bank3"],
                           "orients": ["FN", "N", "FN", "N"],
                           "stack": ["fakeram_256x128", "fakeram_256x64"],
                           "pin_sides": ["east", "west", "east", "west"]}),
        ("layers", {"top_layer": "M6"}),
        ("capture_flops", {"pins": "rd_out*", "max_gap_um": 10.0}),
        ("scan", {"plain_flops": r"^DFF", "allowed": []}),
    ],
}


def main():
    parser = argparse.ArgumentParser(
        description=__doc__,
        epilog="Exits 1 if a rule misses and 2 if an input cannot be read. With --move-pin the named "
               "pin is first moved to the middle of the die, and the exit is 0 only if a rule then misses.")
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--def", dest="placed", required=True)
    parser.add_argument("--floorplan-def", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--move-pin")
    args = parser.parse_args()

    try:
        macros = read_lef(args.lef)
        try:
            settings = json.load(open(args.settings))
        except (OSError, ValueError) as error:
            raise InputError(f"cannot read {args.settings}: {error}")
        placed = read_def(args.placed)
        floorplan = read_def(args.floorplan_def)
        require_masters(placed, macros)
        require_masters(floorplan, macros)
        if args.move_pin:
            move_pin(placed, args.move_pin)
        context = {"placed": placed, "floorplan": floorplan, "settings": settings, "macros": macros}
        failed = 0
        for name, parameters in LEVELS[args.level]:
            misses, summary = RULE_FUNCTIONS[name](context, **parameters)
            print(f"{'PASS' if not misses else 'FAIL'} {args.level} {name}: {summary}")
            for miss in misses[:20]:
                print(f"    {miss}")
            if len(misses) > 20:
                print(f"    and {len(misses) - 20} more")
            failed += bool(misses)
    except (InputError, KeyError, ValueError, IndexError, StopIteration) as error:
        print(f"ERROR {args.level}: {type(error).__name__}: {error}")
        return 2
    print(f"{args.level}: {len(LEVELS[args.level]) - failed} passed, {failed} failed")
    if args.move_pin:
        print(f"{args.level}: the moved pin {args.move_pin} was {'caught' if failed else 'not caught'}")
        return 0 if failed else 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
