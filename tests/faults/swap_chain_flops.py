# Fault: two neighbouring flops of one scan chain exchanged in the netlist
# usage: swap_chain_flops.py NETLIST CHAINS CHAIN POSITION
# The flops at POSITION and POSITION + 1 trade places on the chain, so the
# chain keeps its length and its ends, and only the order differs from the
# stitching record.
import sys

from textedit import fail, find_instance, pin_net, read, read_chains, set_pin, write

netlist_path, chains_path, chain, position = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4])
members = read_chains(chains_path).get(chain, [])
if position + 2 >= len(members):
    fail(f"chain {chain} has {len(members)} flops")
first, second, third = members[position:position + 3]
text = read(netlist_path)

# Scan inputs before the swap
inputs = {}
for name in (first, second, third):
    start, end = find_instance(text, name)
    inputs[name] = pin_net(text[start:end], "SCD")

# The second takes the first's scan input, the first the net after the
# second, and the third the net after the first.
new_inputs = {second: inputs[first], first: inputs[third], third: inputs[second]}
for name, net in new_inputs.items():
    start, end = find_instance(text, name)
    text = text[:start] + set_pin(text[start:end], "SCD", net) + text[end:]
write(netlist_path, text)
print(f"chain {chain}: {first} and {second} exchanged")
