#!/usr/bin/env python3
"""Negative slack of the routed design is allowed only where signoff/pending lists it."""
import sys

FIGURES = {
    "setup_wns_ns": "bottom_tracker:slack:setup",
    "hold_wns_ns": "bottom_tracker:slack:hold",
}


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: route_gate.py SLACK_FILE PENDING_FILE")
    figures = {}
    for line in open(sys.argv[1]):
        words = line.split()
        if not words:
            continue
        if len(words) != 3:
            raise SystemExit(f"unparsed line: {line.rstrip()}")
        figures[words[0]] = float(words[2])
    rows = [line.split()[0] for line in open(sys.argv[2]) if line.strip() and not line.startswith("#")]

    misses = 0
    for figure, prefix in FIGURES.items():
        if figure not in figures:
            print(f"FAIL: {figure} missing from {sys.argv[1]}")
            misses += 1
            continue
        value = figures[figure]
        listed = any(row.startswith(prefix) for row in rows)
        if value < 0 and not listed:
            print(f"FAIL: {figure} {value:.3f} ns and no pending row under {prefix}")
            misses += 1
        else:
            note = " (listed as pending)" if value < 0 else ""
            print(f"ok: {figure} {value:.3f} ns{note}")
    if misses:
        print("FAIL routed slack")
        return 1
    print("PASS routed slack")
    return 0


if __name__ == "__main__":
    sys.exit(main())
