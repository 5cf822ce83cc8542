# Fault: clock gates replaced by plain buffers from CLK to GCLK in the netlist
# usage: ungate_clocks.py NETLIST SHARE_PCT
# Only a gate with no gate above it frees its flops when it becomes a buffer.
# Such gates are replaced, the one with the fewest flops behind it first,
# until at most SHARE_PCT of the flops still sit behind a gate, so that the
# share lands just under the limit.
import re
import sys

from textedit import fail, instances, pin_net, read, verilog_name, write

netlist_path, share = sys.argv[1], float(sys.argv[2])
text = read(netlist_path)
cells = {name: (master, start, end) for master, name, start, end in instances(text)}

# Driver of each net
driver = {}
for name, (master, start, end) in cells.items():
    for pin in ("GCLK", "X", "Y"):
        match = re.search(r"\." + pin + r"\(([^()]*)\)", text[start:end])
        if match:
            driver[match.group(1).strip()] = name


def is_gate(name):
    return re.match(r"sg13g2_s?lgcp", cells[name][0]) is not None


def gate_above(name):
    master, start, end = cells[name]
    source = driver.get(pin_net(text[start:end], "CLK").strip())
    while source and re.match(r"sg13g2_(buf|inv)_", cells[source][0]):
        master, start, end = cells[source]
        source = driver.get(pin_net(text[start:end], "A").strip())
    return source if source and is_gate(source) else None


flops = [name for name, (master, start, end) in cells.items() if re.match(r"sg13g2_s?df", master)]
gates = [name for name in cells if is_gate(name)]
parent = {name: gate_above(name) for name in flops + gates}
replaced = set()


def nearest(name):
    gate = parent[name]
    while gate in replaced:
        gate = parent[gate]
    return gate


def gated_share():
    return 100.0 * sum(nearest(flop) is not None for flop in flops) / len(flops)


while gated_share() > share:
    behind = {gate: 0 for gate in gates if gate not in replaced and nearest(gate) is None}
    for flop in flops:
        if nearest(flop) in behind:
            behind[nearest(flop)] += 1
    candidates = [gate for gate, count in behind.items() if count > 0]
    if not candidates:
        fail(f"{gated_share():.2f}% of flops stay gated")
    replaced.add(min(candidates, key=lambda gate: (behind[gate], gate)))

# Replacement from the end, so that the offsets of earlier cells hold
for name in sorted(replaced, key=lambda gate: -cells[gate][1]):
    master, start, end = cells[name]
    statement = text[start:end]
    buffer = (f" sg13g2_buf_8 {verilog_name(name)} (.A({pin_net(statement, 'CLK')}),\n"
              f"    .X({pin_net(statement, 'GCLK')}));")
    text = text[:start] + buffer + text[end:]
write(netlist_path, text)
print(f"{len(replaced)} of {len(gates)} gates replaced by buffers, {gated_share():.2f}% of {len(flops)} flops "
      f"behind a gate")
