#!/usr/bin/env python3
"""Scaling of the SRAMs' typical timing to the slow and fast corners, from the kit's own cells.

The SRAMs have one view, at the typical corner. This script reads the kit's Liberty tables of
its flops (clock to output, setup and hold) and buffers (delay) at the SS, TT and FF corners and
gives, for each kind of SRAM arc, the ratio of the corner's value to the typical one at the slews
and loads that the SRAM pins see (from sram_pin_conditions.tcl). Each kind takes its worst ratio
over the cells, their table points inside the pins' range, rise and fall, and the 5% on-chip
variation goes on top. The derates that it writes are never weaker than the 10% that every
release before 1.5 used: late at least 1.10 and early at most 0.90 on delays, and at least 1.10 on
checks.

The ratios are taken over a box of slews and loads (by default clock slew 15 to 45 ps, data slew
3.5 to 120 ps, read-data load 0.5 to 8 fF). With --conditions, it first holds every timed SRAM pin
of a layout to the box, at every corner, and fails if one lies outside.

usage: sram_scaling.py --lib-dir DIR [--out TSV] [--report TXT] [--conditions DIR]
"""
import argparse
import gzip
import itertools
import math
import os
import re
import sys

CORNERS = ("SS", "TT", "FF")
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
FLOPS = ["DFFHQNx1", "DFFHQNx2", "DFFHQNx3"]
BUFFERS = ["BUFx2", "BUFx4", "BUFx6f"]
OCV = 0.05
FLOOR_LATE = 1.10
CEIL_EARLY = 0.90


def fail(message):
    print(f"sram-scaling: FAIL, {message}")
    sys.exit(1)


def library_file(lib_dir, group, flavour, corner):
    pattern = re.compile(rf"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_\d+\.lib(\.gz)?$")
    names = sorted(n for n in os.listdir(lib_dir) if pattern.match(n))
    if len(names) != 1:
        fail(f"{len(names)} Liberty files for {group} {flavour} {corner} in {lib_dir}")
    return os.path.join(lib_dir, names[0])


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def block(text, start):
    """Text of the brace block whose '{' is at or after start."""
    open_at = text.index("{", start)
    depth = 0
    for position in range(open_at, len(text)):
        char = text[position]
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return text[open_at + 1:position]
    fail("unbalanced braces")


def groups(text, kind):
    """(argument, body) of each group of a kind directly inside text."""
    result = []
    for match in re.finditer(rf"\b{kind}\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{{", text):
        result.append((match.group(1), block(text, match.end() - 1)))
    return result


def numbers(body, name):
    match = re.search(rf"\b{name}\s*\(([^)]*)\)", body)
    if not match:
        return None
    rows = re.findall(r"\"([^\"]*)\"", match.group(1))
    return [[float(v) for v in row.split(",")] for row in rows]


def table(body):
    index_1 = numbers(body, "index_1")
    index_2 = numbers(body, "index_2")
    values = numbers(body, "values")
    if index_1 is None or values is None:
        fail("a table without index_1 or values")
    return index_1[0], (index_2[0] if index_2 else None), values


def cell_body(text, cell):
    found = groups(text, "cell")
    for name, body in found:
        if name == cell:
            return body
    fail(f"no cell {cell}")


def arc(text, cell, pin, related, timing_type, table_names):
    """Tables of one arc of a cell: {table name: (index_1, index_2, values)}."""
    body = cell_body(text, cell)
    for pin_name, pin_body in groups(body, "pin"):
        if pin_name != pin:
            continue
        for _, timing_body in groups(pin_body, "timing"):
            rel = re.search(r"related_pin\s*:\s*\"?(\w+)\"?", timing_body)
            kind = re.search(r"timing_type\s*:\s*\"?(\w+)\"?", timing_body)
            if rel and rel.group(1) == related and kind and kind.group(1) == timing_type:
                tables = {}
                for name in table_names:
                    found = groups(timing_body, name)
                    if found:
                        tables[name] = table(found[0][1])
                if len(tables) != len(table_names):
                    fail(f"{cell} {pin} {timing_type}: tables {sorted(tables)} of {table_names}")
                return tables
    fail(f"{cell}: no {timing_type} arc from {related} to {pin}")


def points(index, low, high):
    """Table points inside [low, high], with the range's ends clamped to the table."""
    low = min(max(low, index[0]), index[-1])
    high = min(max(high, index[0]), index[-1])
    inside = [v for v in index if low <= v <= high]
    return sorted(set(inside + [low, high]))


def lookup(index_1, index_2, values, x, y):
    """Bilinear interpolation inside a table (x on index_1, y on index_2)."""
    def bracket(index, v):
        for i in range(len(index) - 1):
            if index[i] <= v <= index[i + 1]:
                return i
        fail(f"{v} outside the table {index}")
    i = bracket(index_1, x)
    tx = (x - index_1[i]) / (index_1[i + 1] - index_1[i])
    if index_2 is None:
        row = values[0]
        return row[i] + tx * (row[i + 1] - row[i])
    j = bracket(index_2, y)
    ty = (y - index_2[j]) / (index_2[j + 1] - index_2[j])
    v00, v01 = values[i][j], values[i][j + 1]
    v10, v11 = values[i + 1][j], values[i + 1][j + 1]
    return (v00 * (1 - tx) * (1 - ty) + v10 * tx * (1 - ty) + v01 * (1 - tx) * ty + v11 * tx * ty)


def read_conditions(folder):
    conditions = {}
    for corner in CORNERS:
        path = os.path.join(folder, f"sram_pin_conditions_{corner.lower()}.tsv")
        if not os.path.exists(path):
            fail(f"no {path}")
        with open(path) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            if header != ["class", "pins", "slew_min_ps", "slew_max_ps", "load_min_ff", "load_max_ff"]:
                fail(f"{path}: unexpected header {header}")
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 6:
                    fail(f"{path}: unparsed line {line!r}")
                cls = fields[0]
                entry = conditions.setdefault(cls, {})
                for key, value in zip(header[2:], fields[2:]):
                    if value == "-":
                        continue
                    value = float(value)
                    if key.endswith("min_ps") or key.endswith("min_ff"):
                        entry[key] = min(entry.get(key, value), value)
                    else:
                        entry[key] = max(entry.get(key, value), value)
    for cls, keys in (("clock", ("slew_min_ps", "slew_max_ps")), ("address", ("slew_min_ps", "slew_max_ps")),
                      ("enable", ("slew_min_ps", "slew_max_ps")), ("write_data", ("slew_min_ps", "slew_max_ps")),
                      ("read_data", ("load_min_ff", "load_max_ff"))):
        for key in keys:
            if key not in conditions.get(cls, {}):
                fail(f"no {key} for {cls} in {folder}")
    return conditions


def ratios(tables_by_corner, xs, ys):
    """Ratios corner/TT of each table at every (x, y), for SS and FF."""
    result = {"SS": [], "FF": []}
    for name in tables_by_corner["TT"]:
        for x, y in itertools.product(xs, ys if ys else [None]):
            typical = lookup(*tables_by_corner["TT"][name], x, y)
            for corner in ("SS", "FF"):
                value = lookup(*tables_by_corner[corner][name], x, y)
                ratio = value / typical if typical > 0 else float("nan")
                result[corner].append((ratio, typical, value, name, x, y))
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--conditions", help="folder of sram_pin_conditions_CORNER.tsv to hold to the box")
    parser.add_argument("--out", help="derates to write")
    parser.add_argument("--clock-slew-ps", type=float, nargs=2, default=[15.0, 45.0])
    parser.add_argument("--data-slew-ps", type=float, nargs=2, default=[3.5, 120.0])
    parser.add_argument("--load-ff", type=float, nargs=2, default=[0.5, 8.0])
    parser.add_argument("--report")
    parser.add_argument("--check-floor-ps", type=float, default=10.0,
                        help="a setup or hold table whose typical values have a smaller RMS over the box "
                             "gives no fit")
    args = parser.parse_args()
    box = {"clock": args.clock_slew_ps, "data": args.data_slew_ps, "load": args.load_ff}
    if args.conditions:
        # Every timed SRAM pin of the layout must lie inside the box, at every corner
        conditions = read_conditions(args.conditions)
        outside = []
        for cls, entry in conditions.items():
            key, (low, high) = (("load", box["load"]) if cls == "read_data" else
                                ("clock", box["clock"]) if cls == "clock" else ("data", box["data"]))
            unit = "fF" if key == "load" else "ps"
            lo = entry["load_min_ff" if key == "load" else "slew_min_ps"]
            hi = entry["load_max_ff" if key == "load" else "slew_max_ps"]
            status = "inside" if low <= lo and hi <= high else "OUTSIDE"
            print(f"box {cls:10s} {lo:8.2f} to {hi:8.2f} {unit}, box {low:g} to {high:g}: {status}")
            if status != "inside":
                outside.append(cls)
        if outside:
            fail(f"the SRAM pins' {', '.join(outside)} lie outside the box of the derivation")
        print("box: PASS, every timed SRAM pin lies inside the box of the derivation")
        if not args.out:
            return
    clock = {"slew_min_ps": box["clock"][0], "slew_max_ps": box["clock"][1]}
    data_low, data_high = box["data"]
    load = {"load_min_ff": box["load"][0], "load_max_ff": box["load"][1]}

    texts = {}
    def text(group, flavour, corner):
        key = (group, flavour, corner)
        if key not in texts:
            texts[key] = read_text(library_file(args.lib_dir, group, FLAVOURS[flavour], corner))
        return texts[key]

    # Clock to output: the ratio at every point of the box, for the flops' CLK to QN and the
    # buffers' delay, which stand for the SRAM's decoder and drivers
    delays = []
    fits = {"setup": [], "hold": []}
    for flavour in FLAVOURS:
        for flop in FLOPS:
            cell = f"{flop}_ASAP7_75t_{flavour}"
            tabs = {c: arc(text("SEQ", flavour, c), cell, "QN", "CLK", "rising_edge", ["cell_rise", "cell_fall"])
                    for c in CORNERS}
            idx1, idx2, _ = tabs["TT"]["cell_rise"]
            found = ratios(tabs, points(idx1, clock["slew_min_ps"], clock["slew_max_ps"]),
                           points(idx2, load["load_min_ff"], load["load_max_ff"]))
            delays += [(corner, cell, "CLK->QN") + r for corner in found for r in found[corner]]

            # Setup and hold: one scale for each table, fitted over the box
            for check, kind in (("setup_rising", "setup"), ("hold_rising", "hold")):
                tabs = {c: arc(text("SEQ", flavour, c), cell, "D", "CLK", check, ["rise_constraint", "fall_constraint"])
                        for c in CORNERS}
                for name in ("rise_constraint", "fall_constraint"):
                    idx1, idx2, _ = tabs["TT"][name]
                    grid = list(itertools.product(points(idx1, data_low, data_high),
                                                  points(idx2, clock["slew_min_ps"], clock["slew_max_ps"])))
                    typical = [lookup(*tabs["TT"][name], x, y) for x, y in grid]
                    rms = math.sqrt(sum(v * v for v in typical) / len(typical))
                    for corner in ("SS", "FF"):
                        value = [lookup(*tabs[corner][name], x, y) for x, y in grid]
                        scale = sum(t * v for t, v in zip(typical, value)) / sum(t * t for t in typical)
                        fits[kind].append((corner, cell, f"{check} {name}", scale, rms, len(grid)))
        for buffer in BUFFERS:
            cell = f"{buffer}_ASAP7_75t_{flavour}"
            tabs = {c: arc(text("INVBUF", flavour, c), cell, "Y", "A", "combinational", ["cell_rise", "cell_fall"])
                    for c in CORNERS}
            idx1, idx2, _ = tabs["TT"]["cell_rise"]
            found = ratios(tabs, points(idx1, clock["slew_min_ps"], data_high),
                           points(idx2, load["load_min_ff"], load["load_max_ff"]))
            delays += [(corner, cell, "A->Y") + r for corner in found for r in found[corner]]

    derates = []
    lines = []
    delay_high = {}
    for corner in ("SS", "FF"):
        rows = [e for e in delays if e[0] == corner]
        high = max(rows, key=lambda e: e[3])
        low = min(rows, key=lambda e: e[3])
        delay_high[corner] = high[3]
        derates.append((corner, "cell_delay", "late", max(FLOOR_LATE, high[3] * (1 + OCV)), high))
        derates.append((corner, "cell_delay", "early", min(CEIL_EARLY, low[3] * (1 - OCV)), low))
        lines.append(f"clock to output {corner}: ratio {low[3]:.3f} to {high[3]:.3f} over {len(rows)} points; "
                     f"least {low[1]} {low[2]} {low[6]} at ({low[7]:.1f} ps, {low[8]:.2f} fF), "
                     f"greatest {high[1]} {high[2]} {high[6]} at ({high[7]:.1f} ps, {high[8]:.2f} fF)")

    # A table whose typical values stay near zero over the box scales without meaning, so it
    # gives no fit. A check is never scaled by less than the clock to output of its corner, since
    # the SRAM's setup and hold are delays of its own periphery.
    for kind, entries in fits.items():
        for corner in ("SS", "FF"):
            rows = [e for e in entries if e[0] == corner and e[4] >= args.check_floor_ps]
            if not rows:
                fail(f"no {kind} table above {args.check_floor_ps} ps RMS at {corner}")
            high = max(rows, key=lambda e: e[3])
            ratio = max(high[3], delay_high[corner])
            side = "late" if kind == "setup" else "early"
            derates.append((corner, "cell_check", side, max(FLOOR_LATE, ratio * (1 + OCV)), high))
            lines.append(f"{kind:15s} {corner}: greatest fit {high[3]:.3f} ({high[1]} {high[2]}, RMS {high[4]:.1f} ps "
                         f"over {high[5]} points, {len(rows)} of {len([e for e in entries if e[0] == corner])} tables "
                         f"fitted); taken {ratio:.3f}")
            # Sensitivity of the fit to the RMS floor
            spread = []
            for floor in (6.0, 8.0, 10.0, 12.0, 14.0):
                kept = [e[3] for e in entries if e[0] == corner and e[4] >= floor]
                spread.append(f"{floor:.0f} ps: {max(kept):.3f}" if kept else f"{floor:.0f} ps: none")
            lines.append(f"{'':15s} {corner}: greatest fit by RMS floor, " + ", ".join(spread))

    # TT keeps the present derates: its view is the SRAM's own
    derates += [("TT", "cell_delay", "late", FLOOR_LATE, None), ("TT", "cell_delay", "early", CEIL_EARLY, None),
                ("TT", "cell_check", "late", FLOOR_LATE, None), ("TT", "cell_check", "early", FLOOR_LATE, None)]
    with open(args.out, "w") as handle:
        handle.write("# Generated by scripts/sram_scaling.py from the kit's Liberty and the SRAM pins' slews and loads\n")
        handle.write("corner\tkind\tside\tderate\n")
        for corner, kind, side, value, _ in sorted(derates):
            handle.write(f"{corner}\t{kind}\t{side}\t{math.ceil(value * 100 - 1e-9) / 100 if side == 'late' or kind == 'cell_check' else math.floor(value * 100 + 1e-9) / 100:.2f}\n")
    summary = [
        f"box: clock slew {clock['slew_min_ps']:.1f}-{clock['slew_max_ps']:.1f} ps, "
        f"data slew {data_low:.1f}-{data_high:.1f} ps, read-data load {load['load_min_ff']:.2f}-{load['load_max_ff']:.2f} fF",
    ] + lines
    for line in summary:
        print(line)
    if not args.out:
        fail("nothing to do: give --out or --conditions")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(summary) + "\n")
    with open(args.out) as handle:
        print(handle.read(), end="")


if __name__ == "__main__":
    main()
