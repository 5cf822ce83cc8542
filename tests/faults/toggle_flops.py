# Fault: free-running toggle flops added to the netlist and the routed DEF
# usage: toggle_flops.py NETLIST DEF COUNT
# Each added flop feeds Q_N back to D and shares the ungated clock and the
# core reset of rec_tvalid, so it toggles in every core cycle after reset,
# between pings too, and drives no output. The function stays as it was and
# only the power rises.
import re
import sys

from textedit import add_statements, bump_count, def_name, fail, instances, pin_net, read, write

netlist_path, def_path, count = sys.argv[1], sys.argv[2], int(sys.argv[3])
text = read(netlist_path)
anchor = [(name, start, end) for master, name, start, end in instances(text)
          if name.startswith("u_output.rec_tvalid") and "RESET_B" in text[start:end]]
if len(anchor) != 1:
    fail(f"{len(anchor)} flops named u_output.rec_tvalid")
name, start, end = anchor[0]
clock = pin_net(text[start:end], "CLK").strip()
reset = pin_net(text[start:end], "RESET_B").strip()
if clock.startswith("\\") or reset.startswith("\\"):
    fail("the clock or reset net has an escaped name")
flops = [f"fault_toggle_{index}" for index in range(count)]

# Netlist
declarations = [f" wire {flop}_n;\n" for flop in flops]
statements = [f" sg13g2_dfrbp_1 {flop} (.CLK({clock}), .RESET_B({reset}), .D({flop}_n), .Q(), .Q_N({flop}_n));\n"
              for flop in flops]
write(netlist_path, add_statements(text, declarations, statements))

# DEF: the flops on top of the anchor, the loop nets, and the added loads
# on the clock and reset nets
text = read(def_path)
location = re.search(r"^\s*- " + re.escape(def_name(name)) + r" \S+ \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.M)
if not location:
    fail(f"{name} is not placed in {def_path}")
x, y = location.groups()
components = "".join(f"    - {flop} sg13g2_dfrbp_1 + PLACED ( {x} {y} ) N ;\n" for flop in flops)
nets = "".join(f"    - {flop}_n ( {flop} Q_N ) ( {flop} D ) + USE SIGNAL ;\n" for flop in flops)
text = text.replace("END COMPONENTS\n", components + "END COMPONENTS\n", 1)
text = text.replace("END NETS\n", nets + "END NETS\n", 1)
for net, pin in ((clock, "CLK"), (reset, "RESET_B")):
    loads = "".join(f" ( {flop} {pin} )" for flop in flops)
    text, found = re.subn(r"^(\s*- " + re.escape(net) + r")(?= \()", lambda match: match.group(1) + loads, text,
                          count=1, flags=re.M)
    if found != 1:
        fail(f"net {net} not found in {def_path}")
text = bump_count(bump_count(text, "COMPONENTS", count), "NETS", count)
write(def_path, text)
print(f"{count} toggle flops on {clock} and {reset}")
