# Fault: one control flop loses its asynchronous reset in the netlist
# usage: unreset_flop.py NETLIST PREFIX
# The flop whose name starts with PREFIX gets RESET_B tied high.
import sys

from textedit import fail, instances, read, set_pin, write

netlist_path, prefix = sys.argv[1:3]
text = read(netlist_path)
found = [(name, start, end) for master, name, start, end in instances(text)
         if name.startswith(prefix) and "RESET_B" in text[start:end]]
if len(found) != 1:
    fail(f"{len(found)} flops with a reset start with {prefix}")
name, start, end = found[0]
text = text[:start] + set_pin(text[start:end], "RESET_B", "1'b1") + text[end:]
write(netlist_path, text)
print(f"{name}: RESET_B tied high")
