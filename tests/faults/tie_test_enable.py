# Fault: the test enable of one clock gate moved from scan_en to a tie-low cell in the netlist
# usage: tie_test_enable.py NETLIST
# The first clock gate of the netlist is taken.
import sys

from textedit import add_statements, fail, instances, read, set_pin, write

netlist_path = sys.argv[1]
text = read(netlist_path)
gate = next(((name, start, end) for master, name, start, end in instances(text) if "lgcp" in master), None)
if gate is None:
    fail("no clock gate in the netlist")
name, start, end = gate
text = text[:start] + set_pin(text[start:end], "SCE", "fault_test_enable") + text[end:]
text = add_statements(text, [" wire fault_test_enable;\n"],
                      [" sg13g2_tielo fault_test_enable_tie (.L_LO(fault_test_enable));\n"])
write(netlist_path, text)
print(f"{name}: SCE on a tie-low cell")
