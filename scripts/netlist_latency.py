#!/usr/bin/env python3
# ============================================================================
# netlist_latency.py : netlist dequeue latency against the planned figure
# ============================================================================

import argparse
import hashlib
import json
import os
import re
import signal
import subprocess
import sys
import time

from scan_shift import (ROOT, CheckError, cell_models, macro_models, need_file, need_tool,
                        netlist_masters)

BENCH_TOP = "kauri_qm_tb"
SOURCE = os.path.join(ROOT, "tb/kauri_qm_tb.sv")
PLANNED = re.compile(r"^\s*localparam\s+int\s+DEQUEUE_LATENCY\s*=\s*(\d+)\s*;", re.M)
FIGURE = re.compile(r"^FIGURE dequeue_latency_cycles (-?\d+)\s*$")

# Icarus cannot read the testbench (classes, unpacked structs, queues), so
# the netlist runs in Verilator. Its initial values are random, so a register
# that the reset misses gives a mismatch rather than a convenient zero.
VERILATOR_FLAGS = ["--main", "--exe", "--timing", "--x-assign", "unique", "--x-initial", "unique",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "--output-split-cfuncs", "2000",
                   "--output-groups", "96"]

# The model of 100,000 cells is about 230 MB of C++. Compiled in a few large
# groups at -Os, one compiler takes over 8 GB, so it is compiled in 96 groups
# at -O0, which needs about 1 GB per job. Verilator itself takes 3.5 GB. The
# latency test runs for a few thousand cycles only.
COMPILE_FLAGS = ["OPT_FAST=-O0", "OPT_SLOW=-O0", "OPT_GLOBAL=-O0"]


def run(command, log, limit):
    """Run a tool under a time limit, with its whole process group stopped at the limit."""
    with open(log, "w") as stream:
        process = subprocess.Popen(command, stdout=stream, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            status = process.wait(timeout=limit)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError(f"{os.path.basename(command[0])} stopped at the time limit of {limit} s, see {log}")
    if status != 0:
        with open(log) as stream:
            lines = stream.read().splitlines()
        shown = [line for line in lines if re.search(r"%Error|\berror\b", line, re.I)][:10] or lines[-10:]
        raise CheckError(f"{os.path.basename(command[0])} stopped with status {status}, see {log}\n  "
                         + "\n  ".join(shown))


# ----------------------------------------------------------------------------
# Planned figure
# ----------------------------------------------------------------------------

def planned_latency(source):
    with open(need_file(source)) as stream:
        figures = PLANNED.findall(stream.read())
    if len(figures) != 1:
        raise CheckError(f"{source} states {len(figures)} planned dequeue latencies, expected one "
                         f"line 'localparam int DEQUEUE_LATENCY = N;'")
    return int(figures[0])


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def write_netlist(odb, netlist, limit):
    """Netlist of the database without its tap, filler and decap cells."""
    need_file(odb)
    need_tool("openroad")
    os.makedirs(os.path.dirname(netlist), exist_ok=True)
    script = os.path.splitext(netlist)[0] + "_write.tcl"
    with open(script, "w") as stream:
        stream.write(f"read_db {{{odb}}}\n"
                     "set physical {}\n"
                     "foreach lib [[ord::get_db] getLibs] {\n"
                     "  foreach master [$lib getMasters] {\n"
                     "    if {[regexp {^(TAPCELL|FILLER|DECAP)\\w*_ASAP7_75t_\\w+$} [$master getName]]} {\n"
                     "      lappend physical [$master getName]\n"
                     "    }\n"
                     "  }\n"
                     "}\n"
                     f"write_verilog -remove_cells $physical {{{netlist}}}\n")
    run(["openroad", "-exit", "-no_splash", "-threads", "1", script],
        os.path.splitext(netlist)[0] + "_write.log", limit)
    need_file(netlist)


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def bench_sources():
    with open(need_file(os.path.join(ROOT, "design.json"))) as stream:
        bench = json.load(stream)["bench"]
    if bench["top"] != BENCH_TOP:
        raise CheckError(f"design.json names bench top {bench['top']}, expected {BENCH_TOP}")
    sources = [need_file(os.path.join(ROOT, path)) for path in bench["files"]]

    # functional mode only
    texts = {}
    for path in sources:
        with open(path) as stream:
            texts[path] = stream.read()
    tops = [path for path, text in texts.items() if re.search(rf"^\s*module\s+{BENCH_TOP}\b", text, re.M)]
    if len(tops) != 1:
        raise CheckError(f"the bench files of design.json hold {len(tops)} modules {BENCH_TOP}")
    if not re.search(r"\.scan_en\s*\(\s*1'b0\s*\)", texts[tops[0]]):
        raise CheckError(f"{tops[0]} does not hold scan_en low")
    return sources


def short_names(netlist, target):
    """A copy of the netlist with every escaped name replaced by a short one.

    The escaped register names of the flat netlist average 50 characters,
    and Verilator repeats them in every signal of every inlined cell. The
    copy has the same ports and the same connections.
    """
    with open(netlist) as stream:
        text = stream.read()
    header = text.split(";", 1)[0]
    if "\\" in header:
        raise CheckError(f"{netlist} has an escaped port name")
    prefix = "escaped_"
    if re.search(rf"\b{prefix}\d", text):
        raise CheckError(f"{netlist} already uses names that start with {prefix}")
    names = {}

    def rename(match):
        return names.setdefault(match.group(0), f"{prefix}{len(names)}")

    text = re.sub(r"\\\S+(?=\s)", rename, text)
    with open(target, "w") as stream:
        stream.write(text)
    return len(names)


def two_state(models):
    """The cell models with their X-only parts tied off.

    The notifier of each flop and latch is never driven, and the error flop
    of each flop changes only on an X clock or data. In a two-state
    simulator both are constant, yet every instance would add its own
    triggers, so they are replaced by constants.
    """
    with open(models) as stream:
        text = stream.read()
    text = re.sub(r"^(\s*)altos_\w+_err\s*\(\s*(\w+)\s*,[^;]*;", r"\1assign \2 = 1'b0;", text, flags=re.M)
    text = re.sub(r"^(\s*altos_\w+\s*\(\s*\w+\s*,\s*)notifier\b", r"\g<1>1'b0", text, flags=re.M)
    target = os.path.splitext(models)[0] + "_two_state.v"
    with open(target, "w") as stream:
        stream.write(text)
    return target


def inputs_digest(sources):
    digest = hashlib.sha256()
    version = subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout
    digest.update(" ".join([version, *VERILATOR_FLAGS, *COMPILE_FLAGS]).encode())
    for path in sources:
        with open(path, "rb") as stream:
            digest.update(hashlib.sha256(stream.read()).digest())
    return digest.hexdigest()


def build(netlist, models, out, jobs, limit):
    """The testbench executable, rebuilt unless every input and flag is unchanged."""
    need_tool("verilator")
    need_tool("make")
    sources = [*bench_sources(), netlist, models, *macro_models()]
    objects = os.path.join(out, "obj")
    executable = os.path.join(objects, BENCH_TOP)
    stamp = os.path.join(objects, "inputs.sha256")

    digest = inputs_digest(sources)
    if os.path.isfile(executable) and os.path.isfile(stamp):
        with open(stamp) as stream:
            if stream.read().strip() == digest:
                return executable, False

    for path in (executable, stamp):
        if os.path.exists(path):
            os.remove(path)
    run(["verilator", *VERILATOR_FLAGS, "-j", str(jobs), "--top-module", BENCH_TOP,
         "--Mdir", objects, "-o", BENCH_TOP, *sources],
        os.path.join(out, "verilate.log"), limit)
    run(["make", "-C", objects, "-f", f"V{BENCH_TOP}.mk", f"-j{jobs}", *COMPILE_FLAGS],
        os.path.join(out, "compile.log"), limit)
    need_file(executable)
    with open(stamp, "w") as stream:
        stream.write(digest + "\n")
    return executable, True


def simulate(executable, out, seed, limit):
    log = os.path.join(out, "simulate.log")
    run([executable, "+test=latency", f"+seed={seed}", "+verilator+rand+reset+2", f"+verilator+seed+{seed}"],
        log, limit)
    with open(log) as stream:
        return [line.rstrip() for line in stream]


def problems_of(lines, planned, log):
    """Everything that keeps the run from a pass, with the measured figure."""
    figures = [int(match.group(1)) for match in map(FIGURE.match, lines) if match]
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    failures = [line for line in lines if line.startswith("BENCH FAIL")]
    problems = []
    if failures:
        problems.append(f"testbench reports {len(failures)} failure lines, see {log}")
    elif not verdicts or verdicts[-1] != "BENCH PASS":
        problems.append(f"testbench ended without BENCH PASS, see {log}")
    if len(figures) != 1:
        problems.append(f"testbench gave {len(figures)} dequeue latency lines, expected one")
        return None, problems
    if figures[0] != planned:
        problems.append(f"measured latency {figures[0]} cycles differs from the planned {planned}")
    return figures[0], problems


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Dequeue latency of the netlist against the planned figure")
    parser.add_argument("--odb", default=os.path.join(ROOT, "build/flow/final/kauri_qm.odb"))
    parser.add_argument("--netlist", help="simulate this netlist in place of one written from --odb")
    parser.add_argument("--source", default=SOURCE, help="testbench file that holds the planned latency")
    parser.add_argument("--planned", type=int, help="planned latency in cycles, in place of the one in --source")
    parser.add_argument("--out", default=os.path.join(ROOT, "build/checks/netlist_latency"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--build-limit", type=int, default=5400, help="seconds for each build step")
    parser.add_argument("--run-limit", type=int, default=1800, help="seconds for the simulation")
    options = parser.parse_args()

    start = time.time()
    out = os.path.abspath(options.out)
    os.makedirs(out, exist_ok=True)
    try:
        if options.planned is not None:
            planned = options.planned
            source = "given"
        else:
            planned = planned_latency(os.path.abspath(options.source))
            source = os.path.relpath(os.path.abspath(options.source), ROOT)
        print(f"netlist_latency: planned dequeue latency {planned} cycles ({source})")

        if options.netlist:
            netlist = need_file(os.path.abspath(options.netlist))
        else:
            netlist = os.path.join(out, "kauri_qm.v")
            write_netlist(os.path.abspath(options.odb), netlist, options.build_limit)
            print(f"netlist_latency: netlist of {options.odb} written to {netlist}")
        masters = netlist_masters(netlist)
        if not masters:
            raise CheckError(f"{netlist} holds no ASAP7 cell")
        simulated = os.path.join(out, "kauri_qm_short_names.v")
        renamed = short_names(netlist, simulated)
        print(f"netlist_latency: {renamed} escaped names shortened in {simulated}")
        models = two_state(cell_models(masters, os.path.join(out, "cells.v")))

        executable, built = build(simulated, models, out, options.jobs, options.build_limit)
        if built:
            print(f"netlist_latency: testbench built on {simulated} in {time.time() - start:.0f} s")
        else:
            print(f"netlist_latency: testbench of an earlier run reused, its inputs are unchanged")
        log = os.path.join(out, "simulate.log")
        lines = simulate(executable, out, options.seed, options.run_limit)
    except CheckError as error:
        print(f"netlist_latency: FAIL {error}")
        return 1

    failures = [line for line in lines if line.startswith("BENCH FAIL")]
    shown = [line for line in lines if line.startswith(("FIGURE", "summary", "BENCH PASS"))]
    for line in failures[:5] + shown:
        print(f"netlist_latency: {line}")
    measured, problems = problems_of(lines, planned, log)
    for problem in problems:
        print(f"netlist_latency: {problem}")
    print(f"netlist_latency: measured {measured if measured is not None else 'nothing'}, planned {planned} cycles")
    print(f"netlist_latency: {'FAIL' if problems else 'PASS'} in {time.time() - start:.0f} s")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
