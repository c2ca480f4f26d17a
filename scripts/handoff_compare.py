#!/usr/bin/env python3
# ============================================================================
# handoff_compare.py : timing model against the block, by port group
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

GROUPS = [
    ("cmd inputs", r"^cmd\d_(valid|data\[\d+\])$"),
    ("cmd outputs", r"^cmd\d_ready$"),
    ("chan inputs", r"^chan\d_ready$"),
    ("chan outputs", r"^chan\d_(valid|data\[\d+\])$"),
    ("rsp inputs", r"^rsp_ready$"),
    ("rsp outputs", r"^rsp_(valid|data\[\d+\])$"),
    ("rst_n", r"^rst_n$"),
    ("scan_en", r"^scan_en$"),
    ("scan_in", r"^scan_in\[\d+\]$"),
    ("scan_out", r"^scan_out\[\d+\]$"),
]


def read_limits(path):
    text = path.read_text()
    limits = {}
    for check in ("setup", "hold"):
        match = re.search(rf"^Model {check} optimism\s+(\d+(?:\.\d+)?)\s*$", text, re.MULTILINE)
        if not match:
            sys.exit(f"handoff compare: {path} states no limit 'Model {check} optimism'")
        limits[check] = float(match.group(1))
    return limits


def read_times(path):
    if not path.is_file():
        sys.exit(f"handoff compare: no port times at {path}")
    times = {}
    lines = [line for line in path.read_text().splitlines() if not line.startswith("#")]
    columns = ["port", "direction", "late", "early", "late_clock", "early_clock"]
    if not lines or lines[0].split("\t") != columns:
        sys.exit(f"handoff compare: {path} has no header")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(columns):
            sys.exit(f"handoff compare: unparsed line '{line}' in {path}")
        port, direction, *values = fields
        times[port] = (direction, *[None if value == "none" else float(value) for value in values])
    if not times:
        sys.exit(f"handoff compare: {path} lists no port")
    return times


def group_of(port):
    for name, pattern in GROUPS:
        if re.match(pattern, port):
            return name
    return None


# Optimism of the model, positive where the model promises more than the
# block gives: a later input arrival or an earlier output for setup, an
# earlier input arrival or a later output for hold.
def optimism(direction, block, model):
    block_late, block_early = block
    model_late, model_early = model
    if direction == "input":
        return model_late - block_late, block_early - model_early
    return block_late - model_late, model_early - block_early


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--times", required=True, type=Path)
    parser.add_argument("--corners", required=True, nargs="+")
    parser.add_argument("--limits", required=True, type=Path)
    args = parser.parse_args()

    limits = read_limits(args.limits)
    failures = []
    rows = []
    for corner in args.corners:
        block = read_times(args.times / f"block_{corner}.tsv")
        model = read_times(args.times / f"model_{corner}.tsv")
        for port in sorted(set(block) ^ set(model)):
            failures.append(f"{corner}: port {port} is timed on one side only")
        summary = {}
        for port in sorted(set(block) & set(model)):
            group = group_of(port)
            if group is None:
                failures.append(f"{corner}: port {port} is in no port group")
                continue
            direction = block[port][0]
            if model[port][0] != direction:
                failures.append(f"{corner}: port {port} is {direction} in the block, {model[port][0]} in the model")
                continue
            if None in block[port][1:3] or None in model[port][1:3]:
                failures.append(f"{corner}: port {port} has no path on {'the block' if None in block[port][1:3] else 'the model'}")
                continue
            setup, hold = optimism(direction, block[port][1:3], model[port][1:3])
            entry = summary.setdefault(group, {"ports": 0, "setup": [], "hold": [], "block": [], "model": [], "clock": []})
            entry["ports"] += 1
            entry["setup"].append((setup, port))
            entry["hold"].append((hold, port))
            entry["block"].append(block[port][1:3])
            entry["model"].append(model[port][1:3])
            entry["clock"].extend(value for value in block[port][3:] if value is not None)
        for name, pattern in GROUPS:
            if name not in summary:
                failures.append(f"{corner}: no port of group {name} was compared")
                continue
            entry = summary[name]
            late = min if name.endswith("inputs") or name in ("rst_n", "scan_en", "scan_in") else max
            early = max if late is min else min
            rows.append((corner, name, entry["ports"],
                         late(value[0] for value in entry["block"]), late(value[0] for value in entry["model"]),
                         max(entry["setup"]), min(entry["setup"]),
                         early(value[1] for value in entry["block"]), early(value[1] for value in entry["model"]),
                         max(entry["hold"]), min(entry["hold"]), min(entry["clock"]), max(entry["clock"])))
            for check in ("setup", "hold"):
                worst, port = max(entry[check])
                if worst > limits[check]:
                    failures.append(f"{corner}: {name}, the model's {check} is {worst:.1f} ps optimistic at {port} "
                                    f"(at most {limits[check]:g} ps)")

    print("Times in ps at the pins, with the clock entering the block's clock pin at 0. The optimism of the")
    print("model is what it promises beyond the block, least and most over the group's ports, negative where")
    print("the model is pessimistic. Clock: arrival at the group's port registers, early to late.")
    print()
    print(f"{'':<23}{'':>6}{'Setup':>32}{'Hold':>32}")
    print(f"{'Corner':<9}{'Group':<14}{'Ports':>6}{'Block':>9}{'Model':>9}{'Least':>7}{'Most':>7}"
          f"{'Block':>9}{'Model':>9}{'Least':>7}{'Most':>7}{'Clock':>15}")
    for row in rows:
        (corner, name, ports, block_late, model_late, setup_worst, setup_best,
         block_early, model_early, hold_worst, hold_best, clock_min, clock_max) = row
        print(f"{corner:<9}{name:<14}{ports:>6}{block_late:>9.1f}{model_late:>9.1f}{setup_best[0]:>7.1f}{setup_worst[0]:>7.1f}"
              f"{block_early:>9.1f}{model_early:>9.1f}{hold_best[0]:>7.1f}{hold_worst[0]:>7.1f}"
              f"{clock_min:>8.1f}-{clock_max:.1f}")
    for failure in failures:
        print(f"handoff compare: {failure}")
    if failures:
        sys.exit(f"handoff compare: FAIL ({len(failures)} faults)")
    print(f"handoff compare: PASS (optimism at most {limits['setup']:g} ps in setup, {limits['hold']:g} ps in hold)")


if __name__ == "__main__":
    main()
