#!/usr/bin/env python3
"""Merge the rotation select copies into the original register.

usage: merge_copies.py NETLIST OUTPUT

The revision keeps six 2-bit copies of the sequencer's rotation register
(u_window.rotation_copy[row][half][bit]), each loaded like the original
(u_sequencer.read_rotation[1][bit]) from the stage before, on the same
clock, with no enable and no reset. A copy whose cell, clock, data or reset
pin differs from its original's stops the merge, so that only registers that
equal the original from the first clock on are merged. Every load of a copy
is moved to the original's output and the copy is removed, which gives a
netlist with release 2.1's registers for the register-paired proof.
"""
import re
import sys

CELL = re.compile(r"^  (\S+) (\\\S+ |\S+) \((.*?)\);\n", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
COPY = re.compile(r"^\\u_window\.rotation_copy\[([0-2])\]\[([01])\]\[([01])\]\$\S* $")
ORIGINAL = "\\u_sequencer.read_rotation[1][{bit}]$_DFF_P_ "


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: merge_copies.py NETLIST OUTPUT")
    text = open(sys.argv[1]).read()
    cells = {match.group(2): match for match in CELL.finditer(text)}
    copies = {name: match for name, match in cells.items() if COPY.match(name)}
    if len(copies) != 12:
        raise SystemExit(f"FAIL: {len(copies)} rotation select copy bits found, 12 expected")

    renames = {}
    for name, match in sorted(copies.items()):
        bit = COPY.match(name).group(3)
        original = cells.get(ORIGINAL.format(bit=bit))
        if original is None:
            raise SystemExit(f"FAIL: no original register for {name.strip()}")
        copy_pins = dict((pin, net.strip()) for pin, net in PIN.findall(match.group(3)))
        original_pins = dict((pin, net.strip()) for pin, net in PIN.findall(original.group(3)))
        if match.group(1) != original.group(1):
            raise SystemExit(f"FAIL: {name.strip()} is a {match.group(1)}, its original a {original.group(1)}")
        for pin in sorted(set(copy_pins) | set(original_pins)):
            if pin != "Q" and copy_pins.get(pin) != original_pins.get(pin):
                raise SystemExit(f"FAIL: {name.strip()} pin {pin} on {copy_pins.get(pin)}, "
                                 f"its original's on {original_pins.get(pin)}")
        renames[copy_pins["Q"]] = original_pins["Q"]

    # Copies out, their loads on the original's output
    for match in sorted(copies.values(), key=lambda match: match.start(), reverse=True):
        text = text[:match.start()] + text[match.end():]
    for copy_net, original_net in renames.items():
        pattern = re.compile(r"\(" + re.escape(copy_net) + r"\s*\)")
        text, count = pattern.subn(lambda _: "(" + original_net + " )", text)
        if count == 0:
            raise SystemExit(f"FAIL: {copy_net} drives nothing")
    for copy_net in renames:
        text = re.sub(r"^\s*wire " + re.escape(copy_net) + r"\s*;\n", "", text, flags=re.M)
    open(sys.argv[2], "w").write(text)
    print(f"merge_copies: {len(copies)} copy bits merged into u_sequencer.read_rotation[1]")


if __name__ == "__main__":
    main()
