#!/usr/bin/env python3
"""Share of flops whose clock comes from a clock gate, in a mapped netlist."""
import re
import sys

FLOP = re.compile(r"^sg13g2_s?df")
GATE = re.compile(r"^sg13g2_s?lgcp")
PASS_THROUGH = re.compile(r"^sg13g2_(buf|inv)_")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    cells = []
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement.startswith("sg13g2_") and not statement.startswith("RM_IHPSG13"):
            continue
        match = INSTANCE.match(statement + ";")
        if not match:
            raise SystemExit(f"unparsed instance: {statement[:120]}")
        master, name, body = match.groups()
        pins = {pin: net for pin, net in PIN.findall(body)}
        cells.append((master, name, pins))
    return cells


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: gated_flops.py NETLIST MIN_PERCENT")
    cells = read_netlist(sys.argv[1])
    minimum = float(sys.argv[2])

    # Driver of each net
    driver = {}
    for master, name, pins in cells:
        for pin in ("GCLK", "X", "Y"):
            if pin in pins:
                driver[pins[pin]] = (master, name, pins)

    flops = [cell for cell in cells if FLOP.match(cell[0])]
    if not flops:
        raise SystemExit("no flops found")

    gated = 0
    free = []
    for master, name, pins in flops:
        net = pins.get("CLK")
        if net is None:
            raise SystemExit(f"flop without CLK pin: {name}")
        source = driver.get(net)
        while source and PASS_THROUGH.match(source[0]):
            source = driver.get(source[2].get("A"))
        if source and GATE.match(source[0]):
            gated += 1
        else:
            free.append(name)

    share = 100.0 * gated / len(flops)
    print(f"flops {len(flops)} gated {gated} free {len(free)} share {share:.2f}%")
    for name in free[:40]:
        print(f"free: {name}")
    print(f"FIGURE gated_flops_pct {share:.2f}")
    if share < minimum:
        print(f"FAIL: {share:.2f}% of flops are behind a clock gate, below {minimum}%")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
