# Fault: the block-side ratio (CAR) of one pin replaced in a hand-off antenna report
# usage: set_antenna_ratio.py REPORT PIN CAR
import re
import sys

from textedit import fail, read, write

path, pin, ratio = sys.argv[1], sys.argv[2], float(sys.argv[3])
text = read(path)
# Columns: pin, dir, gate, diff, metal, CAR, then the cell and source
rows = list(re.finditer(r"^(" + re.escape(pin) + r"\s+\S+\s+\S+\s+\S+\s+\S+\s+)(\S+)", text, re.M))
if len(rows) != 1:
    fail(f"{len(rows)} rows for {pin} in {path}")
row = rows[0]
old = row.group(2)
new = f"{ratio:.2f}".rjust(len(old))
write(path, text[:row.start(2)] + new + text[row.end(2):])
print(f"{pin}: CAR {old} -> {ratio:.2f}")
