#!/usr/bin/env python3
"""Decap map: the decaps, SRAMs and clock trunk buffers of a DEF, drawn as a PNG."""

import re
import struct
import sys
import zlib


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units, die, parts = 1000, None, []
    component = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    in_components = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(n) for n in re.findall(r"-?\d+", line)]
            die = (numbers[0], numbers[1], numbers[2], numbers[3])
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = component.search(line)
            if match:
                name, master, x, y, orient = match.groups()
                parts.append((name, master, int(x) / units, int(y) / units, orient))
    return units, [value / units for value in die], parts


def boxes(parts, sizes, label):
    """Each placed part with its width and height in um, turned with its orientation."""
    for name, master, x, y, orient in parts:
        if master not in sizes:
            sys.exit(f"{label}: no LEF size for {master}")
        w, h = sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            w, h = h, w
        yield name, master, x, y, w, h


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def canvas(die, scale=4.0):
    """A black picture of the die, four pixels to the um, and a function that fills a box in um."""
    width = int((die[2] - die[0]) * scale) + 1
    height = int((die[3] - die[1]) * scale) + 1
    pixels = [[0] * (3 * width) for _ in range(height)]

    def fill(x, y, w, h, colour):
        x0, x1 = int((x - die[0]) * scale), int((x + w - die[0]) * scale + 0.999)
        y0, y1 = int((y - die[1]) * scale), int((y + h - die[1]) * scale + 0.999)
        for row in range(max(0, y0), min(height, max(y1, y0 + 1))):
            line = pixels[height - 1 - row]
            for column in range(max(0, x0), min(width, max(x1, x0 + 1))):
                line[3 * column:3 * column + 3] = colour

    return width, height, pixels, fill


def main():
    def_path, png_path, *lefs = sys.argv[1:]
    sizes = read_sizes(lefs)
    _, die, parts = read_def(def_path)
    width, height, pixels, fill = canvas(die)
    colours = {"sram": (90, 110, 140), "decap": (230, 60, 40), "trunk": (250, 220, 40), "cell": (45, 45, 45)}

    counts = {"decap": 0, "sram": 0, "trunk": 0}
    layers = {"cell": [], "sram": [], "decap": [], "trunk": []}
    for name, master, x, y, w, h in boxes(parts, sizes, "decap map"):
        if master.startswith("fakeram"):
            kind = "sram"
        elif master.startswith("DECAP"):
            kind = "decap"
        elif name.startswith("clock_trunk_"):
            kind = "trunk"
        elif master.startswith(("FILLER", "TAPCELL")):
            continue
        else:
            kind = "cell"
        layers[kind].append((x, y, w, h))
        counts[kind] = counts.get(kind, 0) + 1
    for kind in ("cell", "sram", "decap", "trunk"):
        for x, y, w, h in layers[kind]:
            if kind == "trunk":
                x, y, w, h = x - 1.5, y - 1.5, w + 3.0, h + 3.0
            fill(x, y, w, h, colours[kind])
    write_png(png_path, width, height, pixels)
    print(f"decap map: {counts['decap']} decaps, {counts['sram']} SRAMs, {counts['trunk']} trunk buffers "
          f"drawn to {png_path}")
    if counts["decap"] == 0 or counts["sram"] != 10:
        sys.exit("decap map: FAIL, expected decaps and ten SRAMs")


if __name__ == "__main__":
    main()
