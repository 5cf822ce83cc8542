#!/usr/bin/env python3
"""Cut each lane's window out of a flat netlist at the cells that the lane reads.

usage: cut_windows.py release|revision NETLIST OUTPUT LIBERTY...

Release 2.2's lane keeps its window as 37 shifting cells, the revision's as
two delay lines with output registers and five shifting cells. Both read it
at cells 15, 18, 20 and 36 only (window[15], [18], [20], [36] in the release,
lead_out, middle[18], middle[20], lag_out in the revision). The window's
registers, the lines, the index and the entry gates are removed, each of the
four read cells becomes a 16-bit input of the top (lane<i>_cell<c>), and the
logic that then drives nothing is removed, so that both netlists hold the
same registers for the register-paired proof. The cut stops when a removed
register other than the four is still read, or when a count differs from
the lane's.
"""
import re
import sys
from collections import defaultdict

CELL = re.compile(r"^  (\S+) (\\\S+ |\S+) \((.*?)\);\n", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
LANE = r"^\\g_lane\[([0-7])\]\.u_lane\."

SIDES = {
    "release": {
        "storage": re.compile(LANE + r"window\[\d+\]\[\d+\]\$\S* $"),
        "count": 37 * 16,
        "taps": {
            15: re.compile(LANE + r"window\[15\]\[(\d+)\]\$\S* $"),
            18: re.compile(LANE + r"window\[18\]\[(\d+)\]\$\S* $"),
            20: re.compile(LANE + r"window\[20\]\[(\d+)\]\$\S* $"),
            36: re.compile(LANE + r"window\[36\]\[(\d+)\]\$\S* $"),
        },
    },
    "revision": {
        "storage": re.compile(LANE + r"(?:middle\[\d+\]\[\d+\]\$\S*"
                              r"|(?:lead_line|lag_line|lead_out|lag_out|index_state)\[\d+\]\$\S*"
                              r"|g_entry\[\d+\]\.u_gate\.u_cell) $"),
        "count": 2 * 15 * 16 + 2 * 16 + 5 * 16 + 15 + 15,
        "taps": {
            15: re.compile(LANE + r"lead_out\[(\d+)\]\$\S* $"),
            18: re.compile(LANE + r"middle\[18\]\[(\d+)\]\$\S* $"),
            20: re.compile(LANE + r"middle\[20\]\[(\d+)\]\$\S* $"),
            36: re.compile(LANE + r"lag_out\[(\d+)\]\$\S* $"),
        },
    },
}


def output_pins(liberty_files):
    outputs = defaultdict(set)
    for path in liberty_files:
        cell = None
        pin = None
        for line in open(path):
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                outputs[cell].add(pin)
    return outputs


def main():
    if len(sys.argv) < 5 or sys.argv[1] not in SIDES:
        raise SystemExit("usage: cut_windows.py release|revision NETLIST OUTPUT LIBERTY...")
    side = SIDES[sys.argv[1]]
    text = open(sys.argv[2]).read()
    outputs = output_pins(sys.argv[4:])
    if re.search(r"^\s*assign\b", text, re.M):
        raise SystemExit("FAIL: the netlist holds assign statements, which the cut does not follow")

    cells = []
    for match in CELL.finditer(text):
        pins = [(pin, net.strip()) for pin, net in PIN.findall(match.group(3))]
        if match.group(1) not in outputs:
            raise SystemExit(f"FAIL: no output pins known for cell {match.group(1)}")
        driven = [net for pin, net in pins if pin in outputs[match.group(1)] and net]
        read = [net for pin, net in pins if pin not in outputs[match.group(1)] and net]
        cells.append({"match": match, "name": match.group(2), "driven": driven, "read": read})

    # Window cells of each lane
    removed = set()
    per_lane = defaultdict(int)
    taps = {}
    for index, cell in enumerate(cells):
        storage = side["storage"].match(cell["name"])
        if not storage:
            continue
        removed.add(index)
        per_lane[storage.group(1)] += 1
        for offset, pattern in side["taps"].items():
            tap = pattern.match(cell["name"])
            if tap:
                if len(cell["driven"]) != 1:
                    raise SystemExit(f"FAIL: {cell['name'].strip()} drives {len(cell['driven'])} nets")
                taps[cell["driven"][0]] = f"lane{tap.group(1)}_cell{offset}[{tap.group(2)}]"
    for lane in map(str, range(8)):
        if per_lane[lane] != side["count"]:
            raise SystemExit(f"FAIL: lane {lane} has {per_lane[lane]} window cells, {side['count']} expected")
    if len(taps) != 8 * 4 * 16:
        raise SystemExit(f"FAIL: {len(taps)} read cell bits found, {8 * 4 * 16} expected")

    # Readers of each net, and the top's outputs
    readers = defaultdict(set)
    for index, cell in enumerate(cells):
        for net in cell["read"]:
            readers[net].add(index)
    header = re.search(r"^module\s+\w+\s*\((.*?)\)\s*;", text, re.S | re.M)
    top_outputs = set()
    for match in re.finditer(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", text, re.M):
        if match.group(1) is None:
            top_outputs.add(match.group(3))
        else:
            for bit in range(int(match.group(2)), int(match.group(1)) + 1):
                top_outputs.add(f"{match.group(3)}[{bit}]")

    # Logic left driving nothing
    def unread(index):
        return all(net not in top_outputs and not (readers[net] - removed) for net in cells[index]["driven"])

    drivers = defaultdict(set)
    for index, cell in enumerate(cells):
        for net in cell["driven"]:
            drivers[net].add(index)
    pending = list(removed)
    while pending:
        index = pending.pop()
        for net in cells[index]["read"]:
            for driver in drivers[net]:
                if driver not in removed and unread(driver):
                    removed.add(driver)
                    pending.append(driver)

    # Removed outputs that are still read
    for index in sorted(removed):
        for net in cells[index]["driven"]:
            if net in taps:
                continue
            live = readers[net] - removed
            if live or net in top_outputs:
                name = cells[min(live)]["name"].strip() if live else "an output"
                raise SystemExit(f"FAIL: {net} of removed {cells[index]['name'].strip()} is read by {name}")

    pieces = []
    last = 0
    for index in sorted(removed, key=lambda index: cells[index]["match"].start()):
        match = cells[index]["match"]
        pieces.append(text[last:match.start()])
        last = match.end()
    pieces.append(text[last:])
    text = "".join(pieces)

    # Read cells as inputs of the top
    names = "|".join(re.escape(net) for net in sorted(taps, key=len, reverse=True))
    text = re.sub(r"^\s*wire (?:" + names + r")\s*;\n", "", text, flags=re.M)
    loads = defaultdict(int)

    def connect(match):
        loads[match.group(1)] += 1
        return "(" + taps[match.group(1)] + ")"

    text = re.sub(r"\((" + names + r")\s*\)", connect, text)
    for net in taps:
        if loads[net] == 0:
            raise SystemExit(f"FAIL: {net} is read by nothing")
    ports = [f"lane{lane}_cell{offset}" for lane in range(8) for offset in sorted(side["taps"])]
    start, end = header.span(1)
    text = text[:start] + text[start:end].rstrip() + ",\n    " + ", ".join(ports) + text[end:]
    declarations = "".join(f"  input [15:0] {port};\n" for port in ports)
    text = re.sub(r"(^module\s+\w+\s*\(.*?\)\s*;\n)", lambda match: match.group(1) + declarations,
                  text, count=1, flags=re.S | re.M)
    open(sys.argv[3], "w").write(text)
    print(f"cut_windows: {len(removed)} cells removed, {len(taps)} read cell bits made inputs")


if __name__ == "__main__":
    main()
