#!/usr/bin/env python3
"""Hand-off power report, assembled from the outputs of the idle power check"""

import argparse
import os
import re
import sys

GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Pad"]


class Fault(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Fault(f"missing or empty {path}")
    with open(path) as source:
        return source.read()


# report_power table: internal, switching, leakage and total in W by group
def read_power_table(path):
    groups = {}
    for line in read_text(path).splitlines():
        words = line.split()
        if words and words[0] in GROUPS + ["Total"] and len(words) >= 5:
            try:
                groups[words[0]] = [float(word) for word in words[1:5]]
            except ValueError:
                raise Fault(f"{path}: unparsed line: {line}")
    missing = [group for group in GROUPS + ["Total"] if group not in groups]
    if missing:
        raise Fault(f"{path}: no row for {', '.join(missing)}")
    return groups


def figures(text, path):
    values = {}
    for name, value in re.findall(r"^FIGURE (\S+) (\S+)$", text, re.M):
        values[name] = float(value)
    if not values:
        raise Fault(f"{path}: no FIGURE lines")
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power-dir", required=True)
    parser.add_argument("--check-script", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--corner-views", required=True)
    parser.add_argument("--period-ns", type=float, help="core period to state, which the check must have read")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True)
    options = parser.parse_args()
    folder = options.power_dir

    # The check must have passed, and read the corner named here
    log_path = os.path.join(folder, "power.log")
    log = read_text(log_path)
    if not re.search(r"^PASS idle power$", log, re.M):
        raise Fault(f"{log_path} does not end in a pass of the idle power check")
    libraries = re.findall(r"^read_liberty (\S+)", read_text(options.check_script), re.M)
    if not libraries or any(options.corner_views not in library for library in libraries):
        raise Fault(f"{options.check_script} reads Liberty views other than {options.corner_views}")
    if options.period_ns is not None:
        clock = re.search(r"^clock: clk ([\d.]+) ns$", log, re.M)
        if not clock or abs(float(clock.group(1)) - options.period_ns) > 0.0005:
            raise Fault(f"{log_path} does not show a core period of {options.period_ns:g} ns")
    parasitics = re.search(r"^parasitics: (.+)$", log, re.M)
    if not parasitics:
        raise Fault(f"{log_path} does not say which parasitics it used")
    netlist_files = read_text(os.path.join(folder, "netlist.f")).split()
    if options.netlist not in netlist_files:
        raise Fault(f"the netlist runs did not simulate {options.netlist}")

    check = figures(log, log_path)
    bench_path = os.path.join(folder, "workload_rtl.log")
    bench = figures(read_text(bench_path), bench_path)
    windows = {}
    for window in ("busy", "idle"):
        summary = re.search(rf"^{window}: (\d+) pins over ([\d.]+) us, standard cells ([\d.]+) mW "
                            r"\(sequential ([\d.]+), combinational ([\d.]+), clock ([\d.]+), leakage ([\d.]+)\), "
                            r"macros ([\d.]+) mW$", log, re.M)
        if not summary:
            raise Fault(f"{log_path} has no summary of the {window} window")
        table = read_power_table(os.path.join(folder, f"{window}.power.txt"))
        groups = {"Sequential": float(summary.group(4)) * 1e-3, "Combinational": float(summary.group(5)) * 1e-3,
                  "Clock": float(summary.group(6)) * 1e-3, "Macro": float(summary.group(8)) * 1e-3}
        stated = check[f"{window}_power_mw"] * 1e-3
        for group, value in groups.items():
            if abs(table[group][3] - value) > 0.01 * value + 5e-6:
                raise Fault(f"{window}: {group} is {value * 1e3:.3f} mW in the log, {table[group][3] * 1e3:.3f} in the table")
        if abs(float(summary.group(3)) * 1e-3 - stated) > 1e-6:
            raise Fault(f"{window}: the summary and the figure of the check differ")
        for bound in ("start", "end"):
            if f"{window}_{bound}_ns" not in bench:
                raise Fault(f"{bench_path} has no {window}_{bound}_ns")
        windows[window] = {"table": table, "groups": groups, "pins": int(summary.group(1)), "length_us": float(summary.group(2)),
                           "cells": stated, "start": bench[f"{window}_start_ns"], "end": bench[f"{window}_end_ns"]}
    busy = windows["busy"]
    idle = windows["idle"]
    pings = re.findall(r"^ping \d+: .+$", read_text(os.path.join(folder, "busy.log")), re.M)
    if not pings:
        raise Fault("the busy run logged no ping")

    def milliwatt(value):
        return f"{value * 1e3:.3f}"

    lines = [
        f"Power of {options.top}",
        "",
        f"Written by flow/power_report.py from the outputs of {options.check_script}, which passed.",
        "",
        f"Corner       {options.corner}, the kit's {options.corner_views} Liberty for cells and SRAMs",
    ]
    if options.period_ns is not None:
        lines.append(f"Core clock   {options.period_ns:g} ns, as the check's constraints give it")
    lines += [
        f"Netlist      {options.netlist}",
        f"Parasitics   {parasitics.group(1)}",
        "Activity     simulation of the testbench's sustained workload on the netlist, two pings",
        "             of 1,024 beams x 256 samples, recorded by the simulator (SAIF) and",
        "             annotated on every pin of the design",
        f"Busy window  {busy['start']:.1f} to {busy['end']:.1f} ns ({busy['length_us']:.3f} us), "
        f"first input beat to last record, {busy['pins']} pins annotated",
        f"Idle window  {idle['start']:.1f} to {idle['end']:.1f} ns ({idle['length_us']:.3f} us), "
        f"clocks running and no traffic after the workload, {idle['pins']} pins annotated",
        "",
    ]
    lines += ["Bench lines of the busy run:"] + [f"  {ping}" for ping in pings] + [""]

    lines += [
        "Power in mW        Sustained       Idle   Idle/sustained",
        "-----------------  ---------  ---------  --------------",
    ]
    for group, label in (("Sequential", "Sequential"), ("Combinational", "Combinational"), ("Clock", "Clock tree")):
        busy_value = busy["groups"][group]
        idle_value = idle["groups"][group]
        share = f"{100 * idle_value / busy_value:.2f}%" if busy_value > 0 else "n/a"
        lines.append(f"{label:<17}  {milliwatt(busy_value):>9}  {milliwatt(idle_value):>9}  {share:>14}")
    lines.append(f"{'Standard cells':<17}  {milliwatt(busy['cells']):>9}  {milliwatt(idle['cells']):>9}  "
                 f"{check['idle_power_pct']:>13.2f}%")
    macro_busy = busy["groups"]["Macro"]
    macro_idle = idle["groups"]["Macro"]
    lines.append(f"{'SRAMs (estimate)':<17}  {milliwatt(macro_busy):>9}  {milliwatt(macro_idle):>9}  {'':>14}")
    lines.append(f"{'Total':<17}  {milliwatt(busy['cells'] + macro_busy):>9}  "
                 f"{milliwatt(idle['cells'] + macro_idle):>9}  {'':>14}")
    lines += [
        "",
        "The SRAM row rests on the kit's Liberty power tables of the macros and is an estimate.",
        "The specification's idle limit applies to the standard-cell rows only.",
        "",
        "Power in mW by kind, with SRAMs   Internal  Switching    Leakage",
        "-------------------------------  ---------  ---------  ---------",
    ]
    for window, label in (("busy", "Sustained"), ("idle", "Idle")):
        internal, switching, leakage, _ = windows[window]["table"]["Total"]
        lines.append(f"{label:<31}  {internal * 1e3:>9.3g}  {switching * 1e3:>9.3g}  {leakage * 1e3:>9.3g}")
    lines += ["", "Tables of the power check, in W:", ""]
    for window, label in (("busy", "Sustained workload"), ("idle", "Idle")):
        lines.append(label)
        lines.append(read_text(os.path.join(folder, f"{window}.power.txt")).rstrip())
        lines.append("")

    with open(options.output, "w") as report:
        report.write("\n".join(lines))
    print(f"power report: sustained {milliwatt(busy['cells'])} mW, idle {milliwatt(idle['cells'])} mW "
          f"({check['idle_power_pct']:.2f}%), standard cells, {options.output}")


if __name__ == "__main__":
    try:
        main()
    except Fault as error:
        print(f"power report: FAIL ({error})")
        sys.exit(1)
