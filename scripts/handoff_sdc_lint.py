#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

# Options of each command that the hand-off may use. A name ending in "="
# takes a value.
COMMANDS = {
    "set_units": "-time= -capacitance= -resistance= -voltage= -current= -power=",
    "create_clock": "-name= -period= -waveform= -add",
    "create_generated_clock": "-name= -source= -master_clock= -divide_by= -multiply_by= -duty_cycle= -edges= "
                              "-edge_shift= -invert -combinational -add",
    "set_clock_uncertainty": "-setup -hold -rise -fall -from= -to= -rise_from= -fall_from= -rise_to= -fall_to=",
    "set_clock_latency": "-source -early -late -min -max -rise -fall -clock=",
    "set_clock_transition": "-min -max -rise -fall",
    "set_propagated_clock": "",
    "set_clock_groups": "-name= -asynchronous -logically_exclusive -physically_exclusive -allow_paths -group=",
    "set_case_analysis": "",
    "set_disable_timing": "-from= -to=",
    "set_timing_derate": "-early -late -rise -fall -clock -data -cell_delay -cell_check -net_delay",
    "set_driving_cell": "-lib_cell= -library= -pin= -from_pin= -rise -fall -min -max -dont_scale -no_design_rule "
                        "-clock= -clock_fall -input_transition_rise= -input_transition_fall= -multiply_by=",
    "set_load": "-min -max -pin_load -wire_load -subtract_pin_load",
    "set_input_transition": "-min -max -rise -fall -clock= -clock_fall",
    "set_input_delay": "-clock= -reference_pin= -clock_fall -level_sensitive -rise -fall -min -max -add_delay "
                       "-network_latency_included -source_latency_included",
    "set_output_delay": "-clock= -reference_pin= -clock_fall -level_sensitive -rise -fall -min -max -add_delay "
                        "-network_latency_included -source_latency_included",
    "set_false_path": "-setup -hold -rise -fall -from= -to= -through= -rise_from= -fall_from= -rise_to= -fall_to= "
                      "-rise_through= -fall_through=",
    "set_multicycle_path": "-setup -hold -rise -fall -start -end -from= -to= -through= -rise_from= -fall_from= "
                           "-rise_to= -fall_to= -rise_through= -fall_through=",
    "set_max_delay": "-rise -fall -ignore_clock_latency -from= -to= -through= -rise_from= -fall_from= -rise_to= "
                     "-fall_to= -rise_through= -fall_through=",
    "set_min_delay": "-rise -fall -ignore_clock_latency -from= -to= -through= -rise_from= -fall_from= -rise_to= "
                     "-fall_to= -rise_through= -fall_through=",
    "set_max_transition": "-clock_path -data_path -rise -fall",
    "set_max_capacitance": "",
    "set_max_fanout": "",
}
QUERIES = ("get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells", "get_lib_pins")

# Inside braces Tcl substitutes nothing, so a name may hold $ and brackets
# there. Outside them only plain words pass.
TOKEN = re.compile(r"""
    \[(?P<query>\w+)\s+(\{(?P<names>[^{}\\]*)\}|(?P<name>[\w./:]+))\]   # [get_pins {a/b c/d}], [get_ports tck]
  | \{(?P<braced>[^{}\[\]\\$]*)\}                  # {Y}
  | (?P<word>[^\s\[\]{}$;"\\]+)                    # -clock, 270.0, 1
  | (?P<space>\s+)
""", re.VERBOSE)
NUMBER = re.compile(r"-?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$")


class LintError(Exception):
    pass


def logical_lines(text):
    start = None
    parts = []
    for number, line in enumerate(text.split("\n"), 1):
        if start is None:
            start = number
        if line.endswith("\\"):
            parts.append(line[:-1])
            continue
        parts.append(line)
        yield start, " ".join(parts).strip()
        start = None
        parts = []


def tokens(command):
    found = []
    at = 0
    while at < len(command):
        match = TOKEN.match(command, at)
        if not match:
            raise LintError(f"not plain SDC at '{command[at:at + 40]}'")
        at = match.end()
        if match.group("space"):
            continue
        if match.group("query"):
            if match.group("query") not in QUERIES:
                raise LintError(f"[{match.group('query')} ...] is not an object query")
            names = (match.group("names") or match.group("name") or "").split()
            if not names:
                raise LintError(f"[{match.group('query')}] names no object")
            if any(set(name) & set("*?") for name in names):
                raise LintError(f"[{match.group('query')} ...] holds a pattern, not resolved names")
            found.append(("query", match.group(0)))
        elif match.group("braced") is not None:
            found.append(("braced", match.group("braced")))
        else:
            found.append(("word", match.group("word")))
    return found


def check_command(command):
    words = tokens(command)
    kind, name = words[0]
    if kind != "word" or name not in COMMANDS:
        raise LintError(f"{name} is not a plain SDC command")
    options = {option.rstrip("="): option.endswith("=") for option in COMMANDS[name].split()}
    position = 1
    objects = 0
    while position < len(words):
        kind, value = words[position]
        position += 1
        if kind == "word" and value.startswith("-") and not NUMBER.match(value):
            if value not in options:
                raise LintError(f"{name} takes no option {value}")
            if options[value]:
                if position == len(words):
                    raise LintError(f"{name} {value} has no value")
                position += 1
            continue
        if kind == "query":
            objects += 1
        elif kind == "word" and NUMBER.match(value):
            continue
        else:
            raise LintError(f"{name} has a bare name '{value}' where a number or an object query must stand")
    if name in ("set_propagated_clock", "set_case_analysis", "set_load", "set_driving_cell", "set_input_delay",
                "set_output_delay") and objects == 0:
        raise LintError(f"{name} names no object")


def lint(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise LintError("missing or empty")
    with open(path) as data:
        text = data.read()
    commands = {}
    for line, command in logical_lines(text):
        if not command or command.startswith("#"):
            continue
        try:
            check_command(command)
        except LintError as error:
            raise LintError(f"line {line}: {error}") from error
        name = command.split()[0]
        commands[name] = commands.get(name, 0) + 1
    if not commands:
        raise LintError("holds no command")
    if commands.get("set_units") != 1:
        raise LintError("must set its units once")
    return commands


def main():
    parser = argparse.ArgumentParser(description="Hold the hand-off constraints to plain SDC.")
    parser.add_argument("sdc", nargs="+")
    parser.add_argument("--json", help="commands per file")
    args = parser.parse_args()

    figures = {"files": 0, "commands": 0}
    failed = 0
    for path in args.sdc:
        try:
            commands = lint(path)
        except LintError as error:
            print(f"handoff sdc lint: {path}: {error}")
            failed += 1
            continue
        count = sum(commands.values())
        figures["files"] += 1
        figures["commands"] += count
        figures[os.path.splitext(os.path.basename(path))[0]] = count
        print(f"handoff sdc lint: {path}: {count} commands, "
              + ", ".join(f"{name} {number}" for name, number in sorted(commands.items())))
    if failed:
        print(f"handoff sdc lint: {failed} of {len(args.sdc)} files are not plain SDC")
        return 1
    if args.json:
        with open(args.json, "w") as out:
            json.dump(figures, out, indent=2)
            out.write("\n")
    print(f"handoff sdc lint: {len(args.sdc)} files of plain SDC, {figures['commands']} commands")
    return 0


if __name__ == "__main__":
    sys.exit(main())
