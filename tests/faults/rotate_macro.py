# Fault: one SRAM macro of the placed DEF turned by 180 degrees
# usage: rotate_macro.py DEF
# The last macro in the DEF gets orientation S, which keeps its outline.
import re
import sys

from textedit import fail, read, write

def_path = sys.argv[1]
text = read(def_path)
pattern = re.compile(r"^(\s*- (\S+) RM_IHPSG13_\S+ \+ (?:PLACED|FIXED) \( -?\d+ -?\d+ \) )(\S+)( ;)", re.M)
macros = list(pattern.finditer(text))
if not macros:
    fail(f"no macro in {def_path}")
last = macros[-1]
text = text[:last.start(3)] + "S" + text[last.end(3):]
write(def_path, text)
print(f"{last.group(2)}: orientation {last.group(3)} turned to S")
