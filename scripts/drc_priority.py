#!/usr/bin/env python3
"""DRC window priority from a routed DEF"""

import argparse
import re
import sys

TRUNK = re.compile(r"clock_trunk_\S+$")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)$")


def fail(message):
    sys.exit(f"drc priority: FAIL, {message}")


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
    if not match:
        fail(f"no {name} section")
    return match.group(1)


def segments(name, routing, units):
    """Wire segments of one net in um, as (x0, y0, x1, y1). Vias and patches carry no length."""
    found = []
    for path in re.split(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\b|\bNEW\b", routing)[1:]:
        words = re.findall(r"\([^)]*\)|\S+", path.split(" + ")[0])
        last, drawn = None, True
        index = 1
        while index < len(words):
            word = words[index]
            if word.startswith("("):
                match = POINT.match(word)
                if not match or last is None and "*" in match.groups():
                    fail(f"cannot read point {word} of net {name}")
                try:
                    x = last[0] if match.group(1) == "*" else int(match.group(1)) / units
                    y = last[1] if match.group(2) == "*" else int(match.group(2)) / units
                except ValueError:
                    fail(f"cannot read point {word} of net {name}")
                if last and drawn and (x, y) != last:
                    if x != last[0] and y != last[1]:
                        fail(f"net {name} has a wire that is not horizontal or vertical at {word}")
                    found.append((*last, x, y))
                last, drawn = (x, y), True
            elif word in ("RECT", "MASK", "TAPERRULE", "STYLE"):
                index += 1
            elif word == "VIRTUAL":
                drawn = False
            elif word != "TAPER" and last is None:
                fail(f"net {name} names {word} before any point")
            index += 1
    return found


def read_def(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        fail(f"{path} has no UNITS or DIEAREA")
    units = int(units.group(1))
    die = [int(value) / units for value in die.groups()]

    # Find the trunk cells and where they sit, and keep every placed cell for the classes asked first
    cells, placed = {}, {}
    for name, x, y in re.findall(r"^\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                 section(text, "COMPONENTS"), re.M):
        placed[name] = (int(x) / units, int(y) / units)
        if TRUNK.match(name):
            cells[name] = placed[name]
    if not cells:
        fail(f"no placed clock_trunk_* cell in {path}")

    # Read the routed signal nets
    nets, trunk_nets = {}, []
    for entry in re.split(r";\s*$", section(text, "NETS"), flags=re.M):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        header = entry.split("+ ROUTED")[0]
        if re.search(r"\+\s+USE\s+(?:POWER|GROUND)\b", header):
            continue
        nets[words[1]] = segments(words[1], entry, units)
        # Trunk cells are buffers, so the net on a trunk cell's Y pin is the one it drives
        if any(TRUNK.match(cell) and pin == "Y" for cell, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", header)):
            trunk_nets.append(words[1])
    if not nets:
        fail(f"no signal net in {path}")
    if len(trunk_nets) < len(cells):
        fail(f"found {len(trunk_nets)} nets driven by the {len(cells)} clock_trunk_* cells")
    return die, cells, nets, trunk_nets, placed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path", help="routed DEF")
    parser.add_argument("--columns", type=int, default=29)
    parser.add_argument("--rows", type=int, default=15)
    parser.add_argument("--top", type=int, help="print only the first windows of the ranking")
    parser.add_argument("--first", action="append", default=[], metavar="LABEL=REGEX",
                        help="rank the windows that hold a cell whose name matches REGEX ahead of the trunk, "
                             "in the order given")
    arguments = parser.parse_args()

    print(f"drc priority: reading {arguments.def_path}")
    die, cells, nets, trunk_nets, placed = read_def(arguments.def_path)
    step_x = (die[2] - die[0]) / arguments.columns
    step_y = (die[3] - die[1]) / arguments.rows

    def column(x):
        return min(max(int((x - die[0]) / step_x), 0), arguments.columns - 1)

    def row(y):
        return min(max(int((y - die[1]) / step_y), 0), arguments.rows - 1)

    # Share each wire among the windows it crosses
    wire = {(c, r): 0.0 for c in range(arguments.columns) for r in range(arguments.rows)}
    trunk = set()
    for name, found in nets.items():
        for x0, y0, x1, y1 in found:
            x0, x1, y0, y1 = min(x0, x1), max(x0, x1), min(y0, y1), max(y0, y1)
            for c in range(column(x0), column(x1) + 1):
                for r in range(row(y0), row(y1) + 1):
                    left, bottom = die[0] + c * step_x, die[1] + r * step_y
                    wire[c, r] += (max(0.0, min(x1, left + step_x) - max(x0, left))
                                   + max(0.0, min(y1, bottom + step_y) - max(y0, bottom)))
                    if name in trunk_nets:
                        trunk.add((c, r))
    for x, y in cells.values():
        trunk.add((column(x), row(y)))
    print(f"drc priority: {len(nets)} signal nets, {sum(wire.values()):.0f} um of wire")
    print(f"drc priority: {len(cells)} trunk cells driving {', '.join(trunk_nets)}, over {len(trunk)} windows")

    # Find the windows of each class asked first
    classes = []
    for entry in arguments.first:
        label, _, pattern = entry.partition("=")
        if not pattern:
            fail(f"--first {entry} is not LABEL=REGEX")
        windows = {(column(x), row(y)) for name, (x, y) in placed.items() if re.search(pattern, name)}
        if not windows:
            fail(f"no placed cell matches {pattern} for {label}")
        matched = sum(1 for name in placed if re.search(pattern, name))
        print(f"drc priority: {label}: {matched} cells over {len(windows)} windows")
        classes.append((label, windows))

    def first_class(window):
        for place, (_, windows) in enumerate(classes):
            if window in windows:
                return place
        return len(classes)

    # Rank the classes asked first, then the trunk windows, then by wire length
    by_wire = sorted(wire, key=lambda window: -wire[window])
    wire_rank = {window: place + 1 for place, window in enumerate(by_wire)}
    ranked = sorted(wire, key=lambda window: (first_class(window), window not in trunk, -wire[window]))
    labels = [label for label, _ in classes]
    print(f"{'rank':>4}  {'window':<7} {'x um':>13}  {'y um':>13}  {'class':<12} {'trunk':<5} {'wire um':>8}  {'by wire':>7}")
    for place, (c, r) in enumerate(ranked[:arguments.top], 1):
        x0, y0 = die[0] + c * step_x, die[1] + r * step_y
        kind = labels[first_class((c, r))] if first_class((c, r)) < len(labels) else "-"
        print(f"{place:>4}  {f'c{c}r{r}':<7} {x0:6.1f}-{x0 + step_x:<6.1f}  {y0:6.1f}-{y0 + step_y:<6.1f}  "
              f"{kind:<12} {'yes' if (c, r) in trunk else '-':<5} {wire[c, r]:8.1f}  {wire_rank[c, r]:>7}")


if __name__ == "__main__":
    main()
