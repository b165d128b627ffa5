import re

SPARE = re.compile(r"^spare_[^./]*$")


def is_tie(master):
    return master.startswith("TIELO")


# SPARE CELLS
# A spare is set apart from the design's own figures only while it is
# unused. Its name starts with spare_ at the top of the level, every input
# sits on a net that one spare tie cell drives and that reaches no port, and
# its outputs are open (a tie's may feed spare inputs). A spare_ cell that
# fails any of these counts as design and is named with the reason, so a
# spare that lost its tie or was wired in by an ECO is never hidden.
def classify(masters, pins, nets, port_text="a port"):
    """Unused spares, and the spare_ cells in use with the reason.

    masters maps every instance to its master. pins maps each spare_ instance
    to its signal pins as (pin, direction, net) in the master's pin order, net
    None where the pin is open. nets maps each net on those pins to its members
    as (instance, pin, direction), where a port is a member with instance None
    and its name as the pin. port_text names a port in a reason ({port}).
    """
    def tie_net(net):
        members = nets.get(net, [])
        drivers = [owner for owner, _, direction in members if owner is not None and direction == "OUTPUT"]
        return (len(drivers) == 1 and all(owner is not None for owner, _, _ in members)
                and SPARE.match(drivers[0]) and is_tie(masters[drivers[0]]))

    def load_name(owner, pin):
        return port_text.format(port=pin) if owner is None else owner

    spares = set()
    in_use = {}
    for name, connections in pins.items():
        if not SPARE.match(name):
            continue
        tie = is_tie(masters[name])
        reason = None
        for pin, direction, net in connections:
            if direction == "INPUT" and (net is None or not tie_net(net)):
                reason = f"input {pin} is not on a spare tie"
            elif direction == "OUTPUT" and net is not None:
                loads = [(owner, load) for owner, load, kind in nets.get(net, []) if owner != name and
                         (not tie or owner is None or not SPARE.match(owner) or kind != "INPUT")]
                if loads:
                    reason = f"output {pin} drives {load_name(*loads[0])}"
            if reason:
                break
        if reason:
            in_use[name] = reason
        else:
            spares.add(name)
    return spares, in_use
