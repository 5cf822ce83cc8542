#!/usr/bin/env python3
"""Setup and hold of the grade with the kit's own Liberty edition.

usage: kit_timing.py [--setup-bar NS] [--hold-bar NS] TSV...

Each TSV is one hand-off timer result (mode, corner, source, setup, hold,
port_setup, port_hold), as flow/handoff_constraints.tcl writes it. Every
figure of every file must be at least 0 ns, the setup figures at the slow
corner at least the setup bar and the hold figures at the fast corner at
least the hold bar (both 0 unless given). A missing file, an unparsed line
or a figure below its bar fails.
"""
import argparse
import sys

FIELDS = ["mode", "corner", "source", "setup", "hold", "port_setup", "port_hold"]


def bar_of(name, corner, args):
    if name in ("setup", "port_setup") and corner == "slow":
        return args.setup_bar
    if name in ("hold", "port_hold") and corner == "fast":
        return args.hold_bar
    return 0.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--setup-bar", type=float, default=0.0)
    parser.add_argument("--hold-bar", type=float, default=0.0)
    parser.add_argument("tables", nargs="+")
    args = parser.parse_args()
    failed = False
    for path in args.tables:
        lines = [line.rstrip("\n").split("\t") for line in open(path) if line.strip()]
        if len(lines) != 2 or lines[0] != FIELDS or len(lines[1]) != len(FIELDS):
            raise SystemExit(f"FAIL: unparsed table {path}")
        row = dict(zip(FIELDS, lines[1]))
        for name in FIELDS[3:]:
            value = float(row[name])
            bar = max(0.0, bar_of(name, row["corner"], args))
            verdict = "ok" if value >= bar else "MISS"
            failed |= value < bar
            print(f"{verdict:4s} {row['mode']:5s} {row['corner']:4s} {row['source']:8s} {name:10s} {value:+.4f} ns"
                  f" (bar {bar:+.3f})")
    print("kit timing: FAIL" if failed else "kit timing: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
