#!/usr/bin/env python3
"""Hold the SRAM derate table of each constraint file to the output of sram_scaling.py.

usage: sram_derates_check.py DERATES.tsv SDC...
"""
import re
import sys

ORDER = [("cell_delay", "late"), ("cell_delay", "early"), ("cell_check", "late"), ("cell_check", "early")]


def fail(message):
    print(f"sram-derates: FAIL, {message}")
    sys.exit(1)


def derived(path):
    table = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or line.startswith("corner\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                fail(f"{path}: unparsed line {line!r}")
            table.setdefault(fields[0], {})[(fields[1], fields[2])] = fields[3]
    if sorted(table) != ["FF", "SS", "TT"]:
        fail(f"{path}: corners {sorted(table)}, not SS, TT and FF")
    return {corner: [row[key] for key in ORDER] for corner, row in table.items()}


def in_sdc(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^set sram_kit_derates \{\n(.*?)^\}", text, re.S | re.M)
    if not match:
        fail(f"{path}: no sram_kit_derates table")
    table = {}
    for line in match.group(1).splitlines():
        row = re.fullmatch(r"\s*(SS|TT|FF) \{([0-9. ]+)\}\s*", line)
        if not row:
            fail(f"{path}: unparsed line {line!r} in sram_kit_derates")
        table[row.group(1)] = row.group(2).split()
    return table


def main():
    if len(sys.argv) < 3:
        fail("usage: sram_derates_check.py DERATES.tsv SDC...")
    want = derived(sys.argv[1])
    status = 0
    for sdc in sys.argv[2:]:
        have = in_sdc(sdc)
        for corner in ("SS", "TT", "FF"):
            got = have.get(corner)
            if got != want[corner]:
                print(f"sram-derates: {sdc} {corner}: {got}, derived {want[corner]}")
                status = 1
            # No derate weaker than the 10% of releases 1.0-1.4
            if got and (float(got[0]) < 1.10 or float(got[1]) > 0.90 or float(got[2]) < 1.10 or float(got[3]) < 1.10):
                print(f"sram-derates: {sdc} {corner}: {got} is weaker than 1.10/0.90/1.10/1.10")
                status = 1
    if status:
        fail("the constraints' SRAM derates differ from the derivation")
    print(f"sram-derates: PASS, {len(sys.argv) - 2} constraint files hold the derived table "
          + "; ".join(f"{c} {' '.join(want[c])}" for c in ("SS", "TT", "FF")))


if __name__ == "__main__":
    main()
