#!/usr/bin/env python3
"""Adds the top level's rules to the floorplan check and runs it."""

import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan as check  # noqa: E402

SLICES_SOUTH = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]
SLICES_NORTH = ["u_slice4", "u_slice5", "u_slice6", "u_slice7"]


def slice_boxes(design, macros):
    by_name = {component["name"]: component for component in design["components"]}
    boxes = {}
    for name in SLICES_SOUTH + SLICES_NORTH:
        if name not in by_name:
            raise check.InputError(f"no slice {name} in {design['path']}")
        boxes[name] = check.component_box(by_name[name], macros)
    return by_name, boxes


def spine(boxes):
    return (max(boxes[name][3] for name in SLICES_SOUTH), min(boxes[name][1] for name in SLICES_NORTH))


# RULES
def rule_slices(context, orients, port_pins, max_channel_um):
    """Two rows of four slices, the north row mirrored, every port edge on the spine."""
    design = context["placed"]
    macros = context["macros"]
    by_name, boxes = slice_boxes(design, macros)
    misses = []
    for row, orient in ((SLICES_SOUTH, orients[0]), (SLICES_NORTH, orients[1])):
        xs = [boxes[name][0] for name in row]
        if xs != sorted(xs):
            misses.append(f"{', '.join(row)} do not run from west to east")
        for name in row:
            component = by_name[name]
            if component["orient"] != orient:
                misses.append(f"{name} is {component['orient']}, not {orient}")
            if component["status"] not in ("FIXED", "FIRM"):
                misses.append(f"{name} is {component['status']}, not fixed")
    for south, north in zip(SLICES_SOUTH, SLICES_NORTH):
        if abs(boxes[south][0] - boxes[north][0]) > 1e-3:
            misses.append(f"{south} and {north} do not share a column")

    # The port pins of each slice must lie on the edge that faces the spine.
    low, high = spine(boxes)
    for name in SLICES_SOUTH + SLICES_NORTH:
        macro = macros[by_name[name]["master"]]
        shapes = [box for pin, rects in macro["pins"].items() if fnmatch.fnmatchcase(pin, port_pins)
                  for box in rects]
        if not shapes:
            raise check.InputError(f"no pin {port_pins} in the view of {name}")
        height = macro["size"][1]
        flipped = by_name[name]["orient"] in ("FS", "S")
        edges = {round(box[3], 3) for box in shapes}
        y = boxes[name][1] + (height - max(edges) if flipped else max(edges))
        facing = high if name in SLICES_NORTH else low
        if len(edges) != 1 or abs(y - facing) > 1e-3:
            misses.append(f"the port pins of {name} are not on its edge at the spine")

    # Channels between neighbours and to the die edge.
    x0, y0, x1, y1 = design["die"]
    gaps = []
    for row in (SLICES_SOUTH, SLICES_NORTH):
        edges = [x0] + [value for name in row for value in (boxes[name][0], boxes[name][2])] + [x1]
        gaps += [edges[index + 1] - edges[index] for index in range(0, len(edges), 2)]
    gaps += [boxes[name][1] - y0 for name in SLICES_SOUTH] + [y1 - boxes[name][3] for name in SLICES_NORTH]
    for gap in gaps:
        if gap < -1e-3 or gap > max_channel_um + 1e-3:
            misses.append(f"a channel is {gap:.3f} um wide, outside 0 to {max_channel_um} um")
    recorded = float(context["settings"]["spine_height_um"])
    if abs((high - low) - recorded) > 0.01:
        misses.append(f"the spine is {high - low:.3f} um, the flow recorded {recorded:.3f} um")
    return misses, f"8 slices, channels {min(gaps):.2f} to {max(gaps):.2f} um, spine {high - low:.2f} um"


def rule_spine_rows(context):
    """Standard-cell rows lie in the spine, one row clear of each slice edge, and in the
    rows that the flow keeps in the north row's central channel."""
    design = context["placed"]
    macros = context["macros"]
    settings = context["settings"]
    by_name, boxes = slice_boxes(design, macros)
    low, high = spine(boxes)
    channel = (float(settings["channel_rows_x0_um"]), float(settings["channel_rows_x1_um"]))
    misses = []
    scale = design["dbu"]
    counts = {"spine": 0, "channel": 0}
    for row in design["rows"]:
        site, x, y = row[1], float(row[2]) / scale, float(row[3]) / scale
        width, height = macros["SITE"][site]
        count = int(row[6]) if len(row) > 6 and row[5] == "DO" else 1
        box = (x, y, x + count * width, y + height)
        in_spine = box[1] >= low + height - 1e-3 and box[3] <= high - height + 1e-3
        in_channel = box[0] >= channel[0] - 1e-3 and box[2] <= channel[1] + 1e-3 and box[1] >= high - height - 1e-3
        if in_spine:
            counts["spine"] += 1
        elif in_channel:
            counts["channel"] += 1
        else:
            misses.append(f"row {row[0]} at {x:.3f} {y:.3f} lies outside the spine and the central channel")
    for other in design["components"]:
        if "x" in other and not check.is_physical(other["master"], macros) \
                and not macros[other["master"]]["class"].startswith("BLOCK") \
                and channel[0] - 1e-3 <= other["x"] <= channel[1] and other["y"] >= high:
            counts.setdefault("cells in the channel", 0)
            counts["cells in the channel"] += 1
    if counts["channel"] != int(settings["channel_rows"]):
        misses.append(f"{counts['channel']} channel rows, the flow recorded {settings['channel_rows']}")
    return misses, (f"{counts['spine']} rows in the spine from {low:.2f} to {high:.2f} um, "
                    f"{counts['channel']} in the central channel holding {counts.get('cells in the channel', 0)} cells")


LAYER_ORDER = check.LAYER_ORDER


def section_layers(path, section):
    """Layers named in one of the DEF's net sections, from wires and vias alike."""
    text = open(path).read()
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if match is None:
        raise check.InputError(f"{path}: no {section} section")
    vias = {}
    via_section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    if via_section:
        for name, body in re.findall(r"^\s*- (\S+)(.*?);", via_section.group(1), re.S | re.M):
            vias[name] = set(re.findall(r"\b(M\d|V\d|Pad)\b", body))
    layers = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER|RECT|POLYGON)\s+(M\d|Pad)\b", match.group(1)))
    for word in set(re.findall(r"\)\s+(\S+)", match.group(1))):
        layers |= vias.get(word, set())
    return layers


def rule_top_layers(context, signal_top, supply_top):
    design = context["placed"]
    signal_limit = LAYER_ORDER.index(signal_top)
    supply_limit = LAYER_ORDER.index(supply_top)
    misses = []
    signal = section_layers(design["path"], "NETS")
    for pin in design["pins"]:
        if pin["use"] not in ("POWER", "GROUND"):
            signal.update(layer for layer, box in pin["shapes"])
    supply = section_layers(design["path"], "SPECIALNETS")
    for layer in sorted(signal, key=LAYER_ORDER.index):
        if LAYER_ORDER.index(layer) > signal_limit:
            misses.append(f"signal shapes on {layer}, above {signal_top}")
    for layer in sorted(supply, key=LAYER_ORDER.index):
        if LAYER_ORDER.index(layer) > supply_limit:
            misses.append(f"supply shapes on {layer}, above {supply_top}")
    recorded = context["settings"]["signal_layers"].split("-")[-1]
    if LAYER_ORDER.index(recorded) > signal_limit:
        misses.append(f"the flow routes signals up to {recorded}")
    if LAYER_ORDER.index(supply_top) not in [LAYER_ORDER.index(layer) for layer in supply]:
        misses.append(f"no supply mesh on {supply_top}")
    highest = max(signal, key=LAYER_ORDER.index) if signal else "none"
    return misses, f"signals up to {highest}, supplies up to {max(supply, key=LAYER_ORDER.index)}"


def rule_guides(context, units, tolerance_um, outside_pct):
    """Each unit's registers lie in its stretch of the spine, but for the few that repair pulls towards far loads."""
    design = context["placed"]
    macros = context["macros"]
    settings = context["settings"]
    by_name, boxes = slice_boxes(design, macros)
    columns = [(boxes[name][0], boxes[name][2]) for name in SLICES_SOUTH]
    spans = {
        "ingress": (0.0, float(settings["guide_ingress_x1_um"])),
        "centre": (float(settings["guide_centre_x0_um"]), float(settings["guide_centre_x1_um"])),
        "hub0": ((columns[0][0] + columns[0][1]) / 2, columns[1][0]),
        "hub1": ((columns[1][0] + columns[1][1]) / 2, columns[2][0]),
        "hub2": ((columns[2][0] + columns[2][1]) / 2, columns[3][0]),
        "east": (columns[3][0], design["die"][2]),
    }
    misses = []
    counts = {}
    outside = {}
    for component in design["components"]:
        if not re.match(r"^(SDF|DFF|DLL|DHL)", component["master"]):
            continue
        name = component["name"].replace("\\", "")
        for unit, patterns, *free in units:
            if any(fnmatch.fnmatchcase(name, pattern) for pattern in (free[0] if free else [])):
                break
            if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
                counts[unit] = counts.get(unit, 0) + 1
                x0, x1 = spans[unit]
                box = check.component_box(component, macros)
                if box[0] < x0 - tolerance_um or box[2] > x1 + tolerance_um:
                    outside.setdefault(unit, []).append(
                        f"{name} at x {box[0]:.1f} lies outside {unit} ({x0:.1f} to {x1:.1f} um)")
                break
    for unit, *rest in units:
        if not counts.get(unit):
            misses.append(f"no register of {unit}")
            continue
        stray = outside.get(unit, [])
        if 100.0 * len(stray) / counts[unit] > outside_pct:
            misses.extend(stray)
        elif stray:
            print(f"note: {unit}: {len(stray)} of {counts[unit]} registers outside, within {outside_pct}%: "
                  + "; ".join(stray[:3]))
    return misses, ", ".join(f"{unit} {counts.get(unit, 0)}" for unit, *rest in units)


# LEVEL
# The rule parameters are the specification's: pin edges, two rows of four
# slices with the north row mirrored, channels of 12 um at most, signals up to
# M7 and supplies up to M9, and the spine's units in data-flow order.
check.RULE_FUNCTIONS.update({
    "slices": rule_slices,
    "spine_rows": rule_spine_rows,
    "top_layers": rule_top_layers,
    "guides": rule_guides,
})

check.LEVELS["ise_top"] = [
    ("pins", {"edges": [("re[0-7]_*", "west"), ("rpt_*", "east"), ("axil_*", "east"), ("irq", "east"),
                        ("core_clk", "north"), ("core_rst_n", "north"), ("tck", "north"), ("tms", "north"),
                        ("tdi", "north"), ("tdo", "north"), ("trst_n", "north"), ("scan_*", "north"),
                        ("test_mode", "north")],
              "halves": {}, "middle": ["core_clk", "core_rst_n"], "middle_tolerance_um": 1.0,
              "supply_layers": ["M9"]}),
    ("slices", {"orients": ["N", "FS"], "port_pins": "re_*", "max_channel_um": 12.0}),
    ("spine_rows", {}),
    ("keepouts", {}),
    ("top_layers", {"signal_top": "M7", "supply_top": "M9"}),
    ("guides", {"units": [("ingress", ["u_re_slice[0-7].out_data*", "u_re_slice[0-7].skid_data*"]),
                          # The BIST start register of each slice leaves the centre
                          # towards its slice, as repair moves it.
                          ("centre", ["u_tap.*", "u_reset.*", "u_cfg_div.*"], ["u_tap.start_core*"]),
                          ("hub0", ["u_hub0.*"]), ("hub1", ["u_hub1.*"]), ("hub2", ["u_hub2.*"]),
                          ("east", ["u_hub3.*", "u_collector.*", "u_report.*", "u_regs.*", "u_bridge.*"])],
                "tolerance_um": 5.0, "outside_pct": 2.0}),
    ("scan", {"plain_flops": r"^DFF", "allowed": [("u_tap.*", "TAP registers are not scanned"),
                                                   ("u_cfg_div.*", "the divider's flop is clocked ahead of "
                                                    "the core tree, and TCK replaces its clock in test")]}),
]


if __name__ == "__main__":
    sys.exit(check.main())
