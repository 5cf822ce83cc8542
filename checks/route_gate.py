#!/usr/bin/env python3
"""Gate on the routed design: negative slack, and global-route overflow
against the adjusted capacity, are allowed only where signoff/pending lists
them. The overflow row must begin with its figure ('1 track over ...'), and
an overflow above that figure fails too.

usage: route_gate.py SLACK_FILE OVERFLOW_FILE PENDING_FILE [LEVEL]

SLACK_FILE holds 'figure corner value' lines from the flow's timer;
OVERFLOW_FILE holds 'overflow_tracks ROUTE tracks' lines from the global
routing stage, for its first route and for the route after repair. LEVEL names the
pending rows of the slack figures (bottom_tracker, or bottom_tracker_alarm
for the ECO database).
"""
import re
import sys

SLACK_FIGURES = {
    "setup_wns_ns": "slack:setup",
    "hold_wns_ns": "slack:hold",
}
OVERFLOW_ROUTES = ("first", "repaired")
OVERFLOW_ROW = "global_route_overflow"


def read_figures(path, name):
    figures = {}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if len(words) != 3 or words[0] != name and name != "*":
            raise SystemExit(f"FAIL: unparsed line in {path}: {line.rstrip()}")
        figures[(words[0], words[1])] = float(words[2])
    return figures


def main():
    if len(sys.argv) not in (4, 5):
        raise SystemExit("usage: route_gate.py SLACK_FILE OVERFLOW_FILE PENDING_FILE [LEVEL]")
    slack_path, overflow_path, pending_path = sys.argv[1:4]
    level = sys.argv[4] if len(sys.argv) == 5 else "bottom_tracker"
    overflow_row = OVERFLOW_ROW if level == "bottom_tracker" else f"{level}_{OVERFLOW_ROW}"
    slacks = {figure: value for (figure, _), value in read_figures(slack_path, "*").items()}
    overflow = {route: value for (_, route), value in read_figures(overflow_path, "overflow_tracks").items()}
    rows = {}
    for line in open(pending_path):
        if line.strip() and not line.startswith("#"):
            key, _, reason = line.strip().partition(" ")
            rows[key] = reason.strip()

    misses = 0
    for figure, check in SLACK_FIGURES.items():
        prefix = f"{level}:{check}"
        if figure not in slacks:
            print(f"FAIL: {figure} missing from {slack_path}")
            misses += 1
            continue
        value = slacks[figure]
        listed = any(row.startswith(prefix) for row in rows)
        if value < 0 and not listed:
            print(f"FAIL: {figure} {value:.3f} ns and no pending row under {prefix}")
            misses += 1
        else:
            note = " (listed as pending)" if value < 0 else ""
            print(f"ok: {figure} {value:.3f} ns{note}")

    listed_tracks = None
    if overflow_row in rows:
        match = re.match(r"([\d,]+) tracks? ", rows[overflow_row])
        if match:
            listed_tracks = int(match.group(1).replace(",", ""))
        else:
            print(f"FAIL: pending row {overflow_row} does not begin with its figure in tracks")
            misses += 1
    for route in OVERFLOW_ROUTES:
        if route not in overflow:
            print(f"FAIL: the {route} global route is missing from {overflow_path}")
            misses += 1
            continue
        tracks = int(overflow[route])
        if tracks > 0 and overflow_row not in rows:
            print(f"FAIL: {route} global route {tracks} tracks over the adjusted capacity and no pending row {overflow_row}")
            misses += 1
        elif tracks > 0 and listed_tracks is not None and tracks > listed_tracks:
            print(f"FAIL: {route} global route {tracks} tracks over the adjusted capacity, "
                  f"more than the {listed_tracks} of pending row {overflow_row}")
            misses += 1
        elif tracks > 0 and listed_tracks is None:
            print(f"FAIL: {route} global route {tracks} tracks over the adjusted capacity against no listed figure")
            misses += 1
        else:
            note = f" (pending row lists {listed_tracks})" if tracks > 0 else ""
            print(f"ok: {route} global route overflow {tracks} tracks{note}")

    if misses:
        print("FAIL routed design")
        return 1
    print("PASS routed design")
    return 0


if __name__ == "__main__":
    sys.exit(main())
