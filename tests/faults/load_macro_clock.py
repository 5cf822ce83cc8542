# Fault: extra ground capacitance on one SRAM macro's clock net in a copy of a SPEF
# usage: load_macro_clock.py SPEF OUT MACRO PF
# The capacitance goes on the macro's A_CLK node, as a detour of the net
# would add it, and the net's total grows by the same amount.
import re
import sys

from textedit import fail

source, target, macro, extra_pf = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
units = {"FF": 1e-3, "PF": 1.0}


def plant(lines, extra, pin):
    header = lines[0].split()
    lines[0] = f"{header[0]} {header[1]} {float(header[2]) + extra:g}\n"
    in_caps = False
    for number, line in enumerate(lines):
        words = line.split()
        if line.startswith("*"):
            in_caps = line.startswith("*CAP")
        elif in_caps and len(words) == 3 and words[1] == pin:
            lines[number] = f"{words[0]} {pin} {float(words[2]) + extra:g}\n"
            return lines
    fail(f"no ground capacitance at {pin}")


index = None
unit_pf = None
planted = None
net_lines = []
with open(source) as spef, open(target, "w") as out:
    for line in spef:
        if unit_pf is None and line.startswith("*C_UNIT"):
            words = line.split()
            if len(words) != 3 or words[2] not in units:
                fail(f"unparsed capacitance unit '{line.strip()}'")
            unit_pf = float(words[1]) * units[words[2]]
        elif index is None and (match := re.match(r"^\*(\d+) (\S+)$", line)):
            if match.group(2).replace("\\", "") == macro:
                index = match.group(1)
        if line.startswith("*D_NET"):
            net_lines = [line]
            continue
        if net_lines:
            net_lines.append(line)
            if not line.startswith("*END"):
                continue
            pin = f"*{index}:A_CLK"
            if index is not None and any(re.match(r"^\*I " + re.escape(pin) + r" I\b", text) for text in net_lines):
                if unit_pf is None:
                    fail("no *C_UNIT line before the nets")
                net_lines = plant(net_lines, extra_pf / unit_pf, pin)
                planted = net_lines[0].split()[1]
            out.writelines(net_lines)
            net_lines = []
            continue
        out.write(line)

if index is None:
    fail(f"no instance {macro} in the name map of {source}")
if planted is None:
    fail(f"no net at {macro}/A_CLK in {source}")
print(f"fault: {macro} A_CLK net {planted} loaded with {extra_pf:g} pF more in {target}")
