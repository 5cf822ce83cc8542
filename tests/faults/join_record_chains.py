# Fault: one chain of the stitching record made longer than the limit by taking the head of the next chain
# usage: join_record_chains.py CHAINS CHAIN LENGTH
# Only the record changes, and the placed design keeps its chains.
import re
import sys

from textedit import fail, read, read_chains, write

path, chain, length = sys.argv[1], int(sys.argv[2]), int(sys.argv[3])
chains = read_chains(path)
head, tail = chains.get(chain, []), chains.get(chain + 1, [])
taken = length - len(head)
if not head or not 0 < taken < len(tail):
    fail(f"chains {chain} and {chain + 1} cannot make {length} flops")
chains[chain] = head + tail[:taken]
chains[chain + 1] = tail[taken:]

lines = []
for line in read(path).splitlines():
    match = re.match(r"^(#\s+)(\d+)(\s+\S+\s+)(\d+)(\s+\S+\s+\S+)$", line)
    if match and int(match.group(2)) in chains:
        line = f"{match.group(1)}{match.group(2)}{match.group(3)}{len(chains[int(match.group(2))])}{match.group(5)}"
    if line.startswith("#"):
        lines.append(line)
for number in sorted(chains):
    lines += [f"{number} {position} {name}" for position, name in enumerate(chains[number])]
write(path, "\n".join(lines) + "\n")
print(f"record: chain {chain} {length} flops, chain {chain + 1} {len(chains[chain + 1])} flops")
