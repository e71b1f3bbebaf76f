"""Every pin of a layout against a reference layout's, pin by pin.

The die area and each pin of the PINS section (net, direction, use, every
port shape with its layer, and the placement with its orientation) must be
the same in both DEFs. A grade that drops in for the released block is
compared with the released routed layout. One line is printed a pin, and
the last line is PASS or FAIL.
"""

import argparse
import re
import sys


def fail(message):
    print(f"FAIL  pin compare: {message}")
    sys.exit(1)


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA (.*) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        fail(f"{path} has no UNITS, DIEAREA or PINS section")
    pins = {}
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            fail(f"{path}: unparsed pin statement {' '.join(words)[:80]}")
        pins[words[1]] = " ".join(words[2:])
    if len(pins) != int(section.group(1)):
        fail(f"{path}: PINS says {section.group(1)} pins, {len(pins)} read")
    return int(units.group(1)), " ".join(die.group(1).split()), pins


def summary(body):
    """Layer and first shape, and the placement, for the printed line."""
    layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
    placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", body)
    shapes = len(re.findall(r"\+ LAYER ", body))
    text = []
    if layer:
        text.append(f"{layer.group(1)} ({layer.group(2)} {layer.group(3)}) ({layer.group(4)} {layer.group(5)})")
    if shapes > 1:
        text.append(f"{shapes} shapes")
    if placed:
        text.append(f"at ({placed.group(1)} {placed.group(2)}) {placed.group(3)}")
    return ", ".join(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="the reference layout's DEF")
    parser.add_argument("--layout", required=True, help="the layout's DEF")
    arguments = parser.parse_args()

    reference_units, reference_die, reference = read_def(arguments.reference)
    units, die, pins = read_def(arguments.layout)
    faults = []
    if units != reference_units:
        faults.append(f"DEF units {units}, reference {reference_units}")
    if die != reference_die:
        faults.append(f"die area {die}, reference {reference_die}")

    print(f"  {'pin':<22} {'shape and placement (DEF units)':<60} result")
    for name in sorted(set(reference) | set(pins), key=lambda n: re.sub(r"\d+", lambda m: m.group().zfill(4), n)):
        if name not in pins:
            result = "MISSING"
            faults.append(f"{name} missing")
            shown = summary(reference[name])
        elif name not in reference:
            result = "NEW"
            faults.append(f"{name} not in the reference")
            shown = summary(pins[name])
        elif pins[name] != reference[name]:
            result = f"MOVED (reference: {summary(reference[name])})"
            faults.append(f"{name} differs")
            shown = summary(pins[name])
        else:
            result = "same"
            shown = summary(pins[name])
        print(f"  {name:<22} {shown:<60} {result}")

    same = len([name for name in pins if reference.get(name) == pins[name]])
    if faults:
        print(f"FAIL  pin compare: {len(faults)} differences, {'; '.join(faults[:5])}")
        sys.exit(1)
    print(f"PASS pin compare: die area and all {same} of {len(reference)} pins equal to the reference")


if __name__ == "__main__":
    main()
