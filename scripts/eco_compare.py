#!/usr/bin/env python3
"""Cells and nets that differ between two routed DEF files"""

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", re.S | re.M)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+))?")


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
    if not match:
        sys.exit(f"eco-compare: FAIL, no {name} section")
    return match.group(1)


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    components = {}
    for name, master, rest in COMPONENT.findall(section(text, "COMPONENTS")):
        placement = PLACEMENT.search(rest)
        if not placement:
            sys.exit(f"eco-compare: FAIL, component {name} has no placement")
        components[unescape(name)] = (master, placement.groups())
    nets = {}
    for entry in section(text, "NETS").split(";"):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        header, _, routing = entry.partition("+ ROUTED")
        name = unescape(header.split()[1])
        connections = sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", header))
        nets[name] = ([(unescape(a), b) for a, b in connections], " ".join(routing.split()))
    return components, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="DEF of the release")
    parser.add_argument("final", help="DEF of the ECO layout")
    parser.add_argument("--report", required=True)
    parser.add_argument("--filler", default="FILLER", help="prefix of filler masters")
    args = parser.parse_args()

    start_cells, start_nets = read_def(args.start)
    final_cells, final_nets = read_def(args.final)
    print(f"eco-compare: {len(start_cells)} and {len(final_cells)} components, "
          f"{len(start_nets)} and {len(final_nets)} nets")

    def is_filler(cells, name):
        return cells[name][0].startswith(args.filler)

    lines = []
    counts = {}
    groups = [
        ("added", sorted(n for n in final_cells if n not in start_cells and not is_filler(final_cells, n))),
        ("removed", sorted(n for n in start_cells if n not in final_cells and not is_filler(start_cells, n))),
        ("resized", sorted(n for n in final_cells if n in start_cells and not is_filler(final_cells, n)
                           and final_cells[n][0] != start_cells[n][0])),
        ("moved", sorted(n for n in final_cells if n in start_cells and not is_filler(final_cells, n)
                         and final_cells[n][1] != start_cells[n][1])),
        ("fillers added", sorted(n for n in final_cells if n not in start_cells and is_filler(final_cells, n))),
        ("fillers removed", sorted(n for n in start_cells if n not in final_cells and is_filler(start_cells, n))),
        ("nets added", sorted(n for n in final_nets if n not in start_nets)),
        ("nets removed", sorted(n for n in start_nets if n not in final_nets)),
        ("nets reconnected", sorted(n for n in final_nets if n in start_nets
                                    and final_nets[n][0] != start_nets[n][0])),
        ("nets rerouted", sorted(n for n in final_nets if n in start_nets
                                 and final_nets[n][1] != start_nets[n][1])),
    ]
    for label, names in groups:
        counts[label] = len(names)
        lines.append(f"# {label}: {len(names)}")
        for name in names:
            cells = final_cells if name in final_cells else start_cells
            if name in cells:
                master, placement = cells[name]
                lines.append(f"{name} {master} {' '.join(p or '' for p in placement).strip()}")
            else:
                lines.append(name)
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for label, names in groups:
        print(f"eco-compare: {label} {len(names)}")


if __name__ == "__main__":
    main()
