#!/usr/bin/env python3
"""The hand-off constraints comparison, with a listed difference of fast-corner hold.

Runs flow/handoff_compare.py constraints with the given arguments. It passes
when the comparison passes and no row is listed, or when every miss is a
fast-corner hold figure on which the hand-off constraints are more
pessimistic than the project's by no more than the listed figure. A listed
row under which nothing differs fails, as a stale row must.
"""

import argparse
import re
import subprocess
import sys

MISS = re.compile(r"^MISS (func|shift) fast hold \((all|port) paths\): hand-off (-?[\d.]+) ns, project (-?[\d.]+) ns$")


def listed_ps(path, key):
    with open(path) as pending:
        for line in pending:
            words = line.split(None, 1)
            if words and words[0] == key:
                match = re.match(r"\s*([\d.]+) ps\b", words[1] if len(words) > 1 else "")
                if not match:
                    raise SystemExit(f"handoff_pending: FAIL (the row {key} does not start with a figure in ps)")
                return float(match.group(1))
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--pending", required=True)
    parser.add_argument("--key", required=True)
    parser.add_argument("compare", nargs=argparse.REMAINDER, help="arguments of the comparison, after --")
    args = parser.parse_args()
    compare = args.compare[1:] if args.compare[:1] == ["--"] else args.compare

    allowed = listed_ps(args.pending, args.key)
    result = subprocess.run([sys.executable, "flow/handoff_compare.py", "constraints"] + compare,
                            capture_output=True, text=True)
    sys.stdout.write(result.stdout)
    sys.stderr.write(result.stderr)

    if result.returncode == 0:
        if allowed is not None:
            raise SystemExit(f"handoff_pending: FAIL (the comparison passes, so the row {args.key} must go)")
        print("handoff_pending: PASS")
        return
    if allowed is None:
        raise SystemExit("handoff_pending: FAIL (the comparison fails and no row is listed)")

    worst = 0.0
    for line in result.stdout.splitlines():
        if line.startswith("handoff_compare: FAIL"):
            continue
        if not line.startswith(("MISS", "FAIL")):
            continue
        match = MISS.match(line)
        if not match:
            raise SystemExit(f"handoff_pending: FAIL (a miss that no row covers: {line})")
        difference = (float(match.group(4)) - float(match.group(3))) * 1000.0
        if difference < 0:
            raise SystemExit(f"handoff_pending: FAIL (the hand-off constraints are optimistic: {line})")
        if difference > allowed + 0.05:
            raise SystemExit(f"handoff_pending: FAIL ({difference:.1f} ps over the listed {allowed} ps: {line})")
        worst = max(worst, difference)
    if worst == 0.0:
        raise SystemExit("handoff_pending: FAIL (the comparison failed without a fast-corner hold miss)")
    print(f"handoff_pending: PASS with the listed row {args.key} ({worst:.1f} ps pessimistic, {allowed} ps listed)")


if __name__ == "__main__":
    main()
