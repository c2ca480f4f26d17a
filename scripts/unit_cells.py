#!/usr/bin/env python3
# ============================================================================
# unit_cells.py : cells and flops of each unit of a netlist
# ============================================================================

import argparse
import gzip
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

# Top-level instances, with arrays counted as one unit
UNITS = [
    (r"^port\[\d+\]\.u_port$", "Command ports (x8)"),
    (r"^u_arbiter$", "Command arbiter"),
    (r"^u_sched$", "Schedulers and link store"),
    (r"^u_qd$", "Queue-descriptor pipeline"),
    (r"^u_store$", "Frame-descriptor store"),
    (r"^u_congestion$", "Congestion groups"),
    (r"^channel\[\d+\]\.u_chan_out$", "Channel outputs (x8)"),
    (r"^u_rsp_out$", "Response output"),
    (r"^u_reset$", "Reset retiming"),
]

# Output ports, for the inverters that turn the QN of a port register
PORTS = [
    (r"^cmd\d_ready$", "Command ports (x8)"),
    (r"^chan\d_(valid|data\[\d+\])$", "Channel outputs (x8)"),
    (r"^rsp_(valid|data\[\d+\])$", "Response output"),
    (r"^scan_out\[\d+\]$", "Scan outputs"),
]


def stop(message):
    sys.exit(f"unit cells: {message}")


def read_liberty(paths):
    outputs = {}
    areas = {}
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        cell = None
        pin = None
        with opener(path, "rt") as library:
            for line in library:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    outputs.setdefault(cell, set())
                    pin = None
                    continue
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(2)
                    continue
                match = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
                if match and cell and pin is None:
                    areas[cell] = float(match.group(1))
                    continue
                if pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                    outputs[cell].add(pin)
    return outputs, areas


def read_netlist(path, top):
    text = path.read_text()
    module = re.search(rf"^module\s+{re.escape(top)}\b.*?^endmodule", text, re.MULTILINE | re.DOTALL)
    if not module:
        stop(f"{path} has no module {top}")
    instances = []
    pattern = re.compile(r"^\s+(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
    for match in pattern.finditer(module.group(0)):
        cell, name, body = match.groups()
        if cell in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        pins = {}
        for pin, nets in re.findall(r"\.(\w+)\s*\((.*?)\)\s*(?:,|$)", body, re.DOTALL):
            pins[pin] = [net for net in re.split(r"[{},\s]+", nets) if net and not re.match(r"^\d+'[bh]", net)]
        instances.append((cell, name.lstrip("\\"), pins))
    if not instances:
        stop(f"no instance found in module {top} of {path}")
    return instances


def unit_of(name):
    if "/" not in name:
        return None
    head = name.split("/")[0]
    for pattern, label in UNITS:
        if re.match(pattern, head):
            return label
    return f"other ({head})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, type=Path, help="synthesized netlist, e.g. build/flow/synth/kauri_qm.v")
    parser.add_argument("--liberty", required=True, nargs="+", type=Path)
    parser.add_argument("--top", default="kauri_qm")
    args = parser.parse_args()
    for path in [args.netlist, *args.liberty]:
        if not path.is_file():
            stop(f"no file at {path}")

    outputs, areas = read_liberty(args.liberty)
    instances = read_netlist(args.netlist, args.top)
    unknown = sorted({cell for cell, name, pins in instances if cell not in outputs})
    if unknown:
        stop(f"no Liberty cell for {', '.join(unknown[:5])}")

    # Driver of every net
    driver = {}
    for index, (cell, name, pins) in enumerate(instances):
        for pin, nets in pins.items():
            if pin in outputs[cell]:
                for net in nets:
                    driver[net] = index

    # Named instances (registers, clock gates, macros) belong to their unit.
    # Every other cell belongs to the units whose named instances it feeds,
    # found by walking back from their inputs through unnamed cells.
    owners = defaultdict(set)
    named = {}
    for index, (cell, name, pins) in enumerate(instances):
        unit = unit_of(name)
        if unit is None:
            continue
        named[index] = unit
        owners[index].add(unit)
    sinks = [(unit, [net for pin, nets in instances[index][2].items() if pin not in outputs[instances[index][0]]
                     for net in nets]) for index, unit in named.items()]
    for net in driver:
        for pattern, label in PORTS:
            if re.match(pattern, net):
                sinks.append((label, [net]))
    for unit, nets in sinks:
        stack = [driver[net] for net in nets if net in driver]
        while stack:
            source = stack.pop()
            if source in named or unit in owners[source]:
                continue
            owners[source].add(unit)
            source_cell, source_name, source_pins = instances[source]
            stack.extend(driver[net] for pin, nets in source_pins.items() if pin not in outputs[source_cell]
                         for net in nets if net in driver)

    flop = re.compile(r"^(DFF|SDF)")
    table = defaultdict(Counter)
    for index, (cell, name, pins) in enumerate(instances):
        units = owners.get(index, set())
        unit = next(iter(units)) if len(units) == 1 else ("Feeding several units" if units else "Feeding no register")
        row = table[unit]
        row["cells"] += 1
        if cell.startswith("fake"):
            row["macros"] += 1
            continue
        row["area"] += areas.get(cell, 0.0)
        if flop.match(cell):
            row["flops"] += 1
        elif cell.startswith("ICG"):
            row["gates"] += 1
        else:
            row["logic"] += 1

    leftovers = ["Feeding several units", "Feeding no register"]
    order = [label for pattern, label in UNITS] + [label for pattern, label in PORTS if label not in dict(UNITS).values()]
    order += sorted(set(table) - set(order) - set(leftovers)) + leftovers
    total = Counter()
    print(f"{'Unit':<30}{'Cells':>9}{'Flops':>8}{'Logic':>8}{'Gates':>7}{'Macros':>8}{'Cell area (um2)':>17}")
    for unit in order:
        if unit not in table:
            continue
        row = table[unit]
        total.update(row)
        print(f"{unit:<30}{row['cells']:>9,}{row['flops']:>8,}{row['logic']:>8,}{row['gates']:>7}{row['macros']:>8}"
              f"{row['area']:>17,.1f}")
    print(f"{'Total':<30}{total['cells']:>9,}{total['flops']:>8,}{total['logic']:>8,}{total['gates']:>7}"
          f"{total['macros']:>8}{total['area']:>17,.1f}")


if __name__ == "__main__":
    main()
