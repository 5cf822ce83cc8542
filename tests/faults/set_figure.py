# Fault: one figure of a 'figure key value' record of the flow replaced
# usage: set_figure.py FILE FIGURE KEY VALUE
import sys

from textedit import fail, read, write

path, figure, key, value = sys.argv[1:5]
lines = read(path).splitlines()
found = [index for index, line in enumerate(lines) if line.split()[:2] == [figure, key]]
if len(found) != 1:
    fail(f"{len(found)} lines '{figure} {key}' in {path}")
old = lines[found[0]].split()[2]
lines[found[0]] = f"{figure} {key} {value}"
write(path, "\n".join(lines) + "\n")
print(f"{path}: {figure} {key} {old} -> {value}")
