#!/usr/bin/env python3
"""Setup and hold of the grade with the kit's own Liberty edition.

usage: kit_timing.py TSV...

Each TSV is one hand-off timer result (mode, corner, source, setup, hold,
port_setup, port_hold), as flow/handoff_constraints.tcl writes it. Every
figure of every file must be at least 0 ns. A missing file, an unparsed
line or a negative figure fails.
"""
import sys

FIELDS = ["mode", "corner", "source", "setup", "hold", "port_setup", "port_hold"]


def main():
    if len(sys.argv) < 2:
        raise SystemExit("usage: kit_timing.py TSV...")
    failed = False
    for path in sys.argv[1:]:
        lines = [line.rstrip("\n").split("\t") for line in open(path) if line.strip()]
        if len(lines) != 2 or lines[0] != FIELDS or len(lines[1]) != len(FIELDS):
            raise SystemExit(f"FAIL: unparsed table {path}")
        row = dict(zip(FIELDS, lines[1]))
        for name in FIELDS[3:]:
            value = float(row[name])
            verdict = "ok" if value >= 0 else "MISS"
            failed |= value < 0
            print(f"{verdict:4s} {row['mode']:5s} {row['corner']:4s} {row['source']:8s} {name:10s} {value:+.4f} ns")
    print("kit timing: FAIL" if failed else "kit timing: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
