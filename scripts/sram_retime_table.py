#!/usr/bin/env python3
"""Table of the SRAM path classes of each release under the present and the kit's derates.

Reads FOLDER/RELEASE-DERATES/sram_paths_RELEASE-DERATES_CORNER.tsv (scripts/sram_paths.tcl) for
each release given, derates 'present' and 'kit', corners ss and ff, and prints one row a class
and release: setup and hold slack at SS and FF under each set, and the change.

usage: sram_retime_table.py FOLDER RELEASE...
"""
import os
import sys


def fail(message):
    print(f"sram-retime: FAIL, {message}")
    sys.exit(1)


def read(folder, label, corner):
    path = os.path.join(folder, label, f"sram_paths_{label}_{corner}.tsv")
    if not os.path.exists(path):
        fail(f"no {path}")
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:4] != ["class", "pins", "setup_ps", "hold_ps"]:
            fail(f"{path}: unexpected header {header}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}: unparsed line {line!r}")
            rows[fields[0]] = (fields[2], fields[3], fields[4])
    if not rows:
        fail(f"{path} has no rows")
    return rows


def main():
    if len(sys.argv) < 3:
        fail("usage: sram_retime_table.py FOLDER RELEASE...")
    folder, releases = sys.argv[1], sys.argv[2:]
    print("Worst slack (ps) through the SRAM pins: 10% derates of releases 1.0-1.4 -> kit-scaled derates")
    print(f"{'release':7s} {'class':18s} {'setup SS':>17s} {'setup FF':>17s} {'hold SS':>17s} {'hold FF':>17s}")
    worst = {}
    for release in releases:
        data = {(d, c): read(folder, f"{release}-{d}", c) for d in ("present", "kit") for c in ("ss", "ff")}
        for cls in data[("present", "ss")]:
            cells = []
            for kind, index in (("setup", 0), ("hold", 1)):
                for corner in ("ss", "ff"):
                    before = data[("present", corner)][cls][index]
                    after = data[("kit", corner)][cls][index]
                    cells.append(f"{before:>7s} -> {after:>6s}")
                    if after != "-":
                        key = (release, kind, corner)
                        if key not in worst or float(after) < worst[key][0]:
                            worst[key] = (float(after), cls)
            print(f"{release:7s} {cls:18s} " + " ".join(f"{c:>17s}" for c in cells))
    print()
    print("Worst class under the kit-scaled derates")
    for (release, kind, corner), (value, cls) in sorted(worst.items()):
        print(f"{release:7s} {kind:5s} {corner.upper()}: {value:7.1f} ps ({cls})")


if __name__ == "__main__":
    main()
