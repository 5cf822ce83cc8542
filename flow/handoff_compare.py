#!/usr/bin/env python3
"""Checks of the hand-off views against the block's own timing and the sign-off's parasitics."""

import argparse
import itertools
import os
import re
import sys

# A model may be pessimistic, never optimistic by more than this (ns)
MODEL_TOLERANCE = 0.020

# Worst slack from the hand-off constraints against the project's (ns)
SLACK_TOLERANCE = 0.001

# Rows of the documented table
TABLE_PORTS = [
    "bf_tdata[0]", "bf_tdata[127]", "bf_tvalid", "rec_tready",
    "ahb_wdata[0]", "ahb_wdata[31]", "ahb_addr[2]", "hresetn",
    "bf_tready", "rec_tdata[0]", "rec_tdata[127]", "rec_tvalid",
    "ahb_rdata[0]", "ahb_rdata[31]", "ahb_readyout", "irq",
]

CHECK_NAMES = {
    "setup": "setup",
    "hold": "hold",
    "output_late": "clock to output, late",
    "output_early": "clock to output, early",
}


def read_rows(path, columns):
    if not os.path.isfile(path):
        sys.exit(f"handoff_compare: FAIL ({path} is missing)")
    rows = []
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != columns:
            sys.exit(f"handoff_compare: FAIL ({path} has the header {header}, not {columns})")
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(columns):
                sys.exit(f"handoff_compare: FAIL ({path}:{number} cannot be read: {line.strip()})")
            rows.append(dict(zip(columns, fields)))
    if not rows:
        sys.exit(f"handoff_compare: FAIL ({path} holds no figures)")
    return rows


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def optimism(check, block, model):
    """How much earlier or looser the model is than the block, in ns."""
    if check == "output_early":
        return model - block
    return block - model


def compare_models(arguments):
    columns = ["corner", "port", "check", "figure"]
    misses = []
    untimed = []
    table = []
    worst = None
    compared = 0
    for block_path, model_path in zip(arguments.block, arguments.model):
        block = {(row["corner"], row["port"], row["check"]): float(row["figure"])
                 for row in read_rows(block_path, columns)}
        model = {(row["corner"], row["port"], row["check"]): float(row["figure"])
                 for row in read_rows(model_path, columns)}
        for key in sorted(block):
            corner, port, check = key
            if key not in model:
                misses.append(f"MISS {corner} {port} {check}: the block has a path, the model has none")
                continue
            compared += 1
            gain = optimism(check, block[key], model[key])
            if worst is None or gain > worst[0]:
                worst = (gain, key)
            if gain > MODEL_TOLERANCE:
                misses.append(f"MISS {corner} {port} {check}: block {block[key]:.3f} ns, model "
                              f"{model[key]:.3f} ns, optimistic by {gain * 1000:.0f} ps")
            if port in TABLE_PORTS:
                table.append([corner, port, CHECK_NAMES[check], f"{block[key]:.3f}",
                              f"{model[key]:.3f}", f"{(model[key] - block[key]) * 1000:+.0f}"])
        for key in sorted(set(model) - set(block)):
            untimed.append(f"{key[0]} {key[1]} {key[2]}: the model has an arc, the block no path")

    order = {port: index for index, port in enumerate(TABLE_PORTS)}
    table.sort(key=lambda row: (row[0] != "slow", order[row[1]], row[2]))
    text = rst_table(["Corner", "Port", "Check", "Block (ns)", "Model (ns)", "Difference (ps)"], table)
    if arguments.table:
        with open(arguments.table, "w") as stream:
            stream.write(text + "\n")
    print(text)
    for line in untimed:
        print(f"note: {line}")
    if compared == 0:
        sys.exit("handoff_compare: FAIL (no port was compared)")
    print(f"handoff_compare: {compared} port checks compared, the model at most "
          f"{worst[0] * 1000:.1f} ps optimistic ({' '.join(worst[1])})")
    if misses:
        for line in misses:
            print(line)
        sys.exit(f"handoff_compare: FAIL ({len(misses)} model arcs optimistic by more than "
                 f"{MODEL_TOLERANCE * 1000:.0f} ps or missing)")
    print("handoff_compare: models PASS")


def log_sections(path):
    """Lines of a constraints session's log while the constraints are read, and check_setup's lines."""
    if not os.path.isfile(path):
        sys.exit(f"handoff_compare: FAIL ({path} is missing)")
    with open(path) as stream:
        lines = stream.read().splitlines()
    markers = ["handoff_constraints: reading constraints", "handoff_constraints: check_setup",
               "handoff_constraints: end of check_setup"]
    if any(marker not in lines for marker in markers):
        sys.exit(f"handoff_compare: FAIL ({path} lacks one of the sections {markers})")
    start, check, end = (lines.index(marker) for marker in markers)
    return lines[start + 1:check], [line.strip() for line in lines[check + 1:end] if line.strip()]


def compare_written(ours, theirs, fast_hold=False):
    """The constraints as both sessions' timers hold them, written back out.

    At the slow corner they must be equal. At the fast corner the project's
    budgets name the register at that corner's mean arrival, so the
    reference pins may differ there and nothing else may. With fast_hold
    the hand-off file's -min delays name the fast corner's registers, so at
    the slow corner the reference pins of -min delays may differ too.
    """
    texts = []
    for path in (ours, theirs):
        if not os.path.isfile(path):
            sys.exit(f"handoff_compare: FAIL ({path} is missing)")
        with open(path) as stream:
            texts.append([line for line in stream.read().splitlines() if not line.startswith("#")])
    if texts[0] == texts[1]:
        print(f"handoff_compare: {ours} equals {theirs}")
        return []
    # The timer writes a port's -min and -max lines in an order that follows
    # their reference pins, so the lines are compared as sets.
    texts = [sorted(text) for text in texts]
    if texts[0] == texts[1]:
        print(f"handoff_compare: {ours} equals {theirs} in another line order")
        return []
    if "-fast-" in ours:
        plain = [sorted(re.sub(r"-reference_pin \[get_pins \{[^}]*\}\]", "-reference_pin PIN", line) for line in text)
                 for text in texts]
        if plain[0] == plain[1]:
            pins = sorted(set(re.findall(r"-reference_pin \[get_pins \{([^}]*)\}\]", "\n".join(texts[1])))
                          - set(re.findall(r"-reference_pin \[get_pins \{([^}]*)\}\]", "\n".join(texts[0]))))
            print(f"note: {ours} equals {theirs} apart from the reference pins, which the project's "
                  f"constraints choose at this corner ({', '.join(pins)})")
            return []
    if fast_hold and "-slow-" in ours:
        plain = [sorted(re.sub(r"-reference_pin \[get_pins \{[^}]*\}\]", "-reference_pin PIN", line)
                        if " -min " in line else line for line in text) for text in texts]
        if plain[0] == plain[1]:
            print(f"note: {ours} equals {theirs} apart from the reference pins of the -min delays, "
                  f"which the hand-off constraints take from the fast corner")
            return []
    for number, (line_ours, line_theirs) in enumerate(itertools.zip_longest(*texts), start=1):
        if line_ours != line_theirs:
            return [f"MISS {ours} and {theirs} differ from line {number}: {line_ours!r} against {line_theirs!r}"]
    return []


def compare_constraints(arguments):
    columns = ["mode", "corner", "source", "setup", "hold", "port_setup", "port_hold"]
    figures = {}
    for path in arguments.slack:
        for row in read_rows(path, columns):
            figures[(row["mode"], row["corner"], row["source"])] = {
                name: float(row[name]) for name in columns[3:]}
    misses = []
    table = []
    for mode, corner, check in (("func", "slow", "setup"), ("func", "fast", "hold"),
                                ("shift", "slow", "setup"), ("shift", "fast", "hold")):
        for figure, paths in ((check, "all"), (f"port_{check}", "port")):
            values = []
            for source in ("handoff", "project"):
                key = (mode, corner, source)
                if key not in figures:
                    sys.exit(f"handoff_compare: FAIL (no {check} figure of {mode} at {corner} "
                             f"from the {source} constraints)")
                values.append(figures[key][figure])
            difference = values[0] - values[1]
            if abs(difference) > SLACK_TOLERANCE:
                misses.append(f"MISS {mode} {corner} {check} ({paths} paths): hand-off {values[0]:.4f} ns, "
                              f"project {values[1]:.4f} ns")
            table.append([mode, corner, check, paths, f"{values[1]:.4f}", f"{values[0]:.4f}",
                          f"{difference * 1000:+.1f}"])
    text = rst_table(["Mode", "Corner", "Check", "Paths", "Project (ns)", "Hand-off (ns)", "Difference (ps)"],
                     table)
    if arguments.table:
        with open(arguments.table, "w") as stream:
            stream.write(text + "\n")
    print(text)

    gaps = {}
    for path in arguments.log:
        reading, setup_check = log_sections(path)
        for line in reading:
            if "warning" in line.lower() or "error" in line.lower():
                misses.append(f"MISS {path}: {line}")
        gaps[path] = setup_check
    for path, setup_check in gaps.items():
        project_path = path.replace("-handoff.log", "-project.log")
        if project_path == path:
            sys.exit(f"handoff_compare: FAIL ({path} is no log of the hand-off constraints)")
        project_reading, project_check = log_sections(project_path)
        for line in sorted(set(setup_check) - set(project_check)):
            misses.append(f"MISS {path}: check_setup gives '{line}', the project's constraints do not")
        for line in sorted(set(project_check) - set(setup_check)):
            misses.append(f"MISS {path}: check_setup lacks '{line}', which the project's constraints give")
        if setup_check:
            print(f"note: check_setup in {path} gives as with the project's constraints: "
                  + "; ".join(line for line in setup_check))
        misses.extend(compare_written(path[:-len(".log")] + ".sdc", project_path[:-len(".log")] + ".sdc",
                                      arguments.hold_reference == "fast"))
    if misses:
        for line in misses:
            print(line)
        sys.exit(f"handoff_compare: FAIL ({len(misses)} differences or warnings)")
    print("handoff_compare: constraints PASS")


def first_difference(ours, theirs):
    """Line number and lines where two SPEF files first differ, apart from *DATE."""
    with open(ours) as first, open(theirs) as second:
        number = 0
        for number, (line_ours, line_theirs) in enumerate(itertools.zip_longest(first, second), start=1):
            if line_ours and line_theirs and line_ours.startswith("*DATE") and line_theirs.startswith("*DATE"):
                continue
            if line_ours != line_theirs:
                return number, line_ours, line_theirs
    return None, number, None


def compare_parasitics(arguments):
    misses = []
    for ours, theirs in zip(arguments.ours, arguments.theirs):
        for path in (ours, theirs):
            if not os.path.isfile(path):
                sys.exit(f"handoff_compare: FAIL ({path} is missing)")
        number, line_ours, line_theirs = first_difference(ours, theirs)
        if number is None:
            print(f"handoff_compare: {ours} equals {theirs} apart from *DATE ({line_ours} lines)")
        else:
            misses.append(f"MISS {ours} and {theirs} differ from line {number}: "
                          f"{(line_ours or 'end of file').strip()!r} against {(line_theirs or 'end of file').strip()!r}")
    if misses:
        for line in misses:
            print(line)
        sys.exit(f"handoff_compare: FAIL ({len(misses)} parasitics files differ)")
    print("handoff_compare: parasitics PASS")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    models = commands.add_parser("models", help="port figures of the timing models against the block's")
    models.add_argument("--block", nargs="+", required=True)
    models.add_argument("--model", nargs="+", required=True)
    models.add_argument("--table")
    constraints = commands.add_parser("constraints", help="worst slack from the hand-off constraints against the project's")
    constraints.add_argument("--slack", nargs="+", required=True)
    constraints.add_argument("--log", nargs="+", required=True)
    constraints.add_argument("--table")
    constraints.add_argument("--hold-reference", choices=["slow", "fast"], default="slow",
                             help="corner whose reference registers the hand-off file's -min delays name")
    parasitics = commands.add_parser("parasitics", help="hand-off SPEF files against the sign-off's")
    parasitics.add_argument("--ours", nargs="+", required=True)
    parasitics.add_argument("--theirs", nargs="+", required=True)
    arguments = parser.parse_args()
    if arguments.command == "models":
        if len(arguments.block) != len(arguments.model):
            sys.exit("handoff_compare: FAIL (as many block files as model files are needed)")
        compare_models(arguments)
    elif arguments.command == "constraints":
        compare_constraints(arguments)
    else:
        if len(arguments.ours) != len(arguments.theirs):
            sys.exit("handoff_compare: FAIL (as many files of ours as of the sign-off's are needed)")
        compare_parasitics(arguments)


if __name__ == "__main__":
    main()
