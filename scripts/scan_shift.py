#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : shift simulation through every scan chain
# ============================================================================

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT_MODELS = os.path.join(FLOW_HOME, "platforms/asap7/verilog/stdcell")
MACRO_MODELS = os.path.join(ROOT, "tb/macros")
CHAINS = 8

# Flops get a clock-to-Q delay in their models. Zero-delay flops behind a
# deeper branch of the clock tree would otherwise take the new value of
# their neighbours.
FLOP_DELAY_NS = 0.02

# Cells without logic, which the netlist writes with no connections
PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")


class CheckError(Exception):
    pass


def need_file(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing file {path}")
    return path


def need_tool(name):
    if shutil.which(name) is None:
        raise CheckError(f"missing tool {name}")
    return name


def run(command, log):
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        with open(log) as stream:
            lines = stream.read().splitlines()
        shown = [line for line in lines if re.search(r"\berror\b", line, re.I)][:10] or lines[-10:]
        raise CheckError(f"{os.path.basename(command[0])} stopped with status {result.returncode}, "
                         f"see {log}\n  " + "\n  ".join(shown))


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def write_netlist(odb, netlist):
    need_file(odb)
    need_tool("openroad")
    os.makedirs(os.path.dirname(netlist), exist_ok=True)
    script = os.path.splitext(netlist)[0] + "_write.tcl"
    with open(script, "w") as stream:
        stream.write(f"read_db {{{odb}}}\nwrite_verilog {{{netlist}}}\n")
    run(["openroad", "-exit", "-no_splash", "-threads", "1", script],
        os.path.splitext(netlist)[0] + "_write.log")
    need_file(netlist)


def netlist_masters(netlist):
    masters = set()
    pattern = re.compile(r"^\s*(\w+_ASAP7_75t_\w+)\s")
    with open(netlist) as stream:
        for line in stream:
            match = pattern.match(line)
            if match:
                masters.add(match.group(1))
    return masters


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

def kit_modules():
    files = sorted(glob.glob(os.path.join(KIT_MODELS, "asap7sc7p5t_*_RVT_*.v")))
    if not files:
        raise CheckError(f"no RVT cell models in {KIT_MODELS}")
    texts = []
    names = set()
    for path in files:
        with open(path) as stream:
            text = stream.read()
        texts.append((os.path.basename(path), simplified(text)))
        names.update(re.findall(r"^module\s+(\w+_ASAP7_75t_R)\b", text, re.M))
    return texts, names


def simplified(text):
    """The kit's models without timing, with a delay on each flop and latch output.

    Timing checks and their delayed copies of the inputs are dropped, which
    cuts the simulation time by a third.
    """
    def module(match):
        body = re.sub(r"// Timing.*?endspecify", "", match.group(0), flags=re.S)
        body = re.sub(r"\bdelayed_(\w+)", r"\1", body)
        if "altos_dff" in body or ("altos_latch" in body and "GCLK" not in body):
            body = re.sub(r"\bbuf\s*\(\s*(QN?)\s*,", rf"buf #({FLOP_DELAY_NS}) (\1,", body)
        return body
    return re.sub(r"^module\b.*?^endmodule\b", module, text, flags=re.M | re.S)


def cell_models(masters, target):
    """One file of models for the cells that the netlist uses.

    The kit ships models of its RVT cells only. The LVT and SLVT cells share
    their logic, so each flavour gets a renamed copy.
    """
    texts, known = kit_modules()
    flavours = set()
    physical = set()
    missing = []
    for master in sorted(masters):
        base, flavour = re.match(r"^(\w+_ASAP7_75t_)(\w+)$", master).groups()
        if base + "R" in known:
            flavours.add(flavour)
        elif PHYSICAL_CELLS.match(master):
            physical.add(master)
        else:
            missing.append(master)
    if missing:
        raise CheckError("no model for " + " ".join(missing))

    os.makedirs(os.path.dirname(target), exist_ok=True)
    with open(target, "w") as stream:
        for flavour in sorted(flavours):
            for name, text in texts:
                if flavour != "R":
                    text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
                stream.write(f"// {name}, flavour {flavour}\n{text}\n")
        for master in sorted(physical):
            stream.write(f"module {master};\nendmodule\n")
    return target


def model_outputs(files):
    """Output pins of every module in the given model files."""
    outputs = {}
    for path in files:
        with open(path) as stream:
            text = stream.read()
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.M | re.S):
            pins = set()
            for declaration in re.findall(r"\boutput\b([^;)]*)", match.group(2)):
                declaration = re.sub(r"\[[^\]]*\]|\b(reg|wire|logic)\b", " ", declaration)
                pins.update(re.findall(r"\w+", declaration.split("input")[0]))
            outputs[match.group(1)] = pins
    return outputs


def macro_models():
    files = sorted(glob.glob(os.path.join(MACRO_MODELS, "*.v")))
    if not files:
        raise CheckError(f"no macro models in {MACRO_MODELS}")
    return files


# ----------------------------------------------------------------------------
# Shift cone
# ----------------------------------------------------------------------------

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*;$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()]*?)\s*\)")


def statements(text):
    """Statements of a flat netlist, split at semicolons outside escaped names."""
    current = []
    for token in re.finditer(r"\\\S+\s|;|[^\\;]+|\\", text):
        if token.group(0) == ";":
            yield "".join(current) + ";"
            current = []
        else:
            current.append(token.group(0))
    if "".join(current).strip():
        yield "".join(current)


def shift_cone(netlist, target, outputs):
    """The part of the netlist that decides the scan outputs in shift mode.

    Starting from the scan_out ports, the walk follows every input of a
    combinational cell, a clock gate or a macro, but only SI, SE and CLK of a
    scan flop. With SE high, D cannot reach the chain, so the D cones are left
    out. A flop whose SE is not high reads an undriven D and shows unknown.
    """
    with open(netlist) as stream:
        text = stream.read()
    head, separator, body = text.partition(";")
    instances = []
    others = []
    for statement in statements(body):
        match = INSTANCE.match(statement)
        if match and match.group(1) in outputs:
            master, name, pins = match.groups()
            instances.append((master, statement, dict(CONNECTION.findall(pins))))
        elif match and match.group(1) not in ("input", "output", "wire", "inout", "assign"):
            raise CheckError(f"no model for {match.group(1)}")
        else:
            others.append(statement)

    driver = {}
    for index, (master, statement, pins) in enumerate(instances):
        for pin in outputs[master] & pins.keys():
            driver[pins[pin].strip()] = index
    aliases = {}
    for statement in others:
        match = re.match(r"^\s*assign\s+(\\\S+|[^=\s]+)\s*=\s*(.*?)\s*;$", statement, re.S)
        if match:
            aliases[match.group(1)] = match.group(2)

    kept = set()
    pending = [f"scan_out[{chain}]" for chain in range(CHAINS)]
    while pending:
        net = pending.pop()
        if net in aliases:
            pending.append(aliases.pop(net))
            continue
        index = driver.get(net)
        if index is None or index in kept:
            continue
        kept.add(index)
        master, statement, pins = instances[index]
        followed = pins.keys() - outputs[master]
        if {"SI", "SE"} <= pins.keys():
            followed = {"SI", "SE", "CLK"}
        pending.extend(pins[pin].strip() for pin in followed if pin in pins)

    with open(target, "w") as stream:
        stream.write(head + separator)
        for statement in others:
            if statement.strip() != "endmodule":
                stream.write(statement)
        for index in sorted(kept):
            stream.write(instances[index][1])
        stream.write("\nendmodule\n")
    flops = sum(1 for master, statement, pins in instances if re.match(r"^(SDF|DFF)", master))
    cone_flops = sum(1 for index in kept if re.match(r"^(SDF|DFF)", instances[index][0]))
    return len(instances), len(kept), flops, cone_flops


# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

def chain_lengths(report):
    lengths = [0] * CHAINS
    with open(need_file(report)) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 3 or not fields[0].isdigit() or int(fields[0]) >= CHAINS:
                raise CheckError(f"{report}:{number}: unreadable line")
            lengths[int(fields[0])] += 1
    for chain, length in enumerate(lengths):
        if length == 0:
            raise CheckError(f"{report} lists no flop in chain {chain}")
    return lengths


# ----------------------------------------------------------------------------
# Shift simulation
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Shift simulation through every scan chain")
    parser.add_argument("--odb", default=os.path.join(ROOT, "build/flow/place/kauri_qm.odb"))
    parser.add_argument("--netlist", help="simulate this netlist in place of one written from --odb")
    parser.add_argument("--chains", default=os.path.join(ROOT, "build/flow/stitch/scan_chains.txt"))
    parser.add_argument("--out", default=os.path.join(ROOT, "build/checks/scan_shift"))
    parser.add_argument("--full", action="store_true", help="simulate the whole netlist, not its shift cone")
    options = parser.parse_args()

    start = time.time()
    out = os.path.abspath(options.out)
    os.makedirs(out, exist_ok=True)
    try:
        need_tool("iverilog")
        need_tool("vvp")
        bench = need_file(os.path.join(ROOT, "tests/cases/kauri_qm_scan_shift_tb.sv"))
        lengths = chain_lengths(options.chains)

        if options.netlist:
            netlist = need_file(os.path.abspath(options.netlist))
        else:
            netlist = os.path.join(out, "kauri_qm.v")
            write_netlist(os.path.abspath(options.odb), netlist)
            print(f"scan_shift: netlist of {options.odb} written to {netlist}")

        models = cell_models(netlist_masters(netlist), os.path.join(out, "cells.v"))
        macros = macro_models()
        outputs = model_outputs([models] + macros)
        cone = os.path.join(out, "kauri_qm_shift_cone.v")
        cells, kept, flops, cone_flops = shift_cone(netlist, cone, outputs)
        print(f"scan_shift: {cells} cells, {flops} flops; shift cone {kept} cells, {cone_flops} flops")
        problems = []
        if flops != sum(lengths):
            problems.append(f"{flops} flops in the netlist, {sum(lengths)} in {options.chains}")
        if cone_flops != flops:
            problems.append(f"{flops - cone_flops} flops reach no scan output")

        image = os.path.join(out, "scan_shift.vvp")
        run(["iverilog", "-g2012", "-o", image, "-s", "kauri_qm_scan_shift_tb",
             bench, netlist if options.full else cone, models, *macros],
            os.path.join(out, "compile.log"))

        log = os.path.join(out, "simulate.log")
        run(["vvp", "-n", image] + [f"+length{chain}={length}" for chain, length in enumerate(lengths)],
            log)
        with open(log) as stream:
            lines = [line.rstrip() for line in stream if line.startswith("SCAN")]
    except CheckError as error:
        print(f"scan_shift: FAIL {error}")
        return 1

    for line in lines:
        print(f"scan_shift: {line}")
    for problem in problems:
        print(f"scan_shift: {problem}")
    chains = [line for line in lines if line.startswith("SCAN chain") and " length " in line]
    passed = len(chains) == CHAINS and lines[-1].startswith("SCAN PASS") and not problems
    print(f"scan_shift: {'PASS' if passed else 'FAIL'} in {time.time() - start:.0f} s")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
