#!/usr/bin/env python3
"""Runs every run of a design's testbench in four-state simulation, on the RTL or on the netlists."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor


class InputError(Exception):
    pass


MODULE = re.compile(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)
KIT_CELL = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(?:L|R|SL))\s+[A-Za-z_][A-Za-z0-9_]*\s*\(", re.M)
PHYSICAL = re.compile(r"^\s*(?:FILLER|FILLERxp5|TAPCELL|DECAP)[A-Za-z0-9_]*\s+\S+\s*\(\s*\);\s*\n", re.M)
CLOCK_GATE = re.compile(r"^ICGx")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
VERDICT = re.compile(r"^BENCH (PASS|FAIL)\s*$")
ERROR = re.compile(r"^BENCH ERROR")
SIMULATOR_ERROR = re.compile(r"^(ERROR|FATAL):")


def read_text(path):
    try:
        return open(path).read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")


# DESIGN
def read_design(path):
    try:
        design = json.loads(read_text(path))
        bench = design["bench"]
        runs = bench["plusargs"]
        period = design["clocks"][0]["period_ns"]
        setup = (bench["top"], bench["files"], bench.get("inc") or [], design["files"], bench.get("timescale"))
    except (ValueError, KeyError, IndexError, TypeError) as error:
        raise InputError(f"{path} gives no bench top, files, plusargs or first clock: {error}")
    if not runs or not all(isinstance(run, str) and run.startswith("+") for run in runs):
        raise InputError(f"{path} lists no runs of plusargs")
    return setup, runs, period


# NETLISTS
# Physical cells (fill, taps, decaps) carry no function and only slow the
# build, so each netlist is copied without them.
def copy_netlist(source, work):
    text = read_text(source)
    modules = MODULE.findall(text)
    if len(modules) != 1:
        raise InputError(f"{source} must hold exactly one module, not {len(modules)}")
    kept = PHYSICAL.sub("", text)
    masters = set(INSTANCE.findall(kept)) - KEYWORDS
    target = os.path.join(work, os.path.basename(source))
    with open(target, "w") as out:
        out.write(kept)
    return target, modules[0], masters


def write_wrappers(path, missing):
    """Wraps every clock gate without a model around the gate model."""
    others = sorted(master for master in missing if not CLOCK_GATE.match(master))
    if others:
        raise InputError(f"no simulation model of {', '.join(others)}")
    lines = []
    for master in sorted(missing):
        lines += [f"module {master} (input CLK, input ENA, input SE, output GCLK);",
                  "  clock_gate_model gate (.clock(CLK), .enable(ENA), .test_enable(SE), .gated_clock(GCLK));",
                  "endmodule"]
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


# A spoilt run holds one output of the design unknown from the start, and
# must then fail.
def write_spoil(path, bench_top, output):
    with open(path, "w") as out:
        out.write(f"module bench_xsim_spoil;\n  initial force {bench_top}.dut.{output} = 'x;\nendmodule\n")


# RUNS
def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def read_log(path):
    verdicts = []
    errors = 0
    unknown = 0
    simulator_errors = []
    for line in open(path, errors="replace"):
        line = line.rstrip("\n")
        match = VERDICT.match(line)
        if match:
            verdicts.append(match.group(1))
        elif ERROR.match(line):
            errors += 1
            unknown += "unknown" in line
        elif SIMULATOR_ERROR.match(line):
            simulator_errors.append(line)
    return verdicts, errors, unknown, simulator_errors


def run_one(command, log_path, timeout):
    start = time.monotonic()
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return None, time.monotonic() - start
        except OSError as error:
            raise InputError(f"cannot run {command[0]}: {error}")
    return status, time.monotonic() - start


def main():
    parser = argparse.ArgumentParser(
        description=__doc__,
        epilog="A run passes when the simulator exits 0 and the bench ends in BENCH PASS with no BENCH ERROR. "
               "Exits 1 if any run fails, 2 if the runs cannot be set up, started, finished in time or read. "
               "With --force-x the exit is 0 only if every run then fails.")
    parser.add_argument("--design", required=True, help="the design's JSON description, for the bench and its runs")
    parser.add_argument("--rtl", action="store_true", help="simulate the RTL that the description lists")
    parser.add_argument("--netlist", help="the top's netlist, instead of the RTL")
    parser.add_argument("--block-netlist", action="append", default=[], help="netlists of hardened blocks")
    parser.add_argument("--package", action="append", default=[], help="RTL packages that the bench imports")
    parser.add_argument("--model", action="append", default=[], help="models of the macros and the clock gate")
    parser.add_argument("--cell-models", required=True, help="delay-free models of the kit's cells")
    parser.add_argument("--simulator", required=True,
                        help="four-state simulator command, with {filelist}, {cell_models}, {top} and {seed}")
    parser.add_argument("--run", action="append", default=[], help="only the runs of these names")
    parser.add_argument("--force-x", metavar="OUTPUT", help="hold this output of the design unknown")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=float, default=1800)
    args = parser.parse_args()

    try:
        if args.rtl == bool(args.netlist):
            raise InputError("give either --rtl or --netlist")
        (bench_top, bench_files, bench_inc, rtl_files, timescale), runs, period = read_design(args.design)
        if args.run:
            unknown_runs = sorted(set(args.run) - {run_name(run) for run in runs})
            if unknown_runs:
                raise InputError(f"no run named {', '.join(unknown_runs)} in {args.design}")
            runs = [run for run in runs if run_name(run) in args.run]
        os.makedirs(args.work, exist_ok=True)
        for path in bench_files + args.model + args.package + args.block_netlist + [args.cell_models]:
            if not os.path.isfile(path):
                raise InputError(f"missing input {path}")

        # FILES
        # Kit cells without a model are clock gates, in the RTL's wrappers and
        # in the netlists alike.
        includes = list(bench_inc)
        masters = set()
        defined = set(MODULE.findall(read_text(args.cell_models)))
        for path in args.model:
            defined.update(MODULE.findall(read_text(path)))
        if args.rtl:
            design_files = list(rtl_files)
            includes += sorted({os.path.dirname(path) or "." for path in rtl_files})
            for path in rtl_files:
                masters.update(KIT_CELL.findall(read_text(path)))
            mode = "RTL"
        else:
            design_files = []
            for path in args.block_netlist + [args.netlist]:
                copy, module, used = copy_netlist(path, args.work)
                design_files.append(copy)
                defined.add(module)
                masters |= used
            design_files = args.package + design_files
            mode = "netlist"
        wrappers = os.path.join(args.work, "cell_wrappers.v")
        write_wrappers(wrappers, masters - defined)
        design_files.append(wrappers)
        top = bench_top
        extra = []
        if args.force_x:
            spoil = os.path.join(args.work, "spoil.sv")
            write_spoil(spoil, bench_top, args.force_x)
            extra = [spoil]
            top = f"{bench_top} --top bench_xsim_spoil"
        filelist = os.path.join(args.work, "files.f")
        with open(filelist, "w") as out:
            if timescale:
                out.write(f"--timescale {timescale}\n")
            for include in includes:
                out.write(f"-I {os.path.abspath(include)}\n")
            for path in design_files + bench_files + args.model + extra:
                out.write(os.path.abspath(path) + "\n")
        print(f"bench xsim: {bench_top} on the {mode}, {len(runs)} runs, {len(design_files)} design files")

        # RUNS
        jobs = []
        for run in runs:
            command = shlex.split(args.simulator.format(filelist=filelist, cell_models=os.path.abspath(args.cell_models),
                                                        top=top, seed=args.seed))
            command += run.split() + [f"+period_ns={period}"]
            jobs.append((run_name(run), command, os.path.join(args.work, f"{run_name(run)}.log")))
        with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
            outcomes = list(pool.map(lambda job: run_one(job[1], job[2], args.timeout), jobs))
    except InputError as error:
        print(f"ERROR bench xsim: {error}")
        return 2

    # CHECK
    failed = []
    broken = []
    print(f"{'run':<24} {'result':<6} {'errors':>6} {'unknown':>7} {'wall s':>7}")
    for (name, _command, log_path), (status, wall) in zip(jobs, outcomes):
        if status is None:
            broken.append(f"{name} ran past {args.timeout:.0f} s, see {log_path}")
            continue
        verdicts, errors, unknown, simulator_errors = read_log(log_path)
        if not verdicts:
            broken.append(f"{name} ended without a bench verdict (exit {status}), see {log_path}")
            continue
        passed = status == 0 and verdicts[-1] == "PASS" and errors == 0 and not simulator_errors
        print(f"{name:<24} {'pass' if passed else 'FAIL':<6} {errors:>6} {unknown:>7} {wall:>7.1f}")
        for line in simulator_errors[:3]:
            print(f"    {line}")
        if not passed:
            failed.append(name)
    if broken:
        for line in broken:
            print(f"ERROR bench xsim: {line}")
        return 2
    if args.force_x:
        caught = len(failed) == len(jobs)
        print(f"bench xsim: {args.force_x} held unknown, {len(failed)} of {len(jobs)} runs fail, "
              f"{'caught' if caught else 'NOT caught'}")
        return 0 if caught else 1
    print(f"bench xsim: {mode}: {len(jobs) - len(failed)} of {len(jobs)} runs pass"
          + (f", failed: {', '.join(failed)}" if failed else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
