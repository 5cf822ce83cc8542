# Fault: one slice register moved off its slot in the DEF
# usage: move_slot_register.py DEF SLOTS DISTANCE_UM
# The first register of the slot list moves DISTANCE_UM to the east.
import sys

from textedit import component_pattern, def_units, fail, read, write

def_path, slots_path, distance = sys.argv[1], sys.argv[2], float(sys.argv[3])
lines = open(slots_path).read().splitlines()
if len(lines) < 2:
    fail(f"no registers in {slots_path}")
register = lines[1].split(",")[0]
text = read(def_path)
step = round(distance * def_units(text))
pattern = component_pattern(register)
if len(pattern.findall(text)) != 1:
    fail(f"{register} is not placed once in {def_path}")
text = pattern.sub(lambda match: f"{match.group(1)}{int(match.group(2)) + step} {match.group(3)}"
                   f"{match.group(4)}{match.group(5)}{match.group(6)}", text)
write(def_path, text)
print(f"{register} moved {distance} um east")
