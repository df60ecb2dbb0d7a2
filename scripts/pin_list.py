#!/usr/bin/env python3
"""Pin list

Writes the outline and signal pins of a routed DEF, in DEF syntax, so that a later layout can
take their edges and order without the whole layout being built.
"""
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: pin_list.py ROUTED.def LABEL")
    source, label = sys.argv[1:]
    text = open(source).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;$", text, re.M)
    die = re.search(r"^DIEAREA .*;$", text, re.M)
    pins = re.search(r"^PINS \d+ ;\n(.*?)^END PINS$", text, re.M | re.S)
    if not (units and die and pins):
        sys.exit(f"pin-list: FAIL, {source} has no units, outline or pins")
    blocks = re.findall(r"^\s*- .*?;\n", pins.group(1), re.M | re.S)
    signals = [block for block in blocks if "+ SPECIAL" not in block]
    if not signals:
        sys.exit(f"pin-list: FAIL, {source} has no signal pins")
    print(f"# Outline and signal pins of {label}, written by scripts/pin_list.py from its routed DEF")
    print(units.group(0))
    print(die.group(0))
    print(f"PINS {len(signals)} ;")
    print("".join(signals), end="")
    print("END PINS")
    print(f"pin-list: {len(signals)} signal pins of {label}", file=sys.stderr)


if __name__ == "__main__":
    main()
