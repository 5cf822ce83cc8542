"""A copy of the ECO's netlist with the ping number's spare flops under the names of the synthesized registers."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--golden", required=True)
    parser.add_argument("--registers", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.golden) as stream:
        golden = stream.read()
    with open(args.netlist) as stream:
        netlist = stream.read()

    renamed = 0
    with open(args.registers) as stream:
        for line in stream:
            if not line.strip() or line.startswith("#"):
                continue
            words = line.split()
            if len(words) != 2:
                sys.exit(f"unparsed line in {args.registers}: {line.rstrip()}")
            flop, register = words
            names = re.findall(r"\\(" + re.escape(register) + r"\S*) ", golden)
            if len(names) != 1:
                sys.exit(f"{len(names)} registers named {register} in {args.golden}")
            declaration = re.compile(r"(\n\s*\w+\s+)" + re.escape(flop) + r"(\s*\()")
            netlist, count = declaration.subn(lambda match: f"{match.group(1)}\\{names[0]} {match.group(2)}", netlist)
            if count != 1:
                sys.exit(f"{count} cells named {flop} in {args.netlist}")
            renamed += 1
    if renamed != 3:
        sys.exit(f"{renamed} ping number registers in {args.registers}, not 3")

    with open(args.output, "w") as stream:
        stream.write(netlist)
    print(f"ping number: {renamed} spare flops renamed in {args.output}")


if __name__ == "__main__":
    main()
