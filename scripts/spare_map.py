#!/usr/bin/env python3
"""Spare map: the spare islands, SRAMs, logic and clock trunk of a DEF, drawn as a PNG."""

import re
import sys

from decap_map import boxes, canvas, read_def, read_sizes, write_png

FULL_ONLY = ("buffer", "mux", "flop", "tie_high")
SPARE_NAME = re.compile(r"spare(\d+)_([a-z_]+?)(\d+)$")


def main():
    def_path, png_path, *lefs = sys.argv[1:]
    sizes = read_sizes(lefs)
    _, die, parts = read_def(def_path)
    width, height, pixels, fill = canvas(die)
    colours = {"cell": (45, 45, 45), "sram": (90, 110, 140), "trunk": (250, 220, 40),
               "small": (60, 200, 90), "full": (240, 70, 200), "ring": (80, 200, 250)}

    # Sort the cells into layers, and each spare island into full or small by its kinds
    layers = {"cell": [], "sram": [], "trunk": []}
    islands = {}
    for name, master, x, y, w, h in boxes(parts, sizes, "spare map"):
        spare = SPARE_NAME.match(name)
        if spare:
            island = islands.setdefault(int(spare.group(1)), {"boxes": [], "kinds": set()})
            island["boxes"].append((x, y, w, h))
            island["kinds"].add(spare.group(2))
        elif master.startswith("fakeram"):
            layers["sram"].append((x, y, w, h))
        elif name.startswith("clock_trunk_"):
            layers["trunk"].append((x - 1.5, y - 1.5, w + 3.0, h + 3.0))
        elif not master.startswith(("FILLER", "TAPCELL", "DECAP")):
            layers["cell"].append((x, y, w, h))
    for kind in ("cell", "sram", "trunk"):
        for box in layers[kind]:
            fill(*box, colours[kind])

    # Mark each island by a square of 3 um round its row, coloured by its kind
    counts = {"full": 0, "small": 0, "ring": 0}
    for island in islands.values():
        x0 = min(box[0] for box in island["boxes"])
        y0 = min(box[1] for box in island["boxes"])
        x1 = max(box[0] + box[2] for box in island["boxes"])
        y1 = max(box[1] + box[3] for box in island["boxes"])
        kind = "full" if island["kinds"] & set(FULL_ONLY) else "small"
        if "ring_flop" in island["kinds"]:
            kind = "ring"
        counts[kind] += 1
        middle_x, middle_y = (x0 + x1) / 2, (y0 + y1) / 2
        fill(middle_x - 3.0, middle_y - 1.5, 6.0, 3.0, colours[kind])
    write_png(png_path, width, height, pixels)
    print(f"spare map: {counts['full']} full islands (magenta), {counts['ring']} of them with ring flops "
          f"(cyan), {counts['small']} small islands (green), {len(layers['sram'])} SRAMs drawn to {png_path}")
    if not islands or len(layers["sram"]) != 10:
        sys.exit("spare map: FAIL, expected spare islands and ten SRAMs")


if __name__ == "__main__":
    main()
