# Hand-off LEF read back into the database: every pin's antenna figures as the router sees them

import os
import re
import sys

import odb

tech_lef = os.environ["TECH_LEF"]
block_lef = os.environ["BLOCK_LEF"]
top = os.environ["TOP"]

database = odb.dbDatabase.create()
odb.read_lef(database, tech_lef)
odb.read_lef(database, block_lef)
master = database.findMaster(top)
if master is None:
    print(f"antenna read-back: FAIL (no master {top} in {block_lef})")
    sys.exit(1)

# Figures as written in the file
written = {}
pin = None
with open(block_lef) as lef:
    for line in lef:
        words = line.split()
        if len(words) == 2 and words[0] == "PIN":
            pin = words[1]
            written[pin] = {"ANTENNAGATEAREA": [], "ANTENNADIFFAREA": [], "ANTENNAMAXAREACAR": []}
        elif pin and words == ["END", pin]:
            pin = None
        elif pin and words and words[0] in written[pin]:
            match = re.match(r"\S+\s+([\d.eE+-]+)\s+LAYER\s+(\S+)\s*;", line.strip())
            if not match:
                print(f"antenna read-back: FAIL (unparsed line of {pin}: {line.strip()})")
                sys.exit(1)
            written[pin][words[0]].append((round(float(match.group(1)), 6), match.group(2)))


def entries(pairs):
    return [(round(value, 6), layer.getName()) for value, layer in pairs]


misses = 0
with_figures = 0
labels = {"ANTENNAGATEAREA": "gate area", "ANTENNADIFFAREA": "diffusion area", "ANTENNAMAXAREACAR": "block CAR"}
examples = {"clk", "rst_n", "scan_mode", "irq", "bf_tdata[0]", "rec_tdata[0]"}
for mterm in master.getMTerms():
    name = mterm.getName()
    if mterm.getSigType() in ("POWER", "GROUND"):
        continue
    model = mterm.getDefaultAntennaModel() if mterm.hasDefaultAntennaModel() else None
    seen = {
        "ANTENNAGATEAREA": entries(model.getGateArea()) if model else [],
        "ANTENNADIFFAREA": entries(mterm.getDiffArea()),
        "ANTENNAMAXAREACAR": entries(model.getMaxAreaCAR()) if model else [],
    }
    if name not in written:
        print(f"MISS: {name} is in the database but not in {block_lef}")
        misses += 1
        continue
    for kind, values in seen.items():
        if sorted(values) != sorted(written[name][kind]):
            print(f"MISS: {name} {kind}: database {values}, file {written[name][kind]}")
            misses += 1
    if seen["ANTENNAGATEAREA"] or seen["ANTENNADIFFAREA"]:
        with_figures += 1
    if name in examples:
        print(f"pin {name} {mterm.getIoType()}: " + ", ".join(
            f"{labels[kind]} {value} at {layer}" for kind, values in seen.items() for value, layer in values))

print(f"antenna read-back: {with_figures} of {len(written) - 2} signal pins carry figures in the database")
if misses:
    print(f"antenna read-back: FAIL ({misses} misses)")
    sys.exit(1)
print("antenna read-back: PASS")
