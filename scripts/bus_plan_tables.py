#!/usr/bin/env python3
# ============================================================================
# bus_plan_tables.py : result tables of the bus plan from its report
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

SEGMENT = re.compile(
    r"^(?P<seg>[A-Z]\d)\s+.+?\s+(?P<scope>all|long)\s+(?P<paths>\d+)\s+"
    r"(?P<slack>[-+]?\d+\.\d)\s+(?P<slew>\d+\.\d)/(?P<limit>\d+\.\d)\s+"
    r"(?P<we>\d+\.\d)\s+(?P<span>\d+\.\d)\s+(?P<hop>\d+\.\d)/(?P<plan>\d+)\s+"
    r"(?P<layers>(?:M\d\s?)+)\s+(?P<macros>(?:M\d\s?)+|-)\s+(?P<result>pass|FAIL [a-z, ]+?)\s*$")
NO_PATH = re.compile(r"^(?P<seg>[A-Z]\d)\s+.+?\s+(?P<scope>all|long)\s+0 no path over a third\s*$")
LAYERS = re.compile(r"^(?P<seg>[A-Z]\d)\s+(?P<wire>\d+)((?:\s+\d+\.\d){9})\s*$")
LAYER_NAMES = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
SHOWN = ["M2", "M3", "M4", "M5", "M6", "M7"]


def fail(message):
    print(f"bus_plan_tables: {message}", file=sys.stderr)
    sys.exit(1)


def read_report(path):
    segments = {}
    layers = {}
    section = None
    verdict = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("Seg  Bus"):
            section = "segments"
            continue
        if line.startswith("Wire length by layer"):
            section = "layers"
            continue
        if line.startswith("Seg    Wire um"):
            header = line.split()[3:]
            if header != LAYER_NAMES:
                fail(f"line {number}: layer columns {header}")
            continue
        if line.startswith(("Extent of each bus", "Worst slew and longest hop", "Coverage:")):
            section = None
            continue
        if line.startswith("bus plan: "):
            verdict = line.strip()
            continue
        if section == "segments" and line.strip() and not line.startswith("---"):
            match = SEGMENT.match(line) or NO_PATH.match(line)
            if not match:
                fail(f"line {number}: unparsed segment line: {line}")
            segments[match["seg"]] = match.groupdict()
        elif section == "layers" and line.strip():
            match = LAYERS.match(line)
            if not match:
                fail(f"line {number}: unparsed layer line: {line}")
            shares = dict(zip(LAYER_NAMES, match.group(3).split()))
            layers[match["seg"]] = (match["wire"], shares)
    if not segments:
        fail("no segment table in the report")
    if not layers:
        fail("no layer table in the report")
    if verdict is None:
        fail("no verdict line in the report")
    return segments, layers, verdict


def rule(widths):
    return "  ".join("=" * width for width in widths)


def row(cells, widths, right):
    out = []
    for cell, width, align in zip(cells, widths, right):
        out.append(cell.rjust(width) if align else cell.ljust(width))
    return "  ".join(out).rstrip()


def layer_table(layers):
    widths = [7, 8] + [4] * len(SHOWN)
    lines = [rule(widths),
             row(["Segment", "Wire"] + SHOWN, widths, [False] * len(widths)),
             row(["", "(um)"], widths[:2], [False, False]),
             rule(widths)]
    for seg in sorted(layers):
        wire, shares = layers[seg]
        off = [name for name in ("M1", "M8", "M9") if float(shares[name]) != 0.0]
        if off:
            fail(f"segment {seg} has wire on {' '.join(off)}")
        lines.append(row([seg, wire] + [shares[name] for name in SHOWN], widths, [False] * len(widths)))
    lines.append(rule(widths))
    return "\n".join(lines)


def segment_table(segments):
    widths = [7, 5, 10, 11, 10, 8, 10]
    right = [False, True, True, False, True, True, False]
    header = [["Segment", "Paths", "Setup", "Worst slew", "West-east", "Longest", "Result"],
              ["", "", "slack (ps)", "/ limit", "span (um)", "hop (um)", ""],
              ["", "", "", "(ps)", "", "", ""]]
    lines = [rule(widths)] + [row(cells, widths, [False] * len(widths)) for cells in header] + [rule(widths)]
    for seg in sorted(segments):
        s = segments[seg]
        if "slack" not in s:
            lines.append(row([seg, "0", "n/a", "n/a", "n/a", "n/a", "no path"], widths, right))
            continue
        slack = float(s["slack"])
        lines.append(row([seg, s["paths"], f"{slack:+.1f}", f"{s['slew']} / {float(s['limit']):.0f}",
                          s["we"], s["hop"], s["result"]], widths, right))
    lines.append(rule(widths))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Print the layer and segment tables of the bus plan document.")
    parser.add_argument("report", type=Path, help="bus_plan.rpt of make bus-plan")
    args = parser.parse_args()
    if not args.report.is_file():
        fail(f"no report {args.report}")
    segments, layers, verdict = read_report(args.report)
    print(layer_table(layers))
    print()
    print(segment_table(segments))
    print()
    print(verdict)


if __name__ == "__main__":
    main()
