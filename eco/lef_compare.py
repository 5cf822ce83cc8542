#!/usr/bin/env python3
"""A later LEF abstract (the ECO's by default) against a release's (1.0 by default): size, class and every pin's
direction, use and shapes must be equal. Antenna figures and obstructions
may differ, since the ECO changes the cells behind the pins.

usage: lef_compare.py RELEASE_LEF ECO_LEF [NAME]

NAME is how the messages call the later abstract ('the ECO' by default).
"""
import re
import sys

MACRO_WORDS = {"FOREIGN", "CLASS", "SIZE", "ORIGIN", "SYMMETRY", "SITE", "PROPERTY"}
PIN_WORDS = {"DIRECTION", "USE", "SHAPE", "MUSTJOIN", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY",
             "GROUNDSENSITIVITY"}
GEOMETRY_WORDS = {"LAYER", "RECT", "POLYGON", "VIA", "WIDTH", "CLASS"}


class Unreadable(Exception):
    pass


def statements(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    text = re.sub(r"#[^\n]*", "", text)
    number = 0
    for line in text.split("\n"):
        number += 1
        for part in line.split(";"):
            words = part.split()
            if words:
                yield number, words


def read_lef(path):
    macros = {}
    stream = statements(path)
    for number, words in stream:
        if words[0] != "MACRO":
            continue
        if len(words) != 2:
            raise Unreadable(f"{path}:{number}: unparsed MACRO line")
        name = words[1]
        macro = {"fields": {}, "pins": {}}
        macros[name] = macro
        for number, words in stream:
            head = words[0]
            if head == "END" and words[1:] == [name]:
                break
            if head in MACRO_WORDS:
                macro["fields"][head] = " ".join(words[1:])
            elif head == "PIN" and len(words) == 2:
                macro["pins"][words[1]] = read_pin(path, stream, words[1])
            elif head == "OBS":
                skip_block(path, stream)
            else:
                raise Unreadable(f"{path}:{number}: unparsed line in MACRO {name}: {' '.join(words)}")
        else:
            raise Unreadable(f"{path}: MACRO {name} has no END")
    return macros


def read_pin(path, stream, name):
    pin = {"fields": {}, "shapes": []}
    for number, words in stream:
        head = words[0]
        if head == "END" and words[1:] == [name]:
            pin["shapes"].sort()
            return pin
        if head in PIN_WORDS:
            pin["fields"][head] = " ".join(words[1:])
        elif head.startswith("ANTENNA"):
            continue
        elif head == "PORT":
            pin["shapes"].append(read_port(path, stream, name))
        else:
            raise Unreadable(f"{path}:{number}: unparsed line in PIN {name}: {' '.join(words)}")
    raise Unreadable(f"{path}: PIN {name} has no END")


# A port is its layers, each with its sorted shapes in microns
def read_port(path, stream, name):
    layers = []
    layer = None
    for number, words in stream:
        head = words[0]
        if head == "END" and len(words) == 1:
            return tuple(sorted((layer_name, tuple(sorted(shapes))) for layer_name, shapes in layers))
        if head not in GEOMETRY_WORDS:
            raise Unreadable(f"{path}:{number}: unparsed line in a port of {name}: {' '.join(words)}")
        if head == "LAYER":
            layer = (words[1], [])
            layers.append(layer)
        elif head in {"RECT", "POLYGON", "VIA"}:
            shape = (head,) + tuple(number_or_word(word) for word in words[1:])
            # A via carries its own layers, so it is kept apart from the current one
            if head == "VIA":
                layers.append(("VIA", [shape]))
            elif layer is None:
                raise Unreadable(f"{path}:{number}: {head} before any LAYER in a port of {name}")
            else:
                layer[1].append(shape)
    raise Unreadable(f"{path}: a port of {name} has no END")


def number_or_word(word):
    try:
        return round(float(word), 4)
    except ValueError:
        return word


def skip_block(path, stream):
    for number, words in stream:
        if words == ["END"]:
            return
    raise Unreadable(f"{path}: OBS has no END")


def describe(ports):
    return "; ".join(f"{layer} {' '.join(f'{word:g}' if isinstance(word, float) else word for word in shape)}"
                     for port in ports for layer, shapes in port for shape in shapes) or "none"


def main():
    if len(sys.argv) not in (3, 4, 5):
        raise SystemExit("usage: lef_compare.py RELEASE_LEF ECO_LEF [NAME [RELEASE_NAME]]")
    release_path, eco_path = sys.argv[1:3]
    later = sys.argv[3] if len(sys.argv) >= 4 else "the ECO"
    earlier = sys.argv[4] if len(sys.argv) == 5 else "release 1.0"
    try:
        release = read_lef(release_path)
        eco = read_lef(eco_path)
    except Unreadable as error:
        print(f"FAIL: {error}")
        return 1
    if len(release) != 1 or set(release) != set(eco):
        print(f"FAIL: macros {sorted(release)} in {release_path} and {sorted(eco)} in {eco_path}, one of the same name expected")
        return 1

    misses = 0
    name = next(iter(release))
    old, new = release[name], eco[name]
    for field in sorted(set(old["fields"]) | set(new["fields"])):
        before, after = old["fields"].get(field, "-"), new["fields"].get(field, "-")
        if before == after:
            print(f"ok: {field} {after}")
        else:
            print(f"MISS: {field} {before} in {earlier}, {after} in {later}")
            misses += 1

    old_pins, new_pins = old["pins"], new["pins"]
    for pin in sorted(set(old_pins) - set(new_pins)):
        print(f"MISS: pin {pin} is missing from {later}")
        misses += 1
    for pin in sorted(set(new_pins) - set(old_pins)):
        print(f"MISS: pin {pin} is new in {later}")
        misses += 1
    equal = 0
    for pin in sorted(set(old_pins) & set(new_pins)):
        before, after = old_pins[pin], new_pins[pin]
        for field in sorted(set(before["fields"]) | set(after["fields"])):
            if before["fields"].get(field) != after["fields"].get(field):
                print(f"MISS: pin {pin} {field} {before['fields'].get(field, '-')} in {earlier}, "
                      f"{after['fields'].get(field, '-')} in {later}")
                misses += 1
        if before["shapes"] != after["shapes"]:
            print(f"MISS: pin {pin} shapes {describe(before['shapes'])} in {earlier}, "
                  f"{describe(after['shapes'])} in {later}")
            misses += 1
        elif before["fields"] == after["fields"]:
            equal += 1
    print(f"pins: {len(old_pins)} in {earlier}, {len(new_pins)} in {later}, {equal} equal in direction, use and shapes")

    if misses:
        print(f"FAIL: {misses} differences between {release_path} and {eco_path}")
        return 1
    print(f"PASS: {eco_path} has the size and pins of {release_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
