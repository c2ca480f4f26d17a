#!/usr/bin/env python3
# ============================================================================
# handoff_power.py : workload power of a sign-off run, by kind
# ============================================================================

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

FIGURES = ["power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
           "internal_power_mw", "switching_power_mw", "leakage_power_mw", "workload_ns", "period_ns"]


def stop(message):
    sys.exit(f"handoff power: {message}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, type=Path, help="sign-off run folder, e.g. build/signoff/kauri_qm")
    parser.add_argument("--limits", required=True, type=Path)
    args = parser.parse_args()

    report_path = args.run / "report.json"
    instances_path = args.run / "power" / "instances.tsv"
    script_path = args.run / "power" / "power.tcl"
    activity_path = args.run / "activity" / "run.log.cmd"
    for path in (report_path, instances_path, script_path, activity_path, args.limits):
        if not path.is_file():
            stop(f"no file at {path}")

    figures = json.loads(report_path.read_text()).get("figures", {})
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        stop(f"{report_path} has no figure {', '.join(missing)}")
    macro_mw = tomllib.loads(args.limits.read_text()).get("power", {}).get("macro_mw", {})
    if not macro_mw:
        stop(f"{args.limits} gives no [power.macro_mw]")

    # Activity and corner of the power run
    command = activity_path.read_text()
    test = re.search(r"\+test=(\S+)", command)
    seed = re.search(r"\+seed=(\S+)", command)
    corners = set(re.findall(r"_(SS|TT|FF)_nldm", script_path.read_text()))
    if not test or len(corners) != 1:
        stop(f"the power run's test or corner cannot be read from {activity_path} and {script_path}")

    # Liberty power of each macro from the instance table
    liberty = {}
    count = {}
    with instances_path.open() as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            stop(f"{instances_path} has no instance, cell and total_w columns")
        total_column = header.index("total_w")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                stop(f"unparsed line in {instances_path}: {line.strip()}")
            if fields[1] in macro_mw:
                liberty[fields[1]] = liberty.get(fields[1], 0.0) + float(fields[total_column]) * 1e3
                count[fields[1]] = count.get(fields[1], 0) + 1
    for macro in macro_mw:
        if macro not in count:
            stop(f"no instance of {macro} in {instances_path}")

    specified = {macro: macro_mw[macro] * count[macro] for macro in macro_mw}
    macro_total = sum(liberty.values()) + sum(specified.values())
    if abs(macro_total - figures["macro_power_mw"]) > 0.05:
        stop(f"the macros' Liberty power and the specified power add up to {macro_total:.2f} mW, "
             f"not the run's {figures['macro_power_mw']:.2f} mW")
    parts = ["macro_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw"]
    if abs(sum(figures[name] for name in parts) - figures["power_mw"]) > 0.05:
        stop(f"macros, clock tree, registers and logic do not add up to {figures['power_mw']:.2f} mW")

    cycles = figures["workload_ns"] / figures["period_ns"]
    print(f"Workload  test={test.group(1)}{' seed=' + seed.group(1) if seed else ''}, "
          f"{figures['workload_ns']:,.1f} ns at {figures['period_ns']} ns ({cycles:,.0f} cycles), "
          f"corner {corners.pop()}, parasitics extracted")
    print()
    print(f"{'Part':<34}{'Instances':>10}{'mW':>10}{'Share':>9}  Basis")
    total = figures["power_mw"]
    for macro in macro_mw:
        print(f"{macro + ', Liberty':<34}{count[macro]:>10}{liberty[macro]:>10.1f}{100 * liberty[macro] / total:>8.1f}%  "
              f"estimate, typical-only model")
        print(f"{macro + ', specified':<34}{count[macro]:>10}{specified[macro]:>10.1f}{100 * specified[macro] / total:>8.1f}%  "
              f"estimate, {macro_mw[macro]:g} mW each")
    liberty_total = sum(liberty.values())
    specified_total = sum(specified.values())
    print(f"{'Macros, Liberty':<34}{sum(count.values()):>10}{liberty_total:>10.1f}{100 * liberty_total / total:>8.1f}%  "
          f"estimate, typical-only model")
    print(f"{'Macros, specified':<34}{sum(count.values()):>10}{specified_total:>10.1f}{100 * specified_total / total:>8.1f}%  "
          f"estimate")
    for label, name in (("Macros", "macro_power_mw"), ("Clock tree", "clock_power_mw"),
                        ("Registers", "sequential_power_mw"), ("Logic", "combinational_power_mw")):
        basis = "estimate" if name == "macro_power_mw" else "Liberty"
        print(f"{label:<34}{'':>10}{figures[name]:>10.1f}{100 * figures[name] / total:>8.1f}%  {basis}")
    print(f"{'Total':<34}{'':>10}{total:>10.1f}{100.0:>8.1f}%  estimate")
    print()
    print(f"Internal {figures['internal_power_mw']:.1f} mW, switching {figures['switching_power_mw']:.1f} mW, "
          f"leakage {figures['leakage_power_mw']:.1f} mW, without the specified macro power")


if __name__ == "__main__":
    main()
