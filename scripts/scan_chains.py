#!/usr/bin/env python3
"""Traces the scan chains of a flat netlist and holds them to the scan targets."""

import argparse
import fnmatch
import json
import re
import sys


class InputError(Exception):
    pass


# CELL CLASSES
# ASAP7 names its cells by function. Scan flops have QN alone, so each stage
# inverts. A DLL latch is open while its clock is low and a DHL latch while
# it is high.
SCAN_FLOP = re.compile(r"^SDF[HL]x\d")
LOCKUP = re.compile(r"^D[LH]Lx\d")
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


# TRACE
class Trace:
    def __init__(self, netlist, outputs):
        self.netlist = netlist
        self.outputs = outputs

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
                elif LOCKUP.match(master) and pin == "D":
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


def active_edge(master, inversions):
    """The edge at which a flop takes data, or the phase in which a latch is open, at its clock root."""
    rising = master.startswith("SDFH") or master.startswith("DHL")
    if inversions:
        rising = not rising
    return "rise" if rising else "fall"


def trace_chain(trace, index, input_name, output_name, synchronizer):
    netlist = trace.netlist
    chain = {"chain": index, "input": input_name, "output": output_name, "elements": [],
             "flops": 0, "lockups": [], "inversions": 0, "complete": False}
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
        root, edge_inversions, gates = trace.clock_of(name)
        element = {"name": name, "master": master, "root": root,
                   "edge": active_edge(master, edge_inversions or 0) if root else None,
                   "gates": gates}
        chain["elements"].append(element)
        if SCAN_FLOP.match(master):
            chain["flops"] += 1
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
    flops = [element for element in elements if SCAN_FLOP.match(element["master"])]
    for before, after in zip(elements, elements[1:]):
        if SCAN_FLOP.match(before["master"]) and SCAN_FLOP.match(after["master"]) and \
                (before["root"], before["edge"]) != (after["root"], after["edge"]):
            element_misses.append(f"{before['name']} and {after['name']} are on different clock trees "
                                  f"with no lockup latch between them")
        if LOCKUP.match(after["master"]) and SCAN_FLOP.match(before["master"]):
            if (before["root"], before["edge"]) != (after["root"], "rise" if after["edge"] == "fall" else "fall"):
                element_misses.append(f"{after['name']} does not open in the phase after "
                                      f"the active edge of {before['name']}")
            if synchronizer and re.search(synchronizer, before["name"]):
                element_misses.append(f"{before['name']}, a synchronizer's first stage, feeds "
                                      f"the lockup latch {after['name']}")
    if chain["complete"] and (not elements or not LOCKUP.match(elements[-1]["master"])):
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
    elements = chains[index]["elements"]
    victim = elements[len(elements) // 2]["name"]
    netlist.instances[victim][1]["SI"] = f"broken_link_{index}"
    return f"the scan input of {victim} left open"


def lengthen(netlist, chains, percent):
    """Moves flops from the end of chain 0 to the end of chain 1, until chain 1 is longer by percent."""
    first = [element for element in chains[0]["elements"] if SCAN_FLOP.match(element["master"])]
    second = [element for element in chains[1]["elements"] if SCAN_FLOP.match(element["master"])]
    lockup_first = chains[0]["lockups"][-1]["name"]
    lockup_second = chains[1]["lockups"][-1]["name"]
    moved = 0
    while (len(second) + moved) < (1 + percent / 100.0) * (len(first) - moved):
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
    return f"{moved} flops moved from the end of chain 0 to the end of chain 1"


# REPORT
def main():
    parser = argparse.ArgumentParser(
        description=__doc__,
        epilog="Exits 1 if a target is missed and 2 if an input cannot be read. With --break-link or "
               "--lengthen the netlist is spoilt first, and the exit is 0 only if the check then fails.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--def", dest="placed", help="placed layout, for the link lengths")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--input", default="scan_in")
    parser.add_argument("--output", default="scan_out")
    parser.add_argument("--enable", default="scan_en")
    parser.add_argument("--lockup", default="DLLx1_ASAP7_75t_*", help="cells a chain may end in")
    parser.add_argument("--balance-pct", type=float, default=1.0)
    # Links between neighbouring flops are about a flop pitch long (1 to 2 um
    # here). A chain in netlist order has links of tens of microns.
    parser.add_argument("--max-mean-link-um", type=float, default=5.0)
    parser.add_argument("--synchronizer", default=r"sync\.stage\[0\]",
                        help="pattern of the names of synchronizers' first stages")
    parser.add_argument("--json", help="chains and figures, for the shift simulation")
    parser.add_argument("--break-link", type=int, metavar="CHAIN")
    parser.add_argument("--lengthen", type=float, metavar="PERCENT")
    args = parser.parse_args()
    spoilt = args.break_link is not None or args.lengthen is not None

    try:
        cells = read_lef(args.lef)
        netlist = read_netlist(args.netlist)
        netlist.index(cells)
        places = read_def_places(args.placed, cells) if args.placed else None
        misses = []
        names = [(f"{args.input}[{k}]", f"{args.output}[{k}]") for k in range(args.chains)]
        outputs = {name for name in netlist.ports if name.startswith(f"{args.output}[")}
        trace = Trace(netlist, outputs)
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
            else:
                mutation = lengthen(netlist, chains, args.lengthen)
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
    scan_flops = sorted(name for name, (master, _) in netlist.instances.items() if SCAN_FLOP.match(master))
    chained = [element["name"] for chain in chains for element in chain["elements"]]
    unchained = sorted(set(scan_flops) - set(chained))
    if not scan_flops:
        misses.append("the netlist holds no scan flop")
    if unchained:
        misses.append(f"{len(unchained)} scan flops lie on no chain, {unchained[0]} among them")
    other_flops = sorted(name for name, (master, _) in netlist.instances.items() if re.match(r"^DFF", master))
    if other_flops:
        misses.append(f"{len(other_flops)} flops are not scan flops, {other_flops[0]} among them")

    # LOCKUP CELLS
    for chain in chains:
        for lockup in chain["lockups"]:
            if not fnmatch.fnmatchcase(lockup["master"], args.lockup):
                misses.append(f"chain {chain['chain']}: lockup {lockup['name']} is a {lockup['master']}, "
                              f"not {args.lockup}")

    # BALANCE
    lengths = [chain["flops"] for chain in chains]
    longest, shortest = max(lengths), min(lengths)
    spread = 100.0 * (longest - shortest) / longest if longest else 100.0
    if spread > args.balance_pct:
        misses.append(f"chains range from {shortest} to {longest} flops, {spread:.2f} % apart, "
                      f"over {args.balance_pct} %")

    # SCAN ENABLE
    enable_misses = 0
    for name, (master, pins) in sorted(netlist.instances.items()):
        if SCAN_FLOP.match(master) or CLOCK_GATE.match(master):
            driver, inversions = trace.source(pins.get("SE"))
            if driver != ("", args.enable) or inversions % 2:
                enable_misses += 1
                if enable_misses <= 5:
                    misses.append(f"SE of {name} does not come from {args.enable}")
        if SCAN_FLOP.match(master):
            driver, _ = trace.source(pins.get("D"))
            if driver is None:
                misses.append(f"the functional input D of {name} is not driven")
    if enable_misses > 5:
        misses.append(f"and {enable_misses - 5} more SE pins")
    gates = sorted(name for name, (master, _) in netlist.instances.items() if CLOCK_GATE.match(master))
    tree = scan_enable_tree(trace, args.enable) if args.enable in netlist.ports else None
    if tree is None:
        misses.append(f"no port {args.enable}")

    # LINKS
    if places is not None:
        for chain in chains:
            points = []
            for element in chain["elements"]:
                if element["name"] not in places:
                    misses.append(f"chain {chain['chain']}: {element['name']} is not placed")
                    break
                points.append(places[element["name"]])
            links = [abs(b[0] - a[0]) + abs(b[1] - a[1]) for a, b in zip(points, points[1:])]
            chain["link_um"] = round(sum(links), 1)
            chain["mean_link_um"] = round(sum(links) / len(links), 2) if links else 0.0
            chain["longest_link_um"] = round(max(links), 1) if links else 0.0
            if chain["mean_link_um"] > args.max_mean_link_um:
                misses.append(f"chain {chain['chain']}: links average {chain['mean_link_um']} um, over "
                              f"{args.max_mean_link_um} um, so the chain does not follow the placement")

    # PRINT
    print(f"{'chain':>5} {'flops':>6} {'lockups':>8} {'inversions':>10} {'gate changes':>12} "
          f"{'link um':>8} {'mean um':>8} {'longest um':>10}  clock trees")
    for chain in chains:
        print(f"{chain['chain']:>5} {chain['flops']:>6} {len(chain['lockups']):>8} {chain['inversions']:>10} "
              f"{chain['branch_changes']:>12} {chain.get('link_um', '-'):>8} {chain.get('mean_link_um', '-'):>8} "
              f"{chain.get('longest_link_um', '-'):>10}  {', '.join(chain['roots'])}")
    print(f"scan flops {len(scan_flops)}, chained {len(chained) - sum(len(c['lockups']) for c in chains)}, "
          f"balance {spread:.2f} % (longest {longest}, shortest {shortest})")
    print(f"clock gates {len(gates)}, scan enable tree of {tree['repeaters'] if tree else 0} repeaters in "
          f"{tree['levels'] if tree else 0} levels, widest fanout {tree['widest_fanout'] if tree else 0}")
    for miss in misses[:30]:
        print(f"    {miss}")
    if len(misses) > 30:
        print(f"    and {len(misses) - 30} more")

    if args.json and not spoilt:
        summary = {"netlist": args.netlist, "scan_flops": len(scan_flops), "balance_pct": round(spread, 3),
                   "clock_gates": len(gates), "scan_enable_tree": tree, "misses": misses,
                   "chains": chains}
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
