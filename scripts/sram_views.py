#!/usr/bin/env python3
"""SRAM views scaled to the slow and fast corners, for the layout flow's sessions of two corners.

The timer holds one derate for every corner of a session, and the layout flow times SS and FF in
one session. For release 1.5 on, this writes run-time copies of the SRAMs' typical Liberty for each
corner, with clock to output, setup and hold scaled so that, under the 10% that the constraints
keep in such a session, the binding side of each arc equals the corner's derate in the
constraints' table: at SS the late clock to output, setup and hold; at FF the early clock to
output, setup and hold. The copies stay in the build folder; the sign-off and every session of
one corner read the kit's own views with the table's derates.

The copies also give every SRAM input pin a max_transition (by default 110 ps), so that the
flow's repair keeps the data slews inside the box over which the derates were derived (8 to
120 ps at every corner).

usage: sram_views.py --sdc FUNC.sdc --out DIR [--max-transition-ns T] LIB...
"""
import argparse
import math
import os
import re
import sys

from sram_derates_check import in_sdc

PRESENT = {"late": 1.10, "early": 0.90, "setup": 1.10, "hold": 1.10}


def fail(message):
    print(f"sram-views: FAIL, {message}")
    sys.exit(1)


def table(sdc):
    rows = {}
    for corner, values in in_sdc(sdc).items():
        if len(values) != 4:
            fail(f"{sdc}: row {corner} has not four derates")
        rows[corner] = dict(zip(("late", "early", "setup", "hold"), (float(v) for v in values)))
    if sorted(rows) != ["FF", "SS", "TT"]:
        fail(f"{sdc}: corners {sorted(rows)}")
    return rows


def factors(row, corner):
    # The delay's binding side: late at SS (setup through the read data), early at FF (hold)
    delay = row["late"] / PRESENT["late"] if corner == "SS" else row["early"] / PRESENT["early"]
    return {"delay": delay, "setup": row["setup"] / PRESENT["setup"], "hold": row["hold"] / PRESENT["hold"]}


def outward(value, factor):
    """Round away from the typical value, so that rounding never makes a view optimistic."""
    step = 1e-6
    return math.ceil(value / step - 1e-6) * step if factor >= 1.0 else math.floor(value / step + 1e-6) * step


def scale_values(body, factor):
    def scale_row(match):
        numbers = [float(v) for v in match.group(1).split(",")]
        return '"' + ", ".join(f"{outward(v * factor, factor):.6f}" for v in numbers) + '"'
    def scale_block(match):
        return match.group(1) + re.sub(r"\"([^\"]*)\"", scale_row, match.group(2)) + match.group(3)
    return re.sub(r"(values\s*\()([^)]*)(\))", scale_block, body)


def scale_library(text, scale, name):
    """Scale the delay tables of rising_edge arcs and the constraints of setup and hold arcs."""
    out = []
    position = 0
    counts = {"delay": 0, "setup": 0, "hold": 0}
    for match in re.finditer(r"timing\s*\(\s*\)\s*\{", text):
        start = match.end()
        depth = 1
        end = start
        while depth:
            if text[end] == "{":
                depth += 1
            elif text[end] == "}":
                depth -= 1
            end += 1
        body = text[start:end - 1]
        kind = re.search(r"timing_type\s*:\s*\"?(\w+)\"?", body)
        if not kind:
            fail(f"{name}: a timing group without timing_type")
        kind = kind.group(1)
        if kind == "rising_edge":
            body = re.sub(r"(cell_(?:rise|fall)\s*\([^)]*\)\s*\{)([^}]*)(\})",
                          lambda m: m.group(1) + scale_values(m.group(2), scale["delay"]) + m.group(3), body)
            counts["delay"] += 1
        elif kind in ("setup_rising", "hold_rising"):
            key = kind.split("_")[0]
            body = re.sub(r"((?:rise|fall)_constraint\s*\([^)]*\)\s*\{)([^}]*)(\})",
                          lambda m: m.group(1) + scale_values(m.group(2), scale[key]) + m.group(3), body)
            counts[key] += 1
        else:
            fail(f"{name}: timing_type {kind} is not handled")
        out.append(text[position:start])
        out.append(body)
        position = end - 1
    out.append(text[position:])
    for key, count in counts.items():
        if count == 0:
            fail(f"{name}: no {key} arc was scaled")
    return "".join(out), counts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--max-transition-ns", type=float, default=0.110)
    parser.add_argument("libs", nargs="+")
    args = parser.parse_args()
    rows = table(args.sdc)
    for corner in ("SS", "FF"):
        scale = factors(rows[corner], corner)
        folder = os.path.join(args.out, corner)
        os.makedirs(folder, exist_ok=True)
        for lib in args.libs:
            with open(lib) as handle:
                text = handle.read()
            scaled, counts = scale_library(text, scale, lib)
            scaled, inputs = re.subn(r"(direction\s*:\s*input\s*;)",
                                     rf"\1\n        max_transition : {args.max_transition_ns:.3f} ;", scaled)
            if inputs < 5:
                fail(f"{lib}: {inputs} input pins or buses, not 5")
            header = (f"/* Run-time copy of {os.path.basename(lib)} for the {corner} corner of the layout flow,\n"
                      f"   written by scripts/sram_views.py: clock to output x{scale['delay']:.4f}, setup x{scale['setup']:.4f},\n"
                      f"   hold x{scale['hold']:.4f}, under the constraints' 10%; input max_transition\n"
                      f"   {args.max_transition_ns:.3f} ns */\n")
            with open(os.path.join(folder, os.path.basename(lib)), "w") as handle:
                handle.write(header + scaled)
            print(f"sram-views: {corner} {os.path.basename(lib)}: delay x{scale['delay']:.4f} on {counts['delay']} arcs, "
                  f"setup x{scale['setup']:.4f} on {counts['setup']}, hold x{scale['hold']:.4f} on {counts['hold']}")


if __name__ == "__main__":
    main()
