# Fault: one cell pin of a DEF taken off its net, and put on another net if one is named
# usage: move_def_pin.py DEF INSTANCE PIN [NET]
import re
import sys

from textedit import def_name, fail, read, write

def_path, instance, pin = sys.argv[1:4]
target = sys.argv[4] if len(sys.argv) > 4 else None
text = read(def_path)
start = text.find("\nNETS ")
end = text.find("\nEND NETS", start)
if start < 0 or end < 0:
    fail(f"no NETS section in {def_path}")

connection = f"( {def_name(instance)} {pin} )"
found = [match.start() for match in re.finditer(re.escape(connection), text[start:end])]
if len(found) != 1:
    fail(f"{len(found)} connections {connection} in the NETS of {def_path}")
position = start + found[0]
net_start = text.rfind("\n    - ", start, position) + len("\n    - ")
old_net = text[net_start:text.index(" ", net_start)]
text = text[:position] + text[position + len(connection) + 1:]

if target:
    head = re.compile(r"^    - " + re.escape(def_name(target)) + r" ", re.M).search(text, start)
    if not head:
        fail(f"no net {target} in {def_path}")
    text = text[:head.end()] + f"{connection} " + text[head.end():]
write(def_path, text)
print(f"{instance}/{pin}: off net {old_net}" + (f", on net {target}" if target else ""))
