# Fault: the first shape of one pin in a LEF abstract moved along its edge
# usage: move_lef_pin.py LEF PIN DISTANCE_UM
import re
import sys

from textedit import fail, read, write

lef_path, pin, distance = sys.argv[1], sys.argv[2], float(sys.argv[3])
text = read(lef_path)
block = re.search(rf"^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}\n", text, re.M | re.S)
if not block:
    fail(f"no pin {pin} in {lef_path}")
shape = re.compile(r"^(\s+RECT\s+)(-?[\d.]+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+)", re.M).search(text, block.start(), block.end())
if not shape:
    fail(f"pin {pin} has no RECT in {lef_path}")
x0, y0, x1, y1 = (float(shape.group(index)) for index in range(2, 6))
# Pins on the east and west edges move north, the others east
if x0 <= 0 or x1 >= float(re.search(r"SIZE (\S+) BY", text).group(1)):
    y0, y1 = y0 + distance, y1 + distance
else:
    x0, x1 = x0 + distance, x1 + distance
moved = f"{shape.group(1)}{x0:g} {y0:g} {x1:g} {y1:g}"
write(lef_path, text[:shape.start()] + moved + text[shape.end():])
print(f"{pin}: {shape.group(0).strip()} -> {moved.strip()}")
