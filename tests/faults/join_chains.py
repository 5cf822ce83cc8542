# Fault: one scan chain made longer than the limit in the placed DEF by taking the head of the next chain
# usage: join_chains.py DEF CHAINS CHAIN LENGTH
# Chain CHAIN runs on into the first flops of chain CHAIN + 1 until it holds
# LENGTH flops and then ends at its own scan_out. Chain CHAIN + 1 starts
# from its scan_in at the flop after the taken ones, so both chains keep
# their ends and every flop stays on a chain.
import re
import sys

from textedit import def_name, fail, read, read_chains, write

def_path, chains_path, chain, length = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4])
chains = read_chains(chains_path)
head, tail = chains.get(chain, []), chains.get(chain + 1, [])
taken = length - len(head)
if not head or not 0 < taken < len(tail):
    fail(f"chains {chain} and {chain + 1} cannot make {length} flops")

text = read(def_path)
nets_start = text.index("\nNETS ")
nets_end = text.index("\nEND NETS", nets_start)
lines = text[nets_start:nets_end].split("\n")


def connection(component, pin):
    if component == "PIN":
        return f"( PIN {pin} )"
    return f"( {def_name(component)} {pin} )"


# A net with many pins runs on over several lines, and only its first
# starts with "- ".
def item_line(item):
    found = [index for index, line in enumerate(lines) if f" {item} " in f" {line.strip()} "]
    if len(found) != 1:
        fail(f"{len(found)} nets hold {item}")
    return found[0]


def net_line(item):
    index = item_line(item)
    while not lines[index].lstrip().startswith("- "):
        index -= 1
        if index < 0:
            fail(f"no net starts above {item}")
    return index


def move(item, target):
    source = item_line(item)
    lines[source] = (" " + lines[source]).replace(f" {item}", "", 1)[1:]
    lines[target] = re.sub(r"^(\s*- \S+)", lambda match: f"{match.group(1)} {item}", lines[target])


# Nets before the moves
chain_end = net_line(connection(head[-1], "Q"))
next_in = net_line(connection(tail[0], "SCD"))
after_taken = net_line(connection(tail[taken], "SCD"))

# The port's own net is named in the PINS section too, so the output
# buffer in front of the port moves instead of the port.
port_net = lines[net_line(connection("PIN", f"scan_out[{chain}]"))]
output_buffer = re.findall(r"\( (\S+) X \)", port_net)
if len(output_buffer) != 1:
    fail(f"scan_out[{chain}] has no buffer in front of it")

move(connection(tail[0], "SCD"), chain_end)
move(connection(tail[taken], "SCD"), next_in)
move(f"( {output_buffer[0]} A )", after_taken)

write(def_path, text[:nets_start] + "\n".join(lines) + text[nets_end:])
print(f"chain {chain}: {length} flops, chain {chain + 1}: {len(tail) - taken} flops")
