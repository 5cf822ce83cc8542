#!/usr/bin/env python3
"""Antenna figures of the abstract's signal pins, from the cells their nets reach"""

import argparse
import os
import re
import sys

MODEL = "OXIDE1"
ABSOLUTE_TOLERANCE = 1e-4
RELATIVE_TOLERANCE = 1e-3


class Fault(Exception):
    pass


def read_cell_lef(path, cells):
    macro = None
    pin = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                cells[macro] = {}
            elif macro and words[0] == "PIN" and pin is None:
                pin = {"gate": [], "diff": [], "power": False}
                cells[macro][words[1]] = pin
            elif pin is not None and words[0] == "END" and len(words) == 2 and words[1] in cells[macro]:
                pin = None
            elif words[0] == "END" and len(words) == 2 and words[1] == macro:
                macro = None
            elif pin is None:
                continue
            elif words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                pin["power"] = True
            elif words[0] == "ANTENNAMODEL" and words[1] != MODEL + ";" and words[1] != MODEL:
                raise Fault(f"{path}:{number}: antenna model {words[1]} is not handled")
            elif words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
                match = re.match(r"ANTENNA(GATE|DIFF)AREA\s+([\d.eE+-]+)\s+LAYER\s+(\S+)\s*;", line.strip())
                if not match:
                    raise Fault(f"{path}:{number}: unparsed antenna line: {line.strip()}")
                kind = match.group(1).lower()
                pin[kind].append((float(match.group(2)), match.group(3)))
    return cells


# DEF: component masters, pin nets and the connections of those nets. PINS
# comes before NETS, so one pass is enough.
def read_def(path, pin_names):
    masters = {}
    pin_nets = {}
    connections = {}
    wanted = set()
    section = None
    statement = None
    header = None
    with open(path) as design:
        for number, line in enumerate(design, 1):
            words = line.split()
            if not words:
                continue
            if len(words) == 3 and words[0] in ("COMPONENTS", "PINS", "NETS") and words[2] == ";":
                section = words[0]
                if section == "NETS":
                    wanted = {pin_nets[name] for name in pin_names if name in pin_nets}
                continue
            if section and words == ["END", section]:
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                if len(words) < 3:
                    raise Fault(f"{path}:{number}: unparsed component")
                masters[words[1]] = words[2]
            elif section == "PINS" and words[0] == "-":
                if words[2:4] != ["+", "NET"] or len(words) < 5:
                    raise Fault(f"{path}:{number}: unparsed pin")
                pin_nets[words[1]] = words[4]
            elif section == "NETS":
                if statement is None:
                    if words[0] != "-":
                        raise Fault(f"{path}:{number}: unparsed net")
                    statement = words[1]
                    header = [] if statement in wanted else None
                    words = words[2:]
                if header is not None:
                    for word in words:
                        if word in ("+", ";"):
                            connections[statement] = parse_connections(path, statement, header)
                            header = None
                            break
                        header.append(word)
                if line.rstrip().endswith(";"):
                    if header is not None:
                        connections[statement] = parse_connections(path, statement, header)
                    statement = None
                    header = None
    return masters, pin_nets, connections


def parse_connections(path, net, header):
    if len(header) % 4 != 0:
        raise Fault(f"{path}: unparsed connections of net {net}")
    pairs = []
    for index in range(0, len(header), 4):
        opening, instance, terminal, closing = header[index:index + 4]
        if opening != "(" or closing != ")":
            raise Fault(f"{path}: unparsed connections of net {net}")
        pairs.append((instance, terminal))
    return pairs


# Abstract: pin blocks as line ranges
def read_abstract(path):
    with open(path) as lef:
        lines = lef.readlines()
    pins = {}
    current = None
    for index, line in enumerate(lines):
        words = line.split()
        if len(words) == 2 and words[0] == "PIN" and line.startswith("  PIN"):
            current = words[1]
            pins[current] = {"direction": None, "use": None, "gate": [], "diff": [], "metal": [], "car": []}
        elif current and len(words) == 2 and words[0] == "END" and words[1] == current:
            current = None
        elif current:
            if words[0] == "DIRECTION":
                pins[current]["direction"] = words[1]
            elif words[0] == "USE":
                pins[current]["use"] = words[1]
                pins[current]["use_line"] = index
            elif words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
                match = re.match(r"ANTENNA(GATE|DIFF)AREA\s+([\d.eE+-]+)\s+LAYER\s+(\S+)\s*;", line.strip())
                if not match:
                    raise Fault(f"{path}: unparsed antenna line of pin {current}: {line.strip()}")
                pins[current][match.group(1).lower()].append((float(match.group(2)), match.group(3)))
            elif words[0] in ("ANTENNAPARTIALMETALAREA", "ANTENNAMAXAREACAR"):
                kind = "metal" if words[0] == "ANTENNAPARTIALMETALAREA" else "car"
                pins[current][kind].append(float(words[1]))
            elif words[0] == "ANTENNAMODEL" and words[1].rstrip(";") != MODEL:
                raise Fault(f"{path}: pin {current} has antenna model {words[1]}")
    if not pins:
        raise Fault(f"{path}: no pins")
    return lines, pins


def unescape(name):
    return name.replace("\\", "")


def close(first, second):
    return abs(first - second) <= ABSOLUTE_TOLERANCE + RELATIVE_TOLERANCE * max(abs(first), abs(second))


# Figures by layer, each entry the total of every cell pin whose figure is
# given at or below that layer
def cumulative(entries, layer_order):
    totals = {}
    for value, layer in entries:
        totals[layer] = totals.get(layer, 0.0) + value
    result = []
    running = 0.0
    for layer in sorted(totals, key=layer_order.index):
        running += totals[layer]
        result.append((running, layer))
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--abstract", required=True)
    parser.add_argument("--def", dest="design", required=True)
    parser.add_argument("--cell-lef", action="append", required=True)
    parser.add_argument("--unread", nargs="*", default=[])
    parser.add_argument("--output", required=True)
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    layer_order = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
    cells = {}
    for path in options.cell_lef:
        read_cell_lef(path, cells)
    lines, pins = read_abstract(options.abstract)
    signal_pins = [name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")]
    for name in options.unread:
        if name not in pins:
            raise Fault(f"unread pin {name} is not in the abstract")

    masters, pin_nets, connections = read_def(options.design, signal_pins)
    for name in signal_pins:
        if name not in pin_nets:
            raise Fault(f"pin {name} of the abstract is not in {options.design}")

    faults = []
    rows = []
    additions = {}
    for name in signal_pins:
        pin = pins[name]
        net = pin_nets[name]
        reached = [(instance, terminal) for instance, terminal in connections.get(net, []) if instance != "PIN"]
        gates = []
        diffusions = []
        reached_masters = set()
        for instance, terminal in reached:
            master = masters.get(instance)
            if master is None:
                faults.append(f"{name}: instance {unescape(instance)} is not placed in the DEF")
                continue
            if master not in cells or terminal not in cells[master]:
                faults.append(f"{name}: {master}/{terminal} is in no given cell LEF")
                continue
            figures = cells[master][terminal]
            reached_masters.add(f"{master}/{terminal}")
            if not figures["gate"] and not figures["diff"]:
                faults.append(f"{name}: {master}/{terminal} has no antenna figure in the kit's LEF")
                continue
            gates.extend(figures["gate"])
            diffusions.extend(figures["diff"])

        if name in options.unread:
            if reached:
                faults.append(f"{name}: listed as unread, but its net reaches {len(reached)} cell pins")
            rows.append((name, pin["direction"], "-", "-", "-", "-", "-", "unread, no cell"))
            continue
        if not gates and not diffusions:
            faults.append(f"{name}: net {unescape(net)} reaches no cell with an antenna figure")
            continue
        if pin["direction"] == "INPUT" and not gates:
            faults.append(f"{name}: input whose net reaches no gate")
            continue
        if pin["direction"] == "OUTPUT" and not diffusions:
            faults.append(f"{name}: output whose net has no driver with a diffusion area")
            continue
        if pin["direction"] not in ("INPUT", "OUTPUT", "INOUT"):
            faults.append(f"{name}: unknown direction {pin['direction']}")
            continue

        # Figures that the abstract already gives must agree with the kit
        expected = {"gate": cumulative(gates, layer_order), "diff": cumulative(diffusions, layer_order)}
        source = []
        for kind in ("gate", "diff"):
            if not expected[kind]:
                continue
            total = expected[kind][-1][0]
            if pin[kind]:
                given = max(value for value, _ in pin[kind])
                if not close(given, total):
                    faults.append(f"{name}: the abstract gives {kind} area {given:.4f}, the kit's cells {total:.4f} um2")
                source.append(f"{kind} from the abstract at {pin[kind][-1][1]}")
            elif kind == "diff" and pin["direction"] == "INPUT":
                faults.append(f"{name}: input net reaches a diffusion of {total:.4f} um2 that the abstract leaves out")
            else:
                additions.setdefault(name, {})[kind] = expected[kind]
                source.append(f"{kind} added at {expected[kind][0][1]}")
        gate_text = f"{expected['gate'][-1][0]:.4f}" if expected["gate"] else "-"
        diff_text = f"{expected['diff'][-1][0]:.4f}" if expected["diff"] else "-"
        metal_text = f"{sum(pin['metal']):.3f}" if pin["metal"] else "-"
        car_text = f"{max(pin['car']):.2f}" if pin["car"] else "-"
        rows.append((name, pin["direction"], gate_text, diff_text, metal_text, car_text,
                     " ".join(sorted(reached_masters)), ", ".join(source)))

    if faults:
        for fault in faults:
            print(f"MISS: {fault}")
        raise Fault(f"{len(faults)} faults on the signal pins")

    # Added figures go after the pin's USE line, gates under their model
    inserts = {}
    for name, kinds in additions.items():
        text = []
        for value, layer in kinds.get("diff", []):
            text.append(f"    ANTENNADIFFAREA {value:.6f} LAYER {layer} ;\n")
        if "gate" in kinds:
            text.append(f"    ANTENNAMODEL {MODEL} ;\n")
            for value, layer in kinds["gate"]:
                text.append(f"    ANTENNAGATEAREA {value:.6f} LAYER {layer} ;\n")
        inserts[pins[name]["use_line"]] = text
    marker = f"# antenna figures checked against the kit's cell LEF by {os.path.basename(__file__)}\n"
    output = []
    for index, line in enumerate(lines):
        output.append(line)
        if index == 0 and marker not in lines:
            output.append(marker)
        output.extend(inserts.get(index, []))
    temporary = options.output + ".new"
    with open(temporary, "w") as lef:
        lef.writelines(output)
    os.replace(temporary, options.output)

    with open(options.report, "w") as report:
        report.write(f"# Antenna figures of {os.path.basename(options.output)}, written by {os.path.basename(__file__)}\n")
        report.write("# Areas in um2. Gate is the sum of the gate areas that the pin's net reaches and\n")
        report.write("# diff the diffusion of its drivers, both from the kit's cell LEF. Metal is the\n")
        report.write("# block's own metal on the net (ANTENNAPARTIALMETALAREA, all layers) and CAR the\n")
        report.write("# largest ANTENNAMAXAREACAR, both as the abstract gives them.\n")
        report.write(f"{'pin':<20} {'dir':<7} {'gate':>8} {'diff':>8} {'metal':>8} {'CAR':>7}  cell pins, source\n")
        for row in rows:
            report.write(f"{row[0]:<20} {row[1]:<7} {row[2]:>8} {row[3]:>8} {row[4]:>8} {row[5]:>7}  {row[6]}, {row[7]}\n")
    checked = len(rows) - len(options.unread)
    print(f"antenna figures: {checked} pins agree with the kit's cells, {len(additions)} completed, "
          f"{len(options.unread)} unread pins without figures")


if __name__ == "__main__":
    try:
        main()
    except (Fault, OSError) as error:
        print(f"antenna figures: FAIL ({error})")
        sys.exit(1)
