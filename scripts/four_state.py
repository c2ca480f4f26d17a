#!/usr/bin/env python3
# ============================================================================
# four_state.py : Icarus check for unknown control outputs
# ============================================================================

import argparse
import json
import os
import sys
import time

from scan_shift import (ROOT, CheckError, cell_models, macro_models, need_file, need_tool,
                        netlist_masters, run, write_netlist)

BENCH = "tests/cases/kauri_qm_four_state_tb.sv"

# The RTL instantiates the kit's clock gate, whose model comes from the kit.
RTL_CELLS = {"ICGx1_ASAP7_75t_R"}


def simulate(name, sources, models, out):
    os.makedirs(out, exist_ok=True)
    image = os.path.join(out, "four_state.vvp")
    run(["iverilog", "-g2012", "-o", image, "-s", "kauri_qm_four_state_tb",
         need_file(os.path.join(ROOT, BENCH)), *sources, models, *macro_models()],
        os.path.join(out, "compile.log"))
    log = os.path.join(out, "simulate.log")
    run(["vvp", "-n", image], log)
    with open(log) as stream:
        lines = [line.rstrip() for line in stream if line.startswith("FOUR STATE")]
    for line in lines:
        print(f"four_state: {name}: {line}")
    return bool(lines) and lines[-1] == "FOUR STATE PASS"


def rtl_sources(root):
    with open(need_file(os.path.join(root, "design.json"))) as stream:
        design = json.load(stream)
    return [need_file(os.path.join(root, path)) for path in design["files"]]


def check_rtl(root, out):
    models = cell_models(RTL_CELLS, os.path.join(out, "cells.v"))
    return simulate("rtl", rtl_sources(root), models, out)


def check_netlist(options, out):
    if options.netlist:
        netlist = need_file(os.path.abspath(options.netlist))
    else:
        netlist = os.path.join(out, "kauri_qm.v")
        write_netlist(os.path.abspath(options.odb), netlist)
        print(f"four_state: netlist of {options.odb} written to {netlist}")
    models = cell_models(netlist_masters(netlist), os.path.join(out, "cells.v"))
    return simulate("netlist", [netlist], models, out)


def main():
    parser = argparse.ArgumentParser(description="Icarus check for unknown control outputs")
    parser.add_argument("--odb", help="also check the netlist of this database")
    parser.add_argument("--netlist", help="also check this netlist")
    parser.add_argument("--no-rtl", action="store_true", help="check the netlist alone")
    parser.add_argument("--rtl-root", default=ROOT, help="folder of design.json and the RTL that it lists")
    parser.add_argument("--out", default=os.path.join(ROOT, "build/checks/four_state"))
    options = parser.parse_args()

    start = time.time()
    out = os.path.abspath(options.out)
    checks = []
    if not options.no_rtl:
        checks.append(("rtl", lambda: check_rtl(os.path.abspath(options.rtl_root), os.path.join(out, "rtl"))))
    if options.netlist or options.odb:
        checks.append(("netlist", lambda: check_netlist(options, os.path.join(out, "netlist"))))
    if not checks:
        print("four_state: FAIL nothing to check")
        return 1

    results = []
    for name, check in checks:
        try:
            need_tool("iverilog")
            need_tool("vvp")
            passed = check()
        except CheckError as error:
            print(f"four_state: {name}: FAIL {error}")
            passed = False
        results.append(f"{name} {'pass' if passed else 'fail'}")

    passed = all(result.endswith("pass") for result in results)
    print(f"four_state: {'PASS' if passed else 'FAIL'} ({', '.join(results)}) in {time.time() - start:.0f} s")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
