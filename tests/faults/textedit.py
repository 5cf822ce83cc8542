# Text edits of a mapped netlist, a DEF and the stitching record, used by the fault scripts
import os
import re

PLAIN_NAME = re.compile(r"[A-Za-z_][\w$]*")


def fail(message):
    raise SystemExit(f"fault not planted: {message}")


def read(path):
    with open(path) as file:
        return file.read()


def write(path, text):
    # Write a new file and rename it, so that a copy made with hard links
    # never writes through to the clean build.
    with open(path + ".fault", "w") as file:
        file.write(text)
    os.replace(path + ".fault", path)


# Netlist
def verilog_name(name):
    if PLAIN_NAME.fullmatch(name):
        return name
    return "\\" + name + " "


def find_instance(text, name):
    pattern = re.compile(r"^\s*(sg13g2_\w+)\s+" + re.escape(verilog_name(name)) + r"\s*\(", re.M)
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        fail(f"{len(matches)} instances named {name}")
    end = text.index(";", matches[0].end()) + 1
    return matches[0].start(), end


def instances(text):
    """Yields master, name, start and end of every cell statement."""
    pattern = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
    for match in pattern.finditer(text):
        name = match.group(2)
        if name.startswith("\\"):
            name = name[1:]
        end = text.index(";", match.end()) + 1
        yield match.group(1), name, match.start(), end


def pin_net(statement, pin):
    match = re.search(r"\." + pin + r"\(([^()]*)\)", statement)
    if not match:
        fail(f"no pin {pin} in {statement[:80]}")
    return match.group(1)


def set_pin(statement, pin, net):
    changed, count = re.subn(r"(\." + pin + r"\()[^()]*(\))", lambda match: match.group(1) + net + match.group(2),
                             statement)
    if count != 1:
        fail(f"{count} pins {pin} in {statement[:80]}")
    return changed


def add_statements(text, declarations, statements):
    """Puts wire declarations after the last one and cells before endmodule."""
    last_wire = text.rfind("\n wire ")
    end = text.rfind("endmodule")
    if last_wire < 0 or end < 0:
        fail("netlist has no wire declarations or no endmodule")
    line_end = text.index("\n", last_wire + 1)
    return (text[:line_end + 1] + "".join(declarations) + text[line_end + 1:end]
            + "".join(statements) + text[end:])


# Stitching record
def read_chains(path):
    chains = {}
    for line in open(path):
        words = line.split()
        if len(words) == 3 and not line.startswith("#"):
            chains.setdefault(int(words[0]), []).append(words[2])
    if not chains:
        fail(f"no chains in {path}")
    return chains


# DEF
def def_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def def_units(text):
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not match:
        fail("DEF has no UNITS line")
    return int(match.group(1))


def component_pattern(name):
    return re.compile(r"^(\s*- " + re.escape(def_name(name)) + r" \S+ \+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) )(\S+)( ;)",
                      re.M)


def bump_count(text, section, added):
    pattern = re.compile(r"^" + section + r" (\d+) ;", re.M)
    match = pattern.search(text)
    if not match:
        fail(f"DEF has no {section} section")
    return text[:match.start(1)] + str(int(match.group(1)) + added) + text[match.end(1):]
