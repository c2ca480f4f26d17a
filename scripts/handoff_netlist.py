#!/usr/bin/env python3
# ============================================================================
# handoff_netlist.py : hand-off netlist read back by Yosys
# ============================================================================

import argparse
import re
import subprocess
import sys
from pathlib import Path

MACROS = {"fakeram_256x64": 16, "fakeram_256x128": 4, "fakeregfile_128x64": 2, "fakeram_32x46": 1}


def lef_pins(path, design):
    pins = {}
    inside = False
    name = None
    for line in path.read_text().splitlines():
        words = line.split()
        if words[:2] == ["MACRO", design]:
            inside = True
        elif inside and words[:2] == ["END", design]:
            inside = False
        elif inside and words[:1] == ["PIN"]:
            name = words[1]
        elif inside and name and words[:1] == ["DIRECTION"]:
            pins[name] = words[1].lower()
        elif inside and name and words[:1] == ["USE"] and words[1] in ("POWER", "GROUND"):
            pins.pop(name, None)
            name = None
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--lef", required=True, type=Path)
    parser.add_argument("--liberty", required=True, nargs="+", type=Path)
    parser.add_argument("--design", default="kauri_qm")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    for path in [args.netlist, args.lef, *args.liberty]:
        if not path.is_file():
            sys.exit(f"handoff netlist: no file at {path}")
    args.out.mkdir(parents=True, exist_ok=True)
    ports_file = args.out / "ports.txt"
    stat_file = args.out / "stat.txt"
    for stale in (ports_file, stat_file):
        stale.unlink(missing_ok=True)

    # Cells are black boxes from their Liberty, so an unknown cell stops
    # the hierarchy check.
    script = [f"read_liberty -lib {path}" for path in args.liberty]
    script += [
        f"read_verilog {args.netlist}",
        f"hierarchy -check -top {args.design}",
        f"tee -q -o {ports_file} portlist {args.design}",
        f"tee -q -o {stat_file} stat",
    ]
    run = subprocess.run(["yosys", "-q", "-p", "; ".join(script)], capture_output=True, text=True)
    (args.out / "yosys.log").write_text(run.stdout + run.stderr)
    if run.returncode != 0 or not ports_file.is_file() or not stat_file.is_file():
        tail = (run.stdout + run.stderr).strip().splitlines()[-3:]
        print("\n".join(tail))
        sys.exit(f"handoff netlist: FAIL (Yosys stopped, exit {run.returncode})")

    failures = []

    # Ports against the abstract
    netlist_ports = {}
    for line in ports_file.read_text().splitlines():
        match = re.match(r"^(input|output|inout) \[(\d+):(\d+)\] (\S+)$", line.strip())
        if not match:
            if line.strip() and not line.startswith("module"):
                failures.append(f"unparsed port line '{line.strip()}'")
            continue
        direction, high, low, name = match.groups()
        high, low = int(high), int(low)
        if high == 0 and low == 0:
            netlist_ports[name] = direction
        else:
            for bit in range(min(high, low), max(high, low) + 1):
                netlist_ports[f"{name}[{bit}]"] = direction
    abstract_ports = lef_pins(args.lef, args.design)
    if not abstract_ports:
        failures.append(f"the abstract {args.lef} lists no signal pin")
    for name in sorted(set(abstract_ports) - set(netlist_ports)):
        failures.append(f"the netlist has no port {name}")
    for name in sorted(set(netlist_ports) - set(abstract_ports)):
        failures.append(f"the netlist has a port {name} that the abstract does not")
    for name in sorted(set(netlist_ports) & set(abstract_ports)):
        if netlist_ports[name] != abstract_ports[name]:
            failures.append(f"port {name} is {netlist_ports[name]} in the netlist, {abstract_ports[name]} in the abstract")

    # Macros and cell count
    stat = stat_file.read_text()
    cells = re.search(r"^\s*(\d+)\s+cells\s*$", stat, re.MULTILINE)
    if not cells:
        failures.append("Yosys printed no cell count")
    for macro, count in MACROS.items():
        found = re.search(rf"^\s*(\d+)\s+{macro}\s*$", stat, re.MULTILINE)
        if not found or int(found.group(1)) != count:
            failures.append(f"{found.group(1) if found else 0} instances of {macro}, not {count}")

    for failure in failures:
        print(f"handoff netlist: {failure}")
    if failures:
        sys.exit(f"handoff netlist: FAIL ({len(failures)} faults)")
    print(f"handoff netlist: {len(netlist_ports)} ports, {cells.group(1)} cells, 23 macros")
    print("handoff netlist: PASS")


if __name__ == "__main__":
    main()
