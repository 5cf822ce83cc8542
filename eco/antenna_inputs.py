#!/usr/bin/env python3
"""Antenna figures of chosen inputs in release 1.0's and a later layout's
hand-off antenna reports (the ECO's by default), as a table, and every input
of the later layout held to a limit on its block-side ratio (CAR)

usage: antenna_inputs.py --release REPORT --eco REPORT [--label NAME] --limit CAR --table OUT PIN...
"""
import argparse
import re
import sys


class Unreadable(Exception):
    pass


# Rows of antenna_lef.py's report: pin, direction, gate, diff, metal, CAR, cell and source
def read_report(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    rows = {}
    for line in lines:
        words = line.split()
        if not words or line.startswith("#") or words[:2] == ["pin", "dir"]:
            continue
        if len(words) < 7 or words[1] not in ("INPUT", "OUTPUT", "INOUT"):
            raise Unreadable(f"{path}: unparsed line: {line}")
        pin, direction, _, _, metal, ratio = words[:6]
        try:
            rows[pin] = {
                "direction": direction,
                "metal": None if metal == "-" else float(metal),
                "ratio": None if ratio == "-" else float(ratio),
                "cell": words[6].rstrip(","),
            }
        except ValueError:
            raise Unreadable(f"{path}: unparsed figure: {line}")
    if not rows:
        raise Unreadable(f"{path}: no pin rows")
    return rows


def figure(value, digits):
    return "-" if value is None else f"{value:.{digits}f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--limit", type=float, required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--pending", help="pending list, whose row KEY may list one pin's CAR")
    parser.add_argument("--key", default="bottom_tracker_alarm_input_antenna")
    parser.add_argument("--label", default="ECO", help="name of the later layout in the table and messages")
    parser.add_argument("pins", nargs="+")
    options = parser.parse_args()

    try:
        release = read_report(options.release)
        eco = read_report(options.eco)
    except Unreadable as error:
        print(f"FAIL: {error}")
        return 1
    label = options.label
    missing = [f"{pin} ({name})" for pin in options.pins for name, rows in (("release", release), (label, eco))
               if pin not in rows]
    if missing:
        print(f"FAIL: no row for {', '.join(missing)}")
        return 1

    # Table of the chosen inputs
    title = label[:1].upper() + label[1:]
    header = ["Pin", "Release metal um2", "Release CAR", "Release first cell", f"{title} metal um2", f"{title} CAR",
              f"{title} first cell"]
    rows = [[pin, figure(release[pin]["metal"], 3), figure(release[pin]["ratio"], 2), release[pin]["cell"],
             figure(eco[pin]["metal"], 3), figure(eco[pin]["ratio"], 2), eco[pin]["cell"]]
            for pin in options.pins]
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [f"Antenna figures of {len(options.pins)} inputs, from {options.release} and {options.eco}", "", rule,
             " ".join(word.ljust(width) for word, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(word.ljust(width) for word, width in zip(row, widths)).rstrip() for row in rows]
    lines += [rule, ""]
    with open(options.table, "w") as table:
        table.write("\n".join(lines))
    print("\n".join(lines))

    # Every input of the later layout against the limit; an input without a cell has no figure
    inputs = [pin for pin, row in eco.items() if row["direction"] == "INPUT"]
    rated = [pin for pin in inputs if eco[pin]["ratio"] is not None]
    over = sorted((pin for pin in rated if eco[pin]["ratio"] > options.limit), key=lambda pin: -eco[pin]["ratio"])
    for pin in over:
        print(f"MISS: {pin} CAR {eco[pin]['ratio']:.2f} in the {label}, above {options.limit:g}")
    worst = max(rated, key=lambda pin: eco[pin]["ratio"]) if rated else None
    print(f"FIGURE {label.lower()}_input_car_max {figure(eco[worst]['ratio'], 2) if worst else '-'}"
          f"{f' ({worst})' if worst else ''}")
    print(f"{label} inputs: {len(rated)} with a figure, {len(inputs) - len(rated)} that reach no cell, "
          f"{len(over)} above {options.limit:g}")
    if not rated:
        print(f"FAIL: no input of the {label} has an antenna figure")
        return 1
    # A listed pin passes up to the CAR at the head of the row
    # ('scan_in[13] CAR 55.17: ...'), and a row whose pin is at or below the
    # limit is stale.
    listed = {}
    if options.pending:
        for line in open(options.pending):
            words = line.split(None, 1)
            if words and words[0] == options.key:
                match = re.match(r"(\S+) CAR ([\d.]+):", words[1] if len(words) > 1 else "")
                if not match:
                    print(f"FAIL: pending row {words[0]} does not begin with 'PIN CAR FIGURE:'")
                    return 1
                listed[match.group(1)] = float(match.group(2))
    stale = [pin for pin in listed if pin not in over]
    if stale:
        print(f"FAIL: pending rows for inputs at or below the limit: {', '.join(stale)}")
        return 1
    unlisted = [pin for pin in over if pin not in listed or eco[pin]["ratio"] > listed[pin] + 0.005]
    if unlisted:
        print(f"FAIL: {len(unlisted)} inputs of the {label} above a CAR of {options.limit:g} and not listed at that figure")
        return 1
    if over:
        print(f"PASS: every input of the {label} at or below a CAR of {options.limit:g}, "
              f"but for the listed {', '.join(f'{pin} ({listed[pin]:g})' for pin in over)}")
        return 0
    print(f"PASS: every input of the {label} at or below a CAR of {options.limit:g}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
