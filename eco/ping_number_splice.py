"""Routes of ECO 2's nets, taken from the scratch route into the connected DEF."""

import argparse
import sys


def net_entries(path):
    """Entries of the NETS section by net name, each as its lines."""
    entries = {}
    order = []
    inside = False
    current = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            if line.startswith("    - "):
                current = line.split()[1]
                entries[current] = [line]
                order.append(current)
            elif current is not None:
                entries[current].append(line)
            else:
                sys.exit(f"{path}: unparsed line in NETS: {line.rstrip()}")
    if not inside:
        sys.exit(f"{path}: no NETS section")
    for name in order:
        if not entries[name][-1].rstrip().endswith(";"):
            sys.exit(f"{path}: net {name} has no end")
    return entries


def connections(lines):
    """The pins and attributes of an entry, without its routes."""
    text = " ".join(line.strip() for line in lines)
    text = text.split("+ ROUTED")[0]
    return " ".join(text.rstrip(" ;").split())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--connected", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.nets) as stream:
        names = [line.strip() for line in stream if line.strip()]
    routed = net_entries(args.routed)
    connected = net_entries(args.connected)
    replacements = {}
    for name in names:
        escaped = name.replace("[", "\\[").replace("]", "\\]")
        key = name if name in connected else escaped
        if key not in connected or key not in routed:
            sys.exit(f"net {name} is missing from {args.connected if key not in connected else args.routed}")
        if connections(connected[key]) != connections(routed[key]):
            sys.exit(f"net {name} has other pins in {args.routed}")
        replacements[key] = routed[key]

    spliced = 0
    with open(args.connected) as source, open(args.output, "w") as output:
        inside = False
        skipping = False
        for line in source:
            if line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                inside = False
            if inside and line.startswith("    - "):
                name = line.split()[1]
                skipping = name in replacements
                if skipping:
                    output.writelines(replacements[name])
                    spliced += 1
            if not skipping:
                output.write(line)
            if skipping and line.rstrip().endswith(";"):
                skipping = False
    if spliced != len(replacements):
        sys.exit(f"spliced {spliced} of {len(replacements)} nets")
    print(f"ping number: routes of {spliced} nets spliced into {args.output}")


if __name__ == "__main__":
    main()
