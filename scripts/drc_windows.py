#!/usr/bin/env python3
"""DRC window coverage: where each sampled DRC run's windows lie, and which no run checked.

The sign-off's DRC reports do not name their windows. Each run leaves one cut file per window
(drc/windowN.gds), holding the shapes near that window, so the window is taken as the grid square
that holds the most centres of its small shapes. The die is split into COLUMNS x ROWS equal
windows.
"""

import argparse
import glob
import os
import re
import sys

import klayout.db as db

SMALL_UM = 5.0


def window_of(path, width, height, columns, rows):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    xs, ys = [], []
    for layer in layout.layer_indexes():
        for shape in top.shapes(layer).each():
            box = shape.dbbox()
            if box.width() < SMALL_UM and box.height() < SMALL_UM:
                xs.append(box.center().x)
                ys.append(box.center().y)
    if not xs:
        sys.exit(f"drc windows: FAIL, no small shapes in {path}")

    # Take the grid square that holds most shape centres, and refuse a near tie
    counts = {}
    for x, y in zip(xs, ys):
        square = (int(x / (width / columns)), int(y / (height / rows)))
        counts[square] = counts.get(square, 0) + 1
    ranked = sorted(counts.items(), key=lambda item: -item[1])
    if len(ranked) > 1 and ranked[1][1] * 1.5 > ranked[0][1]:
        sys.exit(f"drc windows: FAIL, {path} lies between windows {ranked[0]} and {ranked[1]}")
    return ranked[0][0]


def macro_boxes(def_path, lef_paths, with_names=False):
    """Boxes of the macros in a DEF, in um, from their LEF sizes, and their instance names."""
    sizes = {}
    for path in lef_paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    units = 1000
    boxes, names = [], []
    placed = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    for line in open(def_path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        match = placed.search(line)
        if match and match.group(2) in sizes:
            name, master, x, y, orient = match.groups()
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            box = (int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height)
            boxes.append(box)
            names.append(name.replace("\\", ""))
    return (boxes, names) if with_names else boxes


def net_windows(text, step_x, step_y, wanted=None):
    """(net, window) for each window that a routed wire of a net crosses, from DEF text, and the
    names of the nets read."""
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    nets_section = text[text.index("\nNETS "):text.index("\nEND NETS")]
    found, read = set(), set()
    for entry in nets_section.split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1].replace("\\", "")
        if wanted is not None and name not in wanted:
            continue
        read.add(name)
        for segment in re.split(r"\bNEW\b|\+ ROUTED", entry)[1:]:
            points = []
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment):
                previous = points[-1] if points else (None, None)
                px = previous[0] if x == "*" else int(x) / units
                py = previous[1] if y == "*" else int(y) / units
                points.append((px, py))
            for (x0, y0), (x1, y1) in zip(points, points[1:] or points):
                for column in range(int(min(x0, x1) / step_x), int(max(x0, x1) / step_x) + 1):
                    for row in range(int(min(y0, y1) / step_y), int(max(y0, y1) / step_y) + 1):
                        found.add((name, (column, row)))
    return sorted(found), read


def eco_windows(def_path, changes_path, step_x, step_y):
    """Windows that hold a cell the ECO added or a wire of a net that it added or routed again."""
    cells, nets = set(), set()
    group = None
    for line in open(changes_path):
        if line.startswith("# "):
            group = line[2:].split(":")[0]
        elif line.strip() and group in ("added", "moved", "resized"):
            cells.add(line.split()[0])
        elif line.strip() and group in ("nets added", "nets rerouted", "nets reconnected"):
            nets.add(line.split()[0])
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    windows = {}

    def mark(x0, y0, x1, y1, what):
        for column in range(int(min(x0, x1) / step_x), int(max(x0, x1) / step_x) + 1):
            for row in range(int(min(y0, y1) / step_y), int(max(y0, y1) / step_y) + 1):
                windows.setdefault((column, row), set()).add(what)

    found_cells = 0
    for name, x, y in re.findall(r"^\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                 text, re.M):
        if name.replace("\\", "") in cells:
            mark(int(x) / units, int(y) / units, int(x) / units, int(y) / units, "cell " + name)
            found_cells += 1
    crossed, read = net_windows(text, step_x, step_y, nets)
    for name, window in crossed:
        windows.setdefault(window, set()).add("net " + name)
    found_nets = len(read)
    if found_cells != len(cells) or found_nets != len(nets):
        sys.exit(f"drc windows: FAIL, found {found_cells} of {len(cells)} ECO cells and {found_nets} of "
                 f"{len(nets)} ECO nets in {def_path}")
    return windows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="sign-off output folders of DRC runs")
    parser.add_argument("--width", type=float, required=True)
    parser.add_argument("--height", type=float, required=True)
    parser.add_argument("--columns", type=int, default=29)
    parser.add_argument("--rows", type=int, default=15)
    parser.add_argument("--report", required=True)
    parser.add_argument("--def", dest="def_path", help="layout whose macros are marked on the map")
    parser.add_argument("--macro-lef", action="append", default=[], help="LEF of a macro master")
    parser.add_argument("--eco-changes", help="an ECO's list of changed cells and nets; each window that "
                        "holds one must have been checked")
    arguments = parser.parse_args()

    covered = {}
    lines = []
    for run in arguments.runs:
        cuts = glob.glob(os.path.join(run, "drc", "window*.gds"))
        if not cuts:
            sys.exit(f"drc windows: FAIL, no window cuts in {run}/drc")
        windows = set()
        for cut in sorted(cuts, key=lambda name: int(re.findall(r"(\d+)\.gds$", name)[0])):
            windows.add(window_of(cut, arguments.width, arguments.height, arguments.columns, arguments.rows))
        if len(windows) != len(cuts):
            sys.exit(f"drc windows: FAIL, {run} has {len(cuts)} cuts on {len(windows)} windows")
        for window in windows:
            covered.setdefault(window, []).append(os.path.basename(os.path.normpath(run)))
        line = f"{os.path.basename(os.path.normpath(run))}: {len(windows)} windows"
        print(f"drc windows: {line}")
        lines.append(line + ": " + " ".join(f"c{c}r{r}" for c, r in sorted(windows)))

    total = arguments.columns * arguments.rows
    step_x = arguments.width / arguments.columns
    step_y = arguments.height / arguments.rows

    # Windows wholly inside a macro, which DRC takes as a black box
    inside = set()
    if arguments.def_path:
        boxes = macro_boxes(arguments.def_path, arguments.macro_lef)
        if not boxes:
            sys.exit(f"drc windows: FAIL, no macro of the given LEFs in {arguments.def_path}")
        for column in range(arguments.columns):
            for row in range(arguments.rows):
                x0, y0 = column * step_x, row * step_y
                if any(b[0] <= x0 and b[1] <= y0 and b[2] >= x0 + step_x and b[3] >= y0 + step_y for b in boxes):
                    inside.add((column, row))
    unchecked = [(c, r) for c in range(arguments.columns) for r in range(arguments.rows) if (c, r) not in covered]
    unchecked_in_macros = [window for window in unchecked if window in inside]

    lines.append("")
    lines.append(f"windows checked by at least one run: {len(covered)} of {total}")
    lines.append(f"windows no run checked: {len(unchecked)}")
    if arguments.def_path:
        lines.append(f"  of which wholly inside a macro: {len(unchecked_in_macros)} (of {len(inside)} such windows)")
    lines.append("")
    lines.append("map, north up, one character a window: number of runs that checked it (+ for 10 or more),")
    lines.append("'.' for none, 'm' for none and wholly inside a macro")
    for row in reversed(range(arguments.rows)):
        text = ""
        for column in range(arguments.columns):
            count = len(covered.get((column, row), []))
            if count == 0:
                text += "m" if (column, row) in inside else "."
            else:
                text += "+" if count > 9 else str(count)
        lines.append(f"r{row:02d} {text}")
    # Windows no run checked, by place
    lines.append("")
    lines.append("windows no run checked, outside the macros (column, row: x and y range in um)")
    for column, row in unchecked:
        if (column, row) not in inside:
            lines.append(f"c{column}r{row}: x {column * step_x:.1f} to {(column + 1) * step_x:.1f}, "
                         f"y {row * step_y:.1f} to {(row + 1) * step_y:.1f}")

    # Windows no run checked over the macros, with the macro and the signal nets routed above it
    if arguments.def_path and unchecked_in_macros:
        boxes, names = macro_boxes(arguments.def_path, arguments.macro_lef, with_names=True)
        above = {}
        for net, window in net_windows(open(arguments.def_path).read(), step_x, step_y)[0]:
            above.setdefault(window, []).append(net)
        lines.append("")
        lines.append("windows no run checked, wholly inside a macro (column, row: place, macro, signal nets routed "
                     "across it, clock nets among them)")
        for column, row in unchecked_in_macros:
            x0, y0 = column * step_x, row * step_y
            macro = [name for box, name in zip(boxes, names)
                     if box[0] <= x0 and box[1] <= y0 and box[2] >= x0 + step_x and box[3] >= y0 + step_y]
            nets = above.get((column, row), [])
            clocks = [net for net in nets if net.startswith(("clock_trunk", "clknet", "sram_clock", "clk"))]
            lines.append(f"c{column}r{row}: x {x0:.1f} to {x0 + step_x:.1f}, y {y0:.1f} to {y0 + step_y:.1f}, "
                         f"{macro[0]}, {len(nets)} nets" + (f", clock nets {' '.join(clocks)}" if clocks else ""))

    # Windows that the ECO touched
    missed = []
    if arguments.eco_changes:
        if not arguments.def_path:
            sys.exit("drc windows: FAIL, --eco-changes needs --def of the ECO layout")
        touched = eco_windows(arguments.def_path, arguments.eco_changes, step_x, step_y)
        lines.append("")
        lines.append(f"windows that hold an ECO cell or wire: {len(touched)}")
        for window in sorted(touched):
            runs = covered.get(window, [])
            if not runs:
                missed.append(window)
            lines.append(f"c{window[0]}r{window[1]}: {len(touched[window])} ECO items, checked by "
                         f"{', '.join(runs) if runs else 'NO RUN'}")
        lines.append(f"ECO windows no run checked: {len(missed)}")
    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print(f"drc windows: {len(covered)} of {total} windows checked, {len(unchecked)} not checked, "
          f"{len(unchecked_in_macros)} of them wholly inside a macro")
    print(f"drc windows: report in {arguments.report}")
    if arguments.eco_changes:
        print(f"drc windows: {len(missed)} windows with ECO cells or wires not checked: "
              + " ".join(f"c{c}r{r}" for c, r in missed))
        if missed:
            sys.exit(1)


if __name__ == "__main__":
    main()
