#!/usr/bin/env python3
"""Traces the scan chains of a netlist and holds them to the scan targets.

A netlist that instantiates hardened blocks (the slices, in the top) is
traced through each block by the block's own trace, given with --block.
"""

import argparse
import fnmatch
import json
import re
import sys

from spare_cells import SPARE, classify


class InputError(Exception):
    pass


# CELL CLASSES
# ASAP7 names its cells by function. Scan flops have QN alone, so each stage
# inverts. A DLL latch is open while its clock is low and a DHL latch while
# it is high.
SCAN_FLOP = re.compile(r"^SDF[HL]x\d")
PLAIN_FLOP = re.compile(r"^DFFHQNx\d")
SELECT = re.compile(r"^AO22x\d")
LOCKUP = re.compile(r"^D[LH]Lx\d")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|ICG)")
CLOCK_GATE = re.compile(r"^ICGx")
REPEATER = re.compile(r"^(BUF|HB|INV|CKINVDC)")
INVERTER = re.compile(r"^(INV|CKINVDC)")
ASSIGN = "assign"


def is_repeater(master):
    return master == ASSIGN or bool(REPEATER.match(master))


def inverts(master):
    return bool(INVERTER.match(master))


def repeater_pins(master):
    """Input and output of a repeater; every ASAP7 buffer and inverter has A and Y."""
    return ("A", "Y")


# LEF
def read_lef(paths):
    """Pin directions and sizes of every macro in the LEF files."""
    cells = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise InputError(f"cannot read {path}: {error}")
        name = pin = None
        for line in text.splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                cells[name] = {"size": None, "pins": {}}
            elif name is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = pin = None
            elif words[0] == "SIZE" and pin is None:
                cells[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None:
                cells[name]["class"] = words[1]
            elif words[0] == "PIN":
                pin = words[1]
                cells[name]["pins"][pin] = "INPUT"
            elif words[0] == "DIRECTION" and pin is not None:
                cells[name]["pins"][pin] = words[1]
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                pin = None
    if not cells:
        raise InputError("the LEF files hold no macro")
    return cells


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{}:;,.=]|\S")


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


class Netlist:
    def __init__(self):
        self.top = None
        self.ports = {}        # bit name: direction
        self.instances = {}    # name: [master, {pin: net}]
        self.loads = {}        # net: [(instance, pin)]
        self.drivers = {}      # net: (instance, pin) or ("", port)

    def index(self, cells):
        self.loads = {}
        self.drivers = {}
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers[port] = ("", port)
            else:
                self.loads.setdefault(port, []).append(("", port))
        for name, (master, pins) in self.instances.items():
            if master == ASSIGN:
                directions = {"A": "INPUT", "Y": "OUTPUT"}
            elif master in cells:
                directions = cells[master]["pins"]
            else:
                raise InputError(f"no LEF view of {master} ({name})")
            for pin, net in pins.items():
                if net is None:
                    continue
                direction = directions.get(pin, directions.get(re.sub(r"\[\d+\]$", "", pin)))
                if direction is None:
                    raise InputError(f"{master} has no pin {pin} ({name})")
                if direction == "OUTPUT":
                    if net in self.drivers:
                        raise InputError(f"net {net} has two drivers")
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))


def parse_expression(tokens, index):
    """Returns the nets of a connection (a list, most significant bit first) and the next index."""
    token = tokens[index]
    if token == "{":
        nets = []
        index += 1
        while tokens[index] != "}":
            part, index = parse_expression(tokens, index)
            nets.extend(part)
            if tokens[index] == ",":
                index += 1
        return nets, index + 1
    if "'" in token:
        return [None], index + 1
    name = unescape(token)
    index += 1
    if index < len(tokens) and tokens[index] == "[":
        if tokens[index + 2] != "]":
            raise InputError(f"part select of {name} is not read")
        name = f"{name}[{tokens[index + 1]}]"
        index += 3
    return [name], index


def read_netlist(path):
    try:
        tokens = tokens_of(open(path).read())
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    netlist = Netlist()
    if tokens.count("module") != 1:
        raise InputError(f"{path} must hold exactly one module, a flat netlist")
    index = tokens.index("module") + 1
    netlist.top = unescape(tokens[index])
    index = tokens.index(";", index) + 1
    count = 0
    while index < len(tokens) and tokens[index] != "endmodule":
        end = tokens.index(";", index)
        statement = tokens[index:end]
        index = end + 1
        word = statement[0]
        if word in ("input", "output", "inout", "wire"):
            names = statement[1:]
            bits = None
            if names[0] == "[":
                msb, lsb = int(names[1]), int(names[3])
                bits = range(min(msb, lsb), max(msb, lsb) + 1)
                names = names[5:]
            for name in (unescape(item) for item in names if item != ","):
                if word == "wire":
                    continue
                if bits is None:
                    netlist.ports[name] = word
                else:
                    for bit in bits:
                        netlist.ports[f"{name}[{bit}]"] = word
        elif word == "assign":
            equal = statement.index("=")
            left, _ = parse_expression(statement, 1)
            right, _ = parse_expression(statement, equal + 1)
            if len(left) != len(right):
                raise InputError(f"assign of unequal widths: {' '.join(statement)}")
            for target, source in zip(left, right):
                count += 1
                netlist.instances[f"assign:{count}"] = [ASSIGN, {"A": source, "Y": target}]
        else:
            if len(statement) < 3 or statement[2] != "(":
                raise InputError(f"statement not read: {' '.join(statement[:8])}")
            master, name = statement[0], unescape(statement[1])
            pins = {}
            position = 3
            while statement[position] != ")":
                if statement[position] == ",":
                    position += 1
                    continue
                if statement[position] != ".":
                    raise InputError(f"{name}: only named connections are read")
                pin = statement[position + 1]
                position += 3
                if statement[position] == ")":
                    nets = [None]
                else:
                    nets, position = parse_expression(statement, position)
                position += 1
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for offset, net in enumerate(nets):
                        pins[f"{pin}[{len(nets) - 1 - offset}]"] = net
            netlist.instances[name] = [master, pins]
    if index >= len(tokens):
        raise InputError(f"{path} has no endmodule")
    return netlist


# DEF
def read_def_places(path, cells):
    """Centres of the placed components, in microns."""
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not section:
        raise InputError(f"{path} has no units or no COMPONENTS section")
    scale = float(units.group(1))
    places = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)",
                             section.group(1)):
        name, master, x, y, orient = match.groups()
        size = cells.get(master, {}).get("size") or (0.0, 0.0)
        width, height = (size[1], size[0]) if orient in ("E", "W", "FE", "FW") else size
        places[name.replace("\\", "")] = (int(x) / scale + width / 2, int(y) / scale + height / 2)
    if not places:
        raise InputError(f"{path} has no placed components")
    return places


# SPARE CELLS
# A spare flop that lost its tie or was wired in is a design cell, so it
# still needs a chain.
def spare_cells(netlist, cells):
    """Names of the unused spares, and the spare_ cells that count as design cells with the reason."""
    masters = {name: master for name, (master, _) in netlist.instances.items()}
    pins = {name: [(pin, direction, connections.get(pin)) for pin, direction in cells[master]["pins"].items()]
            for name, (master, connections) in netlist.instances.items() if SPARE.match(name)}
    nets = {}
    for net in {net for connections in pins.values() for _, _, net in connections if net is not None}:
        driver = netlist.drivers.get(net)
        members = [(driver[0] or None, driver[1], "OUTPUT")] if driver else []
        nets[net] = members + [(owner or None, pin, "INPUT") for owner, pin in netlist.loads.get(net, [])]
    return classify(masters, pins, nets, "the port {port}")


# TRACE
class Trace:
    def __init__(self, netlist, outputs, blocks=None, enable=None):
        self.netlist = netlist
        self.outputs = outputs
        self.blocks = blocks or {}
        self.selects = self.find_selects(enable) if enable else {}
        self.select_flops = set(self.selects.values())

    def find_selects(self, enable):
        """Plain flops that a metal fix put on a chain, by the AO22 ahead of D that scan_en switches to A2."""
        selects = {}
        for name, (master, pins) in self.netlist.instances.items():
            if not PLAIN_FLOP.match(master):
                continue
            driver = self.netlist.drivers.get(pins.get("D"))
            if not driver or not driver[0] or not SELECT.match(self.master(driver[0])):
                continue
            source, inversions = self.source(self.pin_net(driver[0], "A1"))
            if source == ("", enable) and inversions % 2 == 0:
                selects[driver[0]] = name
        return selects

    def master(self, name):
        return self.netlist.instances[name][0]

    def pin_net(self, name, pin):
        return self.netlist.instances[name][1].get(pin)

    def source(self, net):
        """The driver of a net looking back through repeaters, with the inverters passed."""
        inversions = 0
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            driver = self.netlist.drivers.get(net)
            if driver is None:
                return None, inversions
            name, pin = driver
            if name == "" or not is_repeater(self.master(name)):
                return driver, inversions
            inversions += inverts(self.master(name))
            net = self.pin_net(name, repeater_pins(self.master(name))[0])
        return None, inversions

    def chain_loads(self, net):
        """Scan inputs, lockup data inputs and scan outputs that a net reaches through repeaters."""
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            current, inversions = stack.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for name, pin in self.netlist.loads.get(current, []):
                if name == "":
                    if pin in self.outputs:
                        found.append(("", pin, inversions))
                    continue
                master = self.master(name)
                if is_repeater(master):
                    output = self.pin_net(name, repeater_pins(master)[1])
                    stack.append((output, inversions + inverts(master)))
                elif SCAN_FLOP.match(master) and pin == "SI":
                    found.append((name, pin, inversions))
                elif name in self.selects and pin == "A2":
                    found.append((self.selects[name], "SI", inversions))
                elif LOCKUP.match(master) and pin == "D":
                    found.append((name, pin, inversions))
                elif master in self.blocks and re.match(re.escape(self.blocks[master]["input"]) + r"\[\d+\]$", pin):
                    found.append((name, pin, inversions))
        return found

    def clock_of(self, name, clock_pin="CLK"):
        """Root port, edge and clock gates of a clocked cell."""
        net = self.pin_net(name, clock_pin)
        gates = []
        inversions = 0
        for _ in range(10000):
            driver, passed = self.source(net)
            inversions += passed
            if driver is None:
                return None, None, gates
            driver_name, pin = driver
            if driver_name == "":
                return pin, inversions % 2, gates
            master = self.master(driver_name)
            if CLOCK_GATE.match(master):
                gates.append(driver_name)
                net = self.pin_net(driver_name, "CLK")
                continue
            return f"{driver_name}/{pin}", inversions % 2, gates
        return None, None, gates


# TAP INPUTS
# The TAP's flops stay off the chains, and every data or reset input of a
# plain flop on the TCK port's own tree must come from ports, blocks or
# other plain flops. A chain cell in such an input cone carries pattern bits
# during shift, so a TAP held by trst_n would leave reset and a TAP out of
# reset could lose its state, instruction and BIST_CTRL.
def tap_flops(trace, plain_flops, clock_port):
    """Plain flops whose clock comes straight from the clock port, by way of repeaters alone."""
    flops = []
    for name in plain_flops:
        root, _, gates = trace.clock_of(name)
        if root == clock_port and not gates:
            flops.append(name)
    return sorted(flops)


def tap_reset(trace, flops):
    """The cell pin that drives the asynchronous resets of most of the flops, by way of repeaters, or None."""
    counts = {}
    for name in flops:
        net = trace.pin_net(name, "RESETN")
        driver = trace.source(net)[0] if net else None
        if driver and driver[0]:
            counts[driver] = counts.get(driver, 0) + 1
    if not counts:
        return None
    driver = max(sorted(counts), key=counts.get)
    return {"driver": driver[0], "pin": driver[1], "net": trace.pin_net(*driver), "flops": counts[driver]}


def chain_cells_reaching(trace, cells, net, chain_cells):
    """Chain cells that reach a net through combinational cells."""
    netlist = trace.netlist
    found = set()
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current is None or current in seen:
            continue
        seen.add(current)
        driver = netlist.drivers.get(current)
        if driver is None or driver[0] == "":
            continue
        name = driver[0]
        master = trace.master(name)
        if name in chain_cells:
            found.add(name)
            continue
        if master != ASSIGN and (SEQUENTIAL.match(master) or cells[master].get("class") != "CORE"):
            continue
        directions = {"A": "INPUT"} if master == ASSIGN else cells[master]["pins"]
        for pin, pin_net in netlist.instances[name][1].items():
            if directions.get(pin, directions.get(re.sub(r"\[\d+\]$", "", pin))) == "INPUT":
                stack.append(pin_net)
    return found


def tap_inputs(trace, cells, flops, chain_cells):
    """Inputs of the flops, apart from the clock, that a chain cell reaches, as (flop, pin, chain cells)."""
    fed = []
    for name in flops:
        master, pins = trace.netlist.instances[name]
        for pin, net in sorted(pins.items()):
            if pin == "CLK" or cells[master]["pins"].get(pin) != "INPUT":
                continue
            sources = chain_cells_reaching(trace, cells, net, chain_cells)
            if sources:
                fed.append((name, pin, sorted(sources)))
    return fed


def plain_flop_names(netlist, spares, trace):
    return sorted(name for name, (master, _) in netlist.instances.items()
                  if re.match(r"^DFF", master) and name not in spares and name not in trace.select_flops)


def chain_cell_names(netlist, chains, trace):
    """Every cell that carries pattern bits: the chains' elements and every scan flop."""
    names = {element["name"] for chain in chains for element in chain["elements"] if "flops" not in element}
    names.update(name for name, (master, _) in netlist.instances.items() if SCAN_FLOP.match(master))
    return names | trace.select_flops


def is_scan_element(element):
    return bool(SCAN_FLOP.match(element["master"])) or bool(element.get("select"))


def active_edge(master, inversions):
    """The edge at which a flop takes data, or the phase in which a latch is open, at its clock root."""
    rising = master.startswith(("SDFH", "DFFH", "DHL"))
    if inversions:
        rising = not rising
    return "rise" if rising else "fall"


def trace_chain(trace, index, input_name, output_name, synchronizer):
    netlist = trace.netlist
    chain = {"chain": index, "input": input_name, "output": output_name, "elements": [],
             "flops": 0, "top_flops": 0, "lockups": [], "blocks": [], "inversions": 0, "complete": False}
    element_misses = []
    if input_name not in netlist.ports:
        element_misses.append(f"no port {input_name}")
        return chain, element_misses
    net = input_name
    inversions = 0
    visited = set()
    previous = None
    limit = len(netlist.instances) + 1
    for _ in range(limit):
        loads = trace.chain_loads(net)
        if len(loads) == 0:
            where = previous or input_name
            element_misses.append(f"the chain stops after {where}: nothing takes its output")
            break
        if len(loads) > 1:
            names = ", ".join(name or pin for name, pin, _ in loads[:4])
            element_misses.append(f"the chain forks after {previous or input_name} into {names}")
            break
        name, pin, passed = loads[0]
        inversions += passed
        if name == "":
            if pin != output_name:
                element_misses.append(f"the chain ends on {pin}, not on {output_name}")
            else:
                chain["complete"] = True
            break
        if name in visited:
            element_misses.append(f"the chain runs back into {name}")
            break
        visited.add(name)
        master = trace.master(name)

        # BLOCKS
        # A block passes the chain of its own number, as its trace gives it.
        if master in trace.blocks:
            block = trace.blocks[master]
            if pin != f"{block['input']}[{index}]":
                element_misses.append(f"the chain enters {name} at {pin}, not at {block['input']}[{index}]")
                break
            if index >= len(block["chains"]):
                element_misses.append(f"{master} has no chain {index}")
                break
            inner = block["chains"][index]
            root, edge_inversions, gates = trace.clock_of(name, block["clock"])
            last = inner["elements"][-1] if inner["elements"] else None
            element = {"name": name, "master": master, "root": root,
                       "edge": "rise" if root and not edge_inversions else ("fall" if root else None),
                       "gates": gates, "flops": inner["flops"],
                       "ends_in_lockup": bool(last and LOCKUP.match(last["master"]))}
            chain["elements"].append(element)
            chain["blocks"].append(name)
            chain["flops"] += inner["flops"]
            inversions += inner["inversions"]
            net = trace.pin_net(name, f"{block['output']}[{index}]")
            previous = name
            continue

        root, edge_inversions, gates = trace.clock_of(name)
        element = {"name": name, "master": master, "root": root,
                   "edge": active_edge(master, edge_inversions or 0) if root else None,
                   "gates": gates}
        if name in trace.select_flops:
            element["select"] = True
        chain["elements"].append(element)
        if is_scan_element(element):
            chain["flops"] += 1
            chain["top_flops"] += 1
            inversions += 1
            net = trace.pin_net(name, "QN")
        else:
            chain["lockups"].append({"name": name, "master": master, "position": chain["flops"]})
            net = trace.pin_net(name, "Q")
        previous = name
    chain["inversions"] = inversions

    # LOCKUPS AND CLOCK TREES
    elements = chain["elements"]
    for element in elements:
        if element["root"] is None:
            element_misses.append(f"{element['name']} has no clock from a port")
    flops = [element for element in elements if is_scan_element(element)]
    for before, after in zip(elements, elements[1:]):
        if is_scan_element(before) and is_scan_element(after) and \
                (before["root"], before["edge"]) != (after["root"], after["edge"]):
            element_misses.append(f"{before['name']} and {after['name']} are on different clock trees "
                                  f"with no lockup latch between them")
        if LOCKUP.match(after["master"]) and is_scan_element(before):
            if (before["root"], before["edge"]) != (after["root"], "rise" if after["edge"] == "fall" else "fall"):
                element_misses.append(f"{after['name']} does not open in the phase after "
                                      f"the active edge of {before['name']}")
            if synchronizer and re.search(synchronizer, before["name"]):
                element_misses.append(f"{before['name']}, a synchronizer's first stage, feeds "
                                      f"the lockup latch {after['name']}")
        # A block has a tree of its own, so a flop of the top reaches it
        # only through a lockup latch. A block's chain ends in its own latch,
        # which serves whatever follows it.
        if "flops" in after and is_scan_element(before):
            element_misses.append(f"{before['name']} feeds {after['name']} with no lockup latch between them")
        if "flops" in before and not before["ends_in_lockup"]:
            element_misses.append(f"chain {index} of {before['name']} does not end in a lockup latch")
    if chain["complete"] and trace.blocks:
        # The top chain ends in a rising-edge flop on the blocks' tree, never
        # in a latch.
        block_trees = {(element["root"], element["edge"]) for element in elements if "flops" in element}
        last = elements[-1] if elements else None
        if not last or not is_scan_element(last):
            element_misses.append(f"the chain ends in {last['name'] if last else 'nothing'}, "
                                  f"not in a scan flop of the top")
        elif (last["root"], last["edge"]) not in block_trees or last["edge"] != "rise":
            element_misses.append(f"the chain ends in {last['name']} ({last['root']} {last['edge']}), "
                                  f"not in a rising-edge flop on the tree of the blocks")
        if synchronizer and last and re.search(synchronizer, last["name"]):
            element_misses.append(f"the chain ends in {last['name']}, a synchronizer's first stage")
    elif chain["complete"] and (not elements or not LOCKUP.match(elements[-1]["master"])):
        element_misses.append("the chain does not end in a lockup latch")
    if chain["complete"] and not flops:
        element_misses.append("the chain holds no scan flop")

    branches = []
    for element in flops:
        branch = element["gates"][0] if element["gates"] else "(ungated)"
        if not branches or branches[-1][0] != branch:
            branches.append([branch, 0])
        branches[-1][1] += 1
    chain["branch_changes"] = max(0, len(branches) - 1)
    chain["branches"] = sorted({branch for branch, _ in branches})
    chain["roots"] = sorted({f"{element['root']} {element['edge']}" for element in flops if element["root"]})
    return chain, element_misses


def scan_enable_tree(trace, enable_port):
    """Repeaters, depth and widest fanout of the scan enable's tree."""
    netlist = trace.netlist
    repeaters = 0
    depth = 0
    widest = 0
    stack = [(enable_port, 0)]
    seen = set()
    while stack:
        net, level = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        loads = netlist.loads.get(net, [])
        widest = max(widest, len(loads))
        depth = max(depth, level)
        for name, pin in loads:
            if name and is_repeater(trace.master(name)):
                repeaters += 1
                stack.append((trace.pin_net(name, repeater_pins(trace.master(name))[1]), level + 1))
    return {"repeaters": repeaters, "levels": depth, "widest_fanout": widest}


# MUTATIONS
# Each mutation spoils the netlist in memory, so that the check can be seen
# to fail on it.
def break_link(netlist, chains, index):
    flops = [element for element in chains[index]["elements"] if SCAN_FLOP.match(element["master"])]
    victim = flops[len(flops) // 2]["name"]
    netlist.instances[victim][1]["SI"] = f"broken_link_{index}"
    return f"the scan input of {victim} left open"


def segment_end(chain):
    """The lockup latch that ends the chain's own segment, before its first block or at its end."""
    elements = chain["elements"]
    for position, element in enumerate(elements):
        if "flops" in element:
            if position == 0 or not LOCKUP.match(elements[position - 1]["master"]):
                raise InputError(f"chain {chain['chain']} has no lockup latch before {element['name']}")
            return position - 1
    if not elements or not LOCKUP.match(elements[-1]["master"]):
        raise InputError(f"chain {chain['chain']} does not end in a lockup latch")
    return len(elements) - 1


def lengthen(netlist, chains, percent):
    """Moves flops from the end of segment 0 to the end of segment 1, until segment 1 is longer by percent."""
    runs = []
    for chain in chains[:2]:
        position = segment_end(chain)
        run = []
        for element in reversed(chain["elements"][:position]):
            if not SCAN_FLOP.match(element["master"]):
                break
            run.insert(0, element)
        runs.append((chain["elements"][position]["name"], run, chain["top_flops"]))
    (lockup_first, first, first_count), (lockup_second, _, second_count) = runs
    moved = 0
    while (second_count + moved) < (1 + percent / 100.0) * (first_count - moved):
        moved += 1
    if moved == 0 or moved >= len(first):
        raise InputError("chains too short to move flops between them")
    keep_end = first[-moved - 1]["name"]
    head = first[-moved]["name"]
    tail = first[-1]["name"]
    instances = netlist.instances
    instances[lockup_first][1]["D"] = instances[keep_end][1]["QN"]
    instances[head][1]["SI"] = instances[lockup_second][1]["D"]
    instances[lockup_second][1]["D"] = instances[tail][1]["QN"]
    return f"{moved} flops moved from the end of segment 0 to the end of segment 1"


def bypass_lockup(netlist, chains, index, blocks):
    """Feeds the first block of a chain from the flop before the lockup latch, and takes the latch out."""
    chain = chains[index]
    position = segment_end(chain)
    elements = chain["elements"]
    if position + 1 >= len(elements) or "flops" not in elements[position + 1]:
        raise InputError(f"chain {index} reaches no block after its own segment")
    lockup = elements[position]["name"]
    flop = elements[position - 1]["name"]
    block = elements[position + 1]
    instances = netlist.instances
    instances[block["name"]][1][f"{blocks[block['master']]['input']}[{index}]"] = instances[flop][1]["QN"]
    instances[lockup][1]["D"] = None
    return f"{block['name']} fed by {flop} with the lockup latch {lockup} taken out"


def latch_end(netlist, chains, index):
    """Drives the scan output from the last block's lockup latch, past the flop that ends the chain."""
    elements = chains[index]["elements"]
    if len(elements) < 2 or "flops" not in elements[-2]:
        raise InputError(f"chain {index} does not end in a flop after a block")
    last = elements[-1]["name"]
    instances = netlist.instances
    end_net = instances[last][1]["QN"]
    block_net = instances[last][1]["SI"]
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if net == end_net:
                pins[pin] = block_net
    instances[last][1]["SI"] = None
    instances[last][1]["QN"] = f"latch_end_{index}"
    return f"scan output {index} driven by the lockup latch of {elements[-2]['name']}, past {last}"


def feed_tap(netlist, chains, index, flops, reset):
    """Moves the loads of the TAP's reset, or the data input of a TAP flop where it has none, to a scan flop."""
    if not flops:
        raise InputError("no plain flop on the TAP clock to spoil")
    scan_flops = [element for element in chains[index]["elements"] if SCAN_FLOP.match(element["master"])]
    source = scan_flops[len(scan_flops) // 2]["name"]
    output = netlist.instances[source][1]["QN"]
    if reset is None:
        netlist.instances[flops[0]][1]["D"] = output
        return f"D of {flops[0]} driven by the scan flop {source}"
    for name, (_, pins) in netlist.instances.items():
        for pin, net in pins.items():
            if net == reset["net"] and (name, pin) != (reset["driver"], reset["pin"]):
                pins[pin] = output
    return f"the TAP reset from {reset['driver']}/{reset['pin']} taken from the scan flop {source}"


# BLOCKS
def read_block(spec):
    """A hardened block's trace, given as MODULE=JSON, from this script's own run on the block."""
    module, _, path = spec.partition("=")
    if not module or not path:
        raise InputError(f"--block takes MODULE=JSON, not {spec}")
    try:
        trace = json.load(open(path))
        chains = trace["chains"]
    except (OSError, ValueError, KeyError) as error:
        raise InputError(f"cannot read the chains of {module} from {path}: {error}")
    if trace.get("misses"):
        raise InputError(f"the trace of {module} in {path} has misses: {trace['misses'][0]}")
    if not chains or any(chain["chain"] != index or not chain["complete"] for index, chain in enumerate(chains)):
        raise InputError(f"the trace of {module} in {path} does not hold complete chains numbered from 0")
    roots = {element["root"] for chain in chains for element in chain["elements"]}
    if len(roots) != 1 or None in roots:
        raise InputError(f"the chains of {module} do not run from one clock port ({sorted(map(str, roots))})")
    return module, {"chains": chains, "clock": roots.pop(), "path": path,
                    "input": chains[0]["input"].split("[")[0], "output": chains[0]["output"].split("[")[0],
                    "scan_flops": trace["scan_flops"], "balance_pct": trace["balance_pct"]}


# REPORT
def main():
    parser = argparse.ArgumentParser(
        description=__doc__,
        epilog="Exits 1 if a target is missed and 2 if an input cannot be read. With --break-link, "
               "--lengthen, --bypass-lockup, --latch-end or --feed-tap the netlist is spoilt first, and the "
               "exit is 0 only if the check then fails.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--def", dest="placed", help="placed layout, for the link lengths")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--input", default="scan_in")
    parser.add_argument("--output", default="scan_out")
    parser.add_argument("--enable", default="scan_en")
    # Repair sizes up a lockup latch that drives a long wire, as at the
    # top, so every drive of the latch that opens on the low phase is taken.
    parser.add_argument("--lockup", default="DLLx*_ASAP7_75t_*", help="cells a chain may end in")
    parser.add_argument("--balance-pct", type=float, default=1.0)
    parser.add_argument("--segment-balance-pct", type=float, default=1.0,
                        help="balance of the netlist's own segments, where there are blocks")
    # Links between neighbouring flops are about a flop pitch long (1 to 2 um
    # here). A chain in netlist order has links of tens of microns.
    parser.add_argument("--max-mean-link-um", type=float, default=5.0)
    parser.add_argument("--synchronizer", default=r"sync\.stage\[0\]",
                        help="pattern of the names of synchronizers' first stages")
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=JSON",
                        help="a hardened block and its own trace")
    parser.add_argument("--unscanned", action="append", default=[], metavar="PATTERN",
                        help="instances that stay plain flops, each pattern matching at least one")
    parser.add_argument("--tap-clock", metavar="PORT",
                        help="clock port of the TAP, whose plain flops may take no input from a chain cell")
    parser.add_argument("--json", help="chains and figures, for the shift simulation")
    parser.add_argument("--break-link", type=int, metavar="CHAIN")
    parser.add_argument("--lengthen", type=float, metavar="PERCENT")
    parser.add_argument("--bypass-lockup", type=int, metavar="CHAIN")
    parser.add_argument("--latch-end", type=int, metavar="CHAIN")
    parser.add_argument("--feed-tap", type=int, metavar="CHAIN")
    args = parser.parse_args()
    mutations = [args.break_link, args.lengthen, args.bypass_lockup, args.latch_end, args.feed_tap]
    spoilt = any(value is not None for value in mutations)
    if sum(value is not None for value in mutations) > 1:
        parser.error("give one mutation at a time")

    try:
        blocks = dict(read_block(spec) for spec in args.block)
        if (args.bypass_lockup is not None or args.latch_end is not None) and not blocks:
            raise InputError("--bypass-lockup and --latch-end need a --block")
        if args.feed_tap is not None and not args.tap_clock:
            raise InputError("--feed-tap needs a --tap-clock")
        cells = read_lef(args.lef)
        netlist = read_netlist(args.netlist)
        netlist.index(cells)
        places = read_def_places(args.placed, cells) if args.placed else None
        misses = []
        names = [(f"{args.input}[{k}]", f"{args.output}[{k}]") for k in range(args.chains)]
        outputs = {name for name in netlist.ports if name.startswith(f"{args.output}[")}
        trace = Trace(netlist, outputs, blocks, args.enable)
        chains = []
        for index, (input_name, output_name) in enumerate(names):
            chain, chain_misses = trace_chain(trace, index, input_name, output_name, args.synchronizer)
            chains.append(chain)
            misses.extend(f"chain {index}: {miss}" for miss in chain_misses)

        mutation = None
        if spoilt:
            if misses:
                raise InputError("the netlist fails before it is spoilt")
            if args.break_link is not None:
                mutation = break_link(netlist, chains, args.break_link)
            elif args.lengthen is not None:
                mutation = lengthen(netlist, chains, args.lengthen)
            elif args.bypass_lockup is not None:
                mutation = bypass_lockup(netlist, chains, args.bypass_lockup, blocks)
            elif args.latch_end is not None:
                mutation = latch_end(netlist, chains, args.latch_end)
            else:
                spares = spare_cells(netlist, cells)[0]
                flops = tap_flops(trace, plain_flop_names(netlist, spares, trace), args.tap_clock)
                if tap_inputs(trace, cells, flops, chain_cell_names(netlist, chains, trace)):
                    raise InputError("the TAP takes an input from a chain cell before the netlist is spoilt")
                mutation = feed_tap(netlist, chains, args.feed_tap, flops, tap_reset(trace, flops))
            netlist.index(cells)
            chains = []
            for index, (input_name, output_name) in enumerate(names):
                chain, chain_misses = trace_chain(trace, index, input_name, output_name, args.synchronizer)
                chains.append(chain)
                misses.extend(f"chain {index}: {miss}" for miss in chain_misses)
    except (InputError, KeyError, ValueError, IndexError) as error:
        print(f"ERROR scan chains: {type(error).__name__}: {error}")
        return 2

    # COVERAGE
    spares, spares_in_use = spare_cells(netlist, cells)
    spare_flops = sorted(name for name in spares if re.match(r"^(DFF|SDF)", netlist.instances[name][0]))
    scan_flops = sorted([name for name, (master, _) in netlist.instances.items()
                         if SCAN_FLOP.match(master) and name not in spares] + list(trace.select_flops))
    chained = [element["name"] for chain in chains for element in chain["elements"] if is_scan_element(element)]
    unchained = sorted(set(scan_flops) - set(chained))
    if not scan_flops:
        misses.append("the netlist holds no scan flop")
    if unchained:
        misses.append(f"{len(unchained)} scan flops lie on no chain, {unchained[0]} among them")
    plain_flops = plain_flop_names(netlist, spares, trace)
    unscanned = {pattern: [name for name in plain_flops if fnmatch.fnmatchcase(name, pattern)]
                 for pattern in args.unscanned}
    other_flops = [name for name in plain_flops if not any(name in kept for kept in unscanned.values())]
    if other_flops:
        misses.append(f"{len(other_flops)} flops are not scan flops, {other_flops[0]} among them")
    for pattern, kept in unscanned.items():
        if not kept:
            misses.append(f"no plain flop matches the unscanned pattern {pattern}")
        swapped = [name for name in scan_flops if fnmatch.fnmatchcase(name, pattern)]
        if swapped:
            misses.append(f"{len(swapped)} scan flops match the unscanned pattern {pattern}, {swapped[0]} among them")

    # TAP INPUTS
    tap = None
    if args.tap_clock:
        flops = tap_flops(trace, plain_flops, args.tap_clock)
        fed = tap_inputs(trace, cells, flops, chain_cell_names(netlist, chains, trace))
        sources = sorted({source for _, _, found in fed for source in found})
        tap = {"clock": args.tap_clock, "plain_flops": len(flops), "fed_flops": len({name for name, _, _ in fed}),
               "chain_cells": sources, "reset": tap_reset(trace, flops), "flops": flops}
        if not flops:
            misses.append(f"no plain flop is clocked from {args.tap_clock}")
        if fed:
            name, pin, found = fed[0]
            misses.append(f"{tap['fed_flops']} plain flops on {args.tap_clock} take an input from "
                          f"{len(sources)} chain cells, {name}/{pin} from {found[0]} among them")

    # BLOCK INSTANCES
    block_instances = sorted(name for name, (master, _) in netlist.instances.items() if master in blocks)
    if blocks and not block_instances:
        misses.append(f"the netlist holds no instance of {', '.join(sorted(blocks))}")
    for chain in chains:
        if chain["complete"] and sorted(chain["blocks"]) != block_instances:
            left_out = sorted(set(block_instances) - set(chain["blocks"]))
            misses.append(f"chain {chain['chain']}: passes {len(chain['blocks'])} of {len(block_instances)} "
                          f"blocks{', not ' + left_out[0] if left_out else ''}")

    # LOCKUP CELLS
    for chain in chains:
        for lockup in chain["lockups"]:
            if not fnmatch.fnmatchcase(lockup["master"], args.lockup):
                misses.append(f"chain {chain['chain']}: lockup {lockup['name']} is a {lockup['master']}, "
                              f"not {args.lockup}")

    # BALANCE
    def balance(lengths):
        longest, shortest = max(lengths), min(lengths)
        return longest, shortest, 100.0 * (longest - shortest) / longest if longest else 100.0

    longest, shortest, spread = balance([chain["flops"] for chain in chains])
    if spread > args.balance_pct:
        misses.append(f"chains range from {shortest} to {longest} flops, {spread:.2f} % apart, "
                      f"over {args.balance_pct} %")
    segment_spread = None
    if blocks:
        segment_longest, segment_shortest, segment_spread = balance([chain["top_flops"] for chain in chains])
        if segment_spread > args.segment_balance_pct:
            misses.append(f"the segments of {netlist.top} range from {segment_shortest} to {segment_longest} "
                          f"flops, {segment_spread:.2f} % apart, over {args.segment_balance_pct} %")

    # SCAN ENABLE
    enable_misses = 0
    for name, (master, pins) in sorted(netlist.instances.items()):
        if name in spares:
            continue
        if SCAN_FLOP.match(master) or CLOCK_GATE.match(master) or master in blocks:
            driver, inversions = trace.source(pins.get(args.enable if master in blocks else "SE"))
            if driver != ("", args.enable) or inversions % 2:
                enable_misses += 1
                if enable_misses <= 5:
                    misses.append(f"SE of {name} does not come from {args.enable}")
        if SCAN_FLOP.match(master):
            driver, _ = trace.source(pins.get("D"))
            if driver is None:
                misses.append(f"the functional input D of {name} is not driven")
    for select, name in sorted(trace.selects.items()):
        for pin in ("B1", "B2"):
            driver, _ = trace.source(trace.pin_net(select, pin))
            if driver is None:
                misses.append(f"the functional input {pin} of {name}'s select {select} is not driven")
    if enable_misses > 5:
        misses.append(f"and {enable_misses - 5} more SE pins")
    gates = sorted(name for name, (master, _) in netlist.instances.items() if CLOCK_GATE.match(master))
    tree = scan_enable_tree(trace, args.enable) if args.enable in netlist.ports else None
    if tree is None:
        misses.append(f"no port {args.enable}")

    # LINKS
    # Links into and out of a block end at its pins, which the DEF does not
    # place, so only links between cells of this netlist count.
    if places is not None:
        for chain in chains:
            links = []
            for before, after in zip(chain["elements"], chain["elements"][1:]):
                if "flops" in before or "flops" in after:
                    continue
                missing = [element["name"] for element in (before, after) if element["name"] not in places]
                if missing:
                    misses.append(f"chain {chain['chain']}: {missing[0]} is not placed")
                    break
                a, b = places[before["name"]], places[after["name"]]
                links.append(abs(b[0] - a[0]) + abs(b[1] - a[1]))
            chain["link_um"] = round(sum(links), 1)
            chain["mean_link_um"] = round(sum(links) / len(links), 2) if links else 0.0
            chain["longest_link_um"] = round(max(links), 1) if links else 0.0
            if chain["mean_link_um"] > args.max_mean_link_um:
                misses.append(f"chain {chain['chain']}: links average {chain['mean_link_um']} um, over "
                              f"{args.max_mean_link_um} um, so the chain does not follow the placement")

    # PRINT
    top_columns = f" {'own':>6} {'blocks':>6}" if blocks else ""
    print(f"{'chain':>5} {'flops':>6}{top_columns} {'lockups':>8} {'inversions':>10} {'gate changes':>12} "
          f"{'link um':>8} {'mean um':>8} {'longest um':>10}  clock trees")
    for chain in chains:
        top_values = f" {chain['top_flops']:>6} {len(chain['blocks']):>6}" if blocks else ""
        print(f"{chain['chain']:>5} {chain['flops']:>6}{top_values} {len(chain['lockups']):>8} "
              f"{chain['inversions']:>10} {chain['branch_changes']:>12} {chain.get('link_um', '-'):>8} "
              f"{chain.get('mean_link_um', '-'):>8} {chain.get('longest_link_um', '-'):>10}  "
              f"{', '.join(chain['roots'])}")
    print(f"scan flops {len(scan_flops)}, chained {len(chained)}, "
          f"balance {spread:.2f} % (longest {longest}, shortest {shortest})")
    if blocks:
        print(f"own segments {segment_shortest} to {segment_longest} flops, balance {segment_spread:.2f} %; "
              f"{len(block_instances)} blocks, {sum(block['scan_flops'] for block in blocks.values())} scan flops "
              f"in each")
        for chain in chains:
            print(f"chain {chain['chain']} blocks: {' '.join(chain['blocks'])}")
        for pattern, kept in unscanned.items():
            print(f"unscanned {pattern}: {len(kept)} plain flops")
    if tap:
        print(f"TAP clock {tap['clock']}: {tap['plain_flops']} plain flops, {tap['fed_flops']} of them fed "
              f"by chain cells{' (' + ', '.join(tap['chain_cells'][:4]) + ')' if tap['chain_cells'] else ''}")
        reset = tap["reset"]
        print("TAP reset: " + (f"{reset['driver']}/{reset['pin']} clears {reset['flops']} flops at once"
                                if reset else "none asynchronous"))
    print(f"spares apart from the chains: {len(spares)} cells, {len(spare_flops)} flops")
    for name, reason in sorted(spares_in_use.items())[:10]:
        print(f"spare_ cell {name} counts as a design cell: {reason}")
    print(f"clock gates {len(gates)}, scan enable tree of {tree['repeaters'] if tree else 0} repeaters in "
          f"{tree['levels'] if tree else 0} levels, widest fanout {tree['widest_fanout'] if tree else 0}")
    for miss in misses[:30]:
        print(f"    {miss}")
    if len(misses) > 30:
        print(f"    and {len(misses) - 30} more")

    if args.json and not spoilt:
        summary = {"netlist": args.netlist, "scan_flops": len(scan_flops), "balance_pct": round(spread, 3),
                   "clock_gates": len(gates), "scan_enable_tree": tree, "misses": misses,
                   "spare_cells": len(spares), "spare_flops": len(spare_flops),
                   "spare_scan_flops": sum(1 for name in spare_flops if SCAN_FLOP.match(netlist.instances[name][0])),
                   "select_scan_flops": len(trace.select_flops),
                   "chains": chains}
        if blocks:
            summary["segment_balance_pct"] = round(segment_spread, 3)
            summary["blocks"] = {module: {"trace": block["path"], "instances":
                                          [name for name in block_instances if netlist.instances[name][0] == module],
                                          "scan_flops": block["scan_flops"]}
                                 for module, block in blocks.items()}
            summary["unscanned"] = {pattern: len(kept) for pattern, kept in unscanned.items()}
        if tap:
            summary["tap"] = tap
        with open(args.json, "w") as out:
            json.dump(summary, out, indent=1)

    if spoilt:
        caught = bool(misses)
        print(f"scan chains: {mutation}, {'caught' if caught else 'not caught'}")
        return 0 if caught else 1
    print(f"scan chains: {'FAIL' if misses else 'PASS'}, {args.chains} chains")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
