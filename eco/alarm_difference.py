#!/usr/bin/env python3
"""Logic difference between two synthesized netlists of the same design.

Every register, clock gate, macro input and output port of the new netlist is
compared with its namesake in the old one by the structure of its fan-in cone,
down to registers, ports, macros and ties. Endpoints that are new or whose
cone differs make up the patch: the combinational cells of their cones, the
new registers and gates, and the nets at the cone boundary that the routed
database already holds. The patch is written as Tcl data for the ECO stage.
"""

import argparse
import hashlib
import re
import sys
from collections import defaultdict


# Cell views
def read_lef_directions(paths):
    """Pin directions of every macro in the LEF files, by master and pin."""
    directions = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    directions[master] = {}
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1].upper()
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


# Netlist
class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


class Netlist:
    def __init__(self):
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.driver = {}
        self.loads = defaultdict(list)


name_pattern = r"(\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)"


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def split_bits(expression):
    """Bits of a connection, most significant first."""
    expression = expression.strip()
    if expression.startswith("{"):
        body = expression[1:-1]
        return [clean(part) for part in re.findall(r"\\\S+\s|[^,\s]+", body) if part.strip() not in ("", ",")]
    if expression == "":
        return []
    return [clean(expression)]


def read_netlist(path, directions):
    netlist = Netlist()
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    port_widths = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output"):
            match = re.match(r"(input|output)\s*(\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
            kind, width, high, low, names = match.groups()
            for name in names.split(","):
                name = clean(name)
                if width:
                    bits = [f"{name}[{i}]" for i in range(int(high), int(low) - 1, -1)]
                else:
                    bits = [name]
                port_widths[name] = bits
                (netlist.inputs if kind == "input" else netlist.outputs).extend(bits)
            continue
        if head in ("module", "wire", "endmodule", "assign"):
            if head == "assign":
                raise SystemExit(f"{path}: assign statements are not handled: {statement[:80]}")
            continue
        match = re.match(r"(\S+)\s+" + name_pattern + r"\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            if statement.startswith("endmodule"):
                continue
            raise SystemExit(f"{path}: cannot read statement: {statement[:120]}")
        master, name, body = match.groups()
        name = clean(name)
        instance = Instance(master, name)
        if master not in directions:
            raise SystemExit(f"{path}: no LEF view of {master}")
        for pin, expression in re.findall(r"\.([A-Za-z0-9_]+)\s*\(((?:[^()]|\([^()]*\))*)\)", body):
            bits = split_bits(expression)
            if len(bits) == 1:
                instance.pins[pin] = bits[0]
            else:
                for index, bit in enumerate(reversed(bits)):
                    instance.pins[f"{pin}[{index}]"] = bit
        netlist.instances[name] = instance
        for pin, net in instance.pins.items():
            base = pin.split("[")[0]
            direction = directions[master].get(pin, directions[master].get(base))
            if direction is None:
                raise SystemExit(f"{path}: {master} has no pin {pin}")
            if direction == "OUTPUT":
                if net in netlist.driver:
                    raise SystemExit(f"{path}: net {net} has two drivers")
                netlist.driver[net] = (name, pin)
            else:
                netlist.loads[net].append((name, pin))
    return netlist


# Kinds of cells
def is_register(master):
    return re.match(r"sg13g2_s?dfrbpq?_\d+$", master) is not None


def is_gate(master):
    return re.match(r"sg13g2_s?lgcp_\d+$", master) is not None


def is_macro(master):
    return master.startswith("RM_")


def is_tie(master):
    return master.startswith("sg13g2_tie")


def is_sequential(master):
    return is_register(master) or is_gate(master) or is_macro(master)


def is_combinational(master):
    return not (is_register(master) or is_gate(master) or is_macro(master) or is_tie(master))


# Cone functions
# Each endpoint's cone is simulated on the same random words at its
# boundary (registers, ports, macro outputs) in both netlists, so that
# endpoints that synthesis built differently but that compute the same
# function are not patched. The equivalence check of the ECO's netlist
# proves the result afterwards.
def read_liberty_functions(paths):
    """Output functions of the cells, by master and pin, as Python expressions."""
    functions = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as liberty:
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    functions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    functions[cell][pin] = to_python(match.group(1))
    return functions


def to_python(function):
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ").strip()
    return re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", r"v['\1']", expression)


PATTERNS = 4096


class Cones:
    def __init__(self, netlist, directions, functions, words):
        self.netlist = netlist
        self.directions = directions
        self.functions = functions
        self.words = words
        self.values = {}
        self.mask = (1 << PATTERNS) - 1
        self.compiled = {}

    def input_pins(self, instance):
        pins = []
        for pin in sorted(instance.pins):
            base = pin.split("[")[0]
            direction = self.directions[instance.master].get(pin, self.directions[instance.master].get(base))
            if direction != "OUTPUT":
                pins.append(pin)
        return pins

    def boundary_value(self, key):
        if key not in self.words:
            blocks = [hashlib.sha256(f"{key} {index}".encode()).digest() for index in range(PATTERNS // 256)]
            self.words[key] = int.from_bytes(b"".join(blocks), "big")
        return self.words[key]

    def evaluate(self, instance, pin):
        key = (instance.master, pin)
        if key not in self.compiled:
            function = self.functions.get(instance.master, {}).get(pin)
            if function is None:
                raise SystemExit(f"no function for {instance.master} {pin}")
            self.compiled[key] = compile(function, key[0], "eval")
        values = {p: self.values[instance.pins[p]] for p in self.input_pins(instance)}
        return eval(self.compiled[key], {}, {"v": values}) & self.mask

    def signature(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                self.values[current] = self.boundary_value("port " + current)
                stack.pop()
                continue
            name, pin = driver
            instance = self.netlist.instances[name]
            if is_tie(instance.master):
                self.values[current] = self.mask if "HI" in pin else 0
                stack.pop()
                continue
            if not is_combinational(instance.master):
                if is_register(instance.master) and pin == "Q_N":
                    self.values[current] = self.boundary_value(f"cell {name} Q") ^ self.mask
                else:
                    self.values[current] = self.boundary_value(f"cell {name} {pin}")
                stack.pop()
                continue
            pending = [instance.pins[p] for p in self.input_pins(instance) if instance.pins[p] not in self.values]
            if pending:
                stack.extend(pending)
                continue
            self.values[current] = self.evaluate(instance, pin)
            stack.pop()
        return self.values[net]


def kind_of(master):
    """A master without its drive strength."""
    return re.sub(r"_\d+$", "", master)


def endpoints(netlist, cones):
    """Endpoint functions: (instance or port, pin) -> word."""
    result = {}
    for name, instance in netlist.instances.items():
        if is_combinational(instance.master) or is_tie(instance.master):
            continue
        for pin in cones.input_pins(instance):
            if pin == "CLK":
                result[(name, pin)] = clock_source(netlist, instance.pins[pin])
            else:
                result[(name, pin)] = cones.signature(instance.pins[pin])
    for port in netlist.outputs:
        result[("port", port)] = cones.signature(port)
    return result


def clock_source(netlist, net):
    driver = netlist.driver.get(net)
    return "port " + net if driver is None else "cell " + driver[0]


def tcl_word(text):
    if re.match(r"^[A-Za-z0-9_.\[\]$:/-]+$", text) and "[" not in text and "$" not in text:
        return text
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="synthesized netlist of the release")
    parser.add_argument("--new", required=True, help="synthesized netlist of the ECO")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the cells' pin directions")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty with the cells' functions")
    parser.add_argument("--routed", help="routed netlist of the release, whose nets may be reused")
    parser.add_argument("--prefix", default="eco1_", help="name prefix of new cells and nets")
    parser.add_argument("--output", required=True, help="Tcl data of the patch")
    parser.add_argument("--report", required=True, help="summary of the difference")
    args = parser.parse_args()

    directions = read_lef_directions(args.lef)
    old = read_netlist(args.old, directions)
    new = read_netlist(args.new, directions)
    functions = read_liberty_functions(args.liberty)
    words = {}
    old_cones = Cones(old, directions, functions, words)
    new_cones = Cones(new, directions, functions, words)
    old_ends = endpoints(old, old_cones)
    new_ends = endpoints(new, new_cones)

    # Sequential cells that the release lacks, and endpoints whose cone changed
    added = sorted(name for name, inst in new.instances.items()
                   if is_sequential(inst.master) and name not in old.instances)
    removed = sorted(name for name, inst in old.instances.items()
                     if is_sequential(inst.master) and name not in new.instances)
    for name in added:
        if is_macro(new.instances[name].master):
            raise SystemExit(f"new macro {name}: not handled")
    if removed:
        raise SystemExit("registers of the release that the ECO lacks: " + ", ".join(removed[:20]))
    # A register or gate may change its size, never its kind
    for name in new.instances:
        if name in old.instances and is_sequential(new.instances[name].master) \
                and kind_of(new.instances[name].master) != kind_of(old.instances[name].master):
            raise SystemExit(f"{name} changed from {old.instances[name].master} to {new.instances[name].master}")

    changed = []
    for key, signature in sorted(new_ends.items()):
        name, pin = key
        if name in added:
            continue
        if old_ends.get(key) != signature:
            if name == "port":
                raise SystemExit(f"the cone of output {pin} changed: not handled")
            if pin == "CLK":
                raise SystemExit(f"the clock of {name} changed: not handled")
            changed.append(key)

    # Cells of the patch: new sequential cells and every combinational cell in
    # the cones of new and changed endpoints
    cells = {}
    boundary = {}
    work = []
    for name in added:
        instance = new.instances[name]
        cells[name] = instance
        for pin in new_cones.input_pins(instance):
            work.append(instance.pins[pin])
    for name, pin in changed:
        work.append(new.instances[name].pins[pin])
    # A net of the new cones that computes what a net of the routed
    # database already computes, from the same registers and ports, is
    # taken from there (a reset behind its test mux, or a shared decode).
    reuse = {}
    if args.routed:
        routed = read_netlist(args.routed, directions)
        routed_cones = Cones(routed, directions, functions, words)
        for net, (name, pin) in sorted(routed.driver.items()):
            if not is_combinational(routed.instances[name].master):
                continue
            word = routed_cones.signature(net)
            if word not in (0, routed_cones.mask):
                reuse.setdefault(word, net)
    seen = set()
    while work:
        net = work.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = new.driver.get(net)
        if driver is not None and is_combinational(new.instances[driver[0]].master):
            word = new_cones.signature(net)
            if word in reuse:
                boundary[net] = ("net", reuse[word])
                continue
        if driver is None:
            if net not in new.inputs:
                raise SystemExit(f"net {net} has no driver")
            boundary[net] = ("port", net)
            continue
        name, pin = driver
        instance = new.instances[name]
        if is_combinational(instance.master):
            cells[name] = instance
            for input_pin in new_cones.input_pins(instance):
                work.append(instance.pins[input_pin])
        elif is_tie(instance.master):
            boundary[net] = ("tie", instance.master)
        elif name in added:
            continue
        elif is_gate(instance.master):
            boundary[net] = ("gate", name)
        else:
            boundary[net] = ("cell", name, pin)

    # Tcl data
    with open(args.output, "w") as out:
        out.write("# Generated by eco/alarm_difference.py from\n")
        out.write(f"#   {args.old}\n#   {args.new}\n")
        out.write("# new cells: name master {pin net ...}\n")
        out.write("set patch_cells {\n")
        for name in sorted(cells):
            instance = cells[name]
            pins = " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(instance.pins.items()))
            out.write(f"  {{{tcl_word(name)} {instance.master} {{{pins}}}}}\n")
        out.write("}\n")
        out.write("# pins of cells in the release that take a new net: instance pin net\n")
        out.write("set patch_endpoints {\n")
        for name, pin in changed:
            out.write(f"  {{{tcl_word(name)} {pin} {tcl_word(new.instances[name].pins[pin])}}}\n")
        out.write("}\n")
        out.write("# nets of the cone boundary that the release holds: net kind ...\n")
        out.write("set patch_boundary {\n")
        for net in sorted(boundary):
            out.write("  {" + " ".join(tcl_word(word) for word in (net,) + boundary[net]) + "}\n")
        out.write("}\n")

    counts = defaultdict(int)
    for instance in cells.values():
        if is_register(instance.master):
            counts["registers"] += 1
        elif is_gate(instance.master):
            counts["clock gates"] += 1
        else:
            counts["logic cells"] += 1
    units = defaultdict(int)
    for name in added:
        units[name.split(".")[0]] += 1
    with open(args.report, "w") as report:
        report.write(f"endpoints compared: {len(new_ends)}\n")
        report.write(f"new sequential cells: {len(added)} ({', '.join(f'{u} {n}' for u, n in sorted(units.items()))})\n")
        report.write(f"changed endpoints: {len(changed)}\n")
        for name, pin in changed:
            report.write(f"  changed {name} {pin}\n")
        report.write("patch cells: " + ", ".join(f"{n} {k}" for k, n in sorted(counts.items())) + "\n")
        report.write(f"boundary nets: {len(boundary)}\n")
    sys.stdout.write(open(args.report).read())


if __name__ == "__main__":
    main()
