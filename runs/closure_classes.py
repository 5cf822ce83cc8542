#!/usr/bin/env python3
"""Worst slack of each path class in a whole sign-off run.

usage: closure_classes.py TIMING_DIR
       closure_classes.py --table TABLE
       closure_classes.py --macros TIMING_DIR MACRO_CLOCK

TIMING_DIR is the sign-off run's timing folder (OUT/timing). Each class
prints its worst endpoint line from the run's sta.tsv, for the closure
record in runs/closure.rst. TABLE is one such endpoint table of the
functional mode, as flow/path_classes.tcl writes it for a layout stage;
its setup classes are printed, and its hold classes where it has hold
lines. MACRO_CLOCK is a layout's record of each macro's early clock
(macro_clock.txt); each macro's amount is printed beside its worst read,
control pin and address or data setup at slow and its hold at fast. An
unparsed slack line, or a class with no endpoint, fails.
"""
import os
import re
import sys

SETUP_CLASSES = [
    ("macro read into the read registers", lambda s, e: "u_macro/A_DOUT" in s and ".read_data[" in e),
    ("lane window, sums and threshold", lambda s, e: re.match(r"g_lane\[\d+\]\.u_lane\.(window|lead_line|lag_line|lead_out|lag_out|middle|index_state|sum_|greater_sum|threshold)", e)),
    ("lane compare, run rule and log amplitude", lambda s, e: re.match(r"g_lane\[\d+\]\.u_lane\.(cell_|best_|peak_|tested_|in_run|last_|first_\d)", e)),
    ("peak insertion", lambda s, e: re.match(r"g_lane\[\d+\]\.u_lane\.(entry_|fill_count|first_return|list_ready)", e)),
    ("vote window", lambda s, e: e.startswith("u_window.")),
    ("vote comparators and counts", lambda s, e: e.startswith("u_counter.")),
    ("bottom picker and seabed update", lambda s, e: e.startswith(("u_picker.", "u_seabed."))),
    ("record output and skid buffer", lambda s, e: e.startswith("u_output.")),
    ("host registers", lambda s, e: e.startswith("u_host.") and not s.startswith("ahb_")),
    ("macro control pins", lambda s, e: re.search(r"u_macro/A_(MEN|WEN|REN)$", e)),
    ("macro address and data pins", lambda s, e: re.search(r"u_macro/A_(ADDR|DIN|BM)\[", e)),
]
INPUTS = [
    ("input ports bf_*", ("bf_",)),
    ("input port rec_tready", ("rec_tready",)),
    ("input ports ahb_*, hresetn", ("ahb_", "hresetn")),
]
OUTPUTS = [
    ("output port bf_tready", ("bf_tready",)),
    ("output ports rec_*", ("rec_",)),
    ("output ports ahb_*, irq", ("ahb_", "irq")),
]
HOLD_CLASSES = [
    ("into the macros", lambda s, e: "u_macro/" in e),
    ("macro reads into the read registers", lambda s, e: "u_macro/A_DOUT" in s),
    ("scan paths", lambda s, e: e.endswith("/SCD")),
]


def instance(pin):
    return pin.rsplit("/", 1)[0]


def read_run(path):
    clocks = {}
    slacks = []
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "sink":
            clocks[instance(fields[2])] = fields[1]
        elif fields[0] == "slack":
            if len(fields) != 7:
                raise SystemExit(f"FAIL: unparsed slack line {number} of {path}")
            side, check, to_port, value, end, start = fields[1:]
            slacks.append((side, check, to_port == "1", float(value), end, start, line.rstrip("\n")))
    return clocks, slacks


def worst(rows, label):
    if not rows:
        raise SystemExit(f"FAIL: no endpoint in class '{label}'")
    row = min(rows, key=lambda row: row[3])
    print(f"{label:45s} {row[3]:+.3f}")
    print(f"    {row[6]}")
    return row


def clock_of(clocks, pin):
    # The SRAMs all run on clk and have no entry of their own
    name = instance(pin)
    if name in clocks:
        return clocks[name]
    if name.endswith("u_macro"):
        return "clk"
    raise SystemExit(f"FAIL: no clock for {pin}")


def is_port(pin):
    return "/" not in pin


def setup_classes(clocks, slacks):
    setup = [row for row in slacks if row[0] == "max" and row[1] in ("setup", "output setup")]
    internal = [row for row in setup if not row[2] and not is_port(row[5]) and not row[4].endswith("/GATE")]
    same_clock = [row for row in internal if not row[4].endswith("/SCD") and clock_of(clocks, row[4]) == clock_of(clocks, row[5])]
    for label, test in SETUP_CLASSES:
        worst([row for row in same_clock if test(row[5], row[4])], label)
    worst([row for row in setup if row[4].endswith("/GATE") and not is_port(row[5])], "clock gate enables")
    for label, prefixes in INPUTS:
        worst([row for row in setup if is_port(row[5]) and row[5].startswith(prefixes)], label)
    for label, prefixes in OUTPUTS:
        worst([row for row in setup if row[2] and row[4].startswith(prefixes)], label)
    worst([row for row in internal if clock_of(clocks, row[4]) != clock_of(clocks, row[5])], "crossing bounds")
    worst([row for row in setup if row[5].startswith("scan_") or row[4].startswith("scan_")], "scan ports")
    worst([row for row in slacks if row[0] == "max" and row[1] == "recovery"], "reset recovery")


def hold_classes(slacks):
    hold = [row for row in slacks if row[0] == "min" and row[1] in ("hold", "output hold")]
    for label, test in HOLD_CLASSES:
        worst([row for row in hold if test(row[5], row[4])], label)
    worst([row for row in hold if is_port(row[5]) and not row[5].startswith("scan_")], "input ports")
    worst([row for row in hold if row[2] and not row[4].startswith("scan_")], "output ports")
    worst(hold, "all")


def macro_table(timing, record):
    """Each macro's early clock (the layout's record) beside its worst paths."""
    early = {}
    for line in open(record):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        # Release 2.0's record (macro, mean, pin, early, levels, buffer), or
        # the revision's and the early-clock check's (macro, gate, mean, pin,
        # early, and two more)
        if len(fields) == 6:
            early[fields[0]] = float(fields[3])
        elif len(fields) == 7:
            early[fields[0]] = float(fields[4])
        else:
            raise SystemExit(f"FAIL: unparsed line of {record}: {line.rstrip()}")
    if not early:
        raise SystemExit(f"FAIL: no macro in {record}")
    _, slow = read_run(os.path.join(timing, "func", "slow_1p08V_125C", "sta.tsv"))
    _, fast = read_run(os.path.join(timing, "func", "fast_1p32V_m40C", "sta.tsv"))
    columns = [
        ("read, slow", slow, "max", lambda macro, s, e: s.startswith(macro + "/A_DOUT")),
        ("control pins, slow", slow, "max", lambda macro, s, e: re.match(re.escape(macro) + r"/A_(MEN|WEN|REN)$", e)),
        ("address and data, slow", slow, "max", lambda macro, s, e: re.match(re.escape(macro) + r"/A_(ADDR|DIN|BM)\[", e)),
        ("into the macro, fast hold", fast, "min", lambda macro, s, e: e.startswith(macro + "/")),
        ("read, fast hold", fast, "min", lambda macro, s, e: s.startswith(macro + "/A_DOUT")),
    ]
    print("macro\tearly_ns\t" + "\t".join(label for label, *_ in columns))
    for macro in sorted(early):
        figures = []
        for label, rows, side, test in columns:
            values = [row[3] for row in rows if row[0] == side and test(macro, row[5], row[4])]
            if not values:
                raise SystemExit(f"FAIL: no endpoint of '{label}' for {macro}")
            figures.append(f"{min(values):+.3f}")
        print(f"{macro}\t{early[macro]:.3f}\t" + "\t".join(figures))


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "--macros":
        macro_table(sys.argv[2], sys.argv[3])
        return
    if len(sys.argv) == 3 and sys.argv[1] == "--table":
        clocks, slacks = read_run(sys.argv[2])
        print("func, slow, setup")
        setup_classes(clocks, slacks)
        if any(row[0] == "min" for row in slacks):
            print("func, fast, hold")
            hold_classes(slacks)
        return
    if len(sys.argv) != 2:
        raise SystemExit("usage: closure_classes.py TIMING_DIR | --table TABLE | --macros TIMING_DIR MACRO_CLOCK")
    timing = sys.argv[1]

    clocks, slacks = read_run(os.path.join(timing, "func", "slow_1p08V_125C", "sta.tsv"))
    print("func, slow, setup")
    setup_classes(clocks, slacks)

    for corner in ("fast_1p32V_m40C", "slow_1p08V_125C"):
        clocks, slacks = read_run(os.path.join(timing, "func", corner, "sta.tsv"))
        print(f"func, {corner}, hold")
        hold_classes(slacks)

    for corner in ("slow_1p08V_125C", "fast_1p32V_m40C"):
        clocks, slacks = read_run(os.path.join(timing, "shift", corner, "sta.tsv"))
        print(f"shift, {corner}")
        worst([row for row in slacks if row[0] == "max"], "worst setup")
        worst([row for row in slacks if row[0] == "min"], "worst hold")


if __name__ == "__main__":
    main()
