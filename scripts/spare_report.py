#!/usr/bin/env python3
"""Spare cell report"""

import argparse
import csv
import os
import re
import sys
from collections import Counter, defaultdict

import numpy as np

# Spare plan (kind: kit cell, largest distance in um from any logic cell, None if unchecked)
SPARE_PLAN = {
    "inverter": ("INVx2_ASAP7_75t_SL", 19.0),
    "buffer": ("BUFx2_ASAP7_75t_L", 33.0),
    "nand2": ("NAND2x1_ASAP7_75t_SL", 19.0),
    "nor2": ("NOR2x1_ASAP7_75t_SL", 19.0),
    "aoi22": ("AOI22x1_ASAP7_75t_SL", 19.0),
    "oai22": ("OAI22x1_ASAP7_75t_SL", 19.0),
    "mux": ("AO22x1_ASAP7_75t_SL", 33.0),
    "flop": ("SDFHx1_ASAP7_75t_L", 33.0),
    "ring_flop": ("SDFHx1_ASAP7_75t_L", None),
    "tie_high": ("TIEHIx1_ASAP7_75t_L", 33.0),
    "tie_low": ("TIELOx1_ASAP7_75t_L", None),
}
FULL_ISLAND = {"inverter", "buffer", "nand2", "nor2", "aoi22", "oai22", "mux", "flop", "tie_high"}
SMALL_ISLAND = {"inverter", "nand2", "nor2", "aoi22", "oai22"}
RING_FLOPS_MIN = 2
SPARE_SHARE = (0.010, 0.020)
REGION_RADIUS = 12.0

KINDS = [kind for kind in SPARE_PLAN if kind != "tie_low"]
SPARE_NAME = re.compile(r"spare(\d+)_(%s)(\d+)$" % "|".join(sorted(SPARE_PLAN, key=len, reverse=True)))
NOT_LOGIC = re.compile(r"FILLER|DECAP|TAPCELL")
UNITS = [("lane %d" % lane, ("g_lane[%d]" % lane,)) for lane in range(8)] + [
    ("hub", ("u_stream_buffer", "u_refill_window", "u_param_queue", "u_frame_control",
             "u_stall_control", "u_config_regs")),
    ("stream input", ("u_stream_in",)),
    ("packer", ("u_latent_packer",)),
    ("ring node", ("u_ring_node",)),
]
REFERENCE_DEF = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "build", "grade1600",
                             "layout", "6_final.def")
SHOWN_FAILURES = 20
report_lines = []


class Unreadable(Exception):
    pass


def say(text=""):
    print(text, flush=True)
    report_lines.append(text)


def read_lefs(paths):
    macros = {}
    for path in paths:
        if not os.path.isfile(path):
            raise Unreadable("LEF %s is missing" % path)
        name = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"class": None, "size": None, "pins": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macros[name]["class"] = words[1]
            elif words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and pin is None:
                pin = words[1]
                macros[name]["pins"][pin] = ["", ""]
            elif words[0] in ("DIRECTION", "USE") and pin:
                macros[name]["pins"][pin][words[0] == "USE"] = words[1]
            elif words[:2] == ["END", pin]:
                pin = None
            elif words[:2] == ["END", name]:
                if None in (macros[name]["size"], macros[name]["class"]):
                    raise Unreadable("macro %s in %s has no SIZE or CLASS" % (name, path))
                name = None
    return macros


class Layout:
    def __init__(self, path, macros):
        if not os.path.isfile(path):
            raise Unreadable("DEF %s is missing" % path)
        self.macros = macros
        self.components, self.ports, self.nets, self.net_of = {}, {}, {}, {}
        units = die = None
        declared, counted = {}, Counter()
        section = statement = None
        for number, line in enumerate(open(path), 1):
            words = line.replace("\\", "").split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = (max(numbers[0::2]) - min(numbers[0::2]), max(numbers[1::2]) - min(numbers[1::2]))
                elif len(words) == 3 and words[1].isdigit() and words[2] == ";":
                    section = words[0]
                    declared[section] = int(words[1])
                continue
            if words == ["END", section]:
                section = None
                continue
            if section not in ("COMPONENTS", "PINS", "NETS"):
                continue

            # Gather one statement, keeping only the connections of a net
            if words[0] == "-":
                statement, start, open_ended = words, number, True
            elif statement is None:
                raise Unreadable("%s line %d is outside any statement" % (path, number))
            elif open_ended:
                statement += words
            if section == "NETS" and "+" in statement:
                statement = statement[:statement.index("+")]
                open_ended = False
            if not line.rstrip().endswith(";"):
                continue
            if statement[-1] == ";":
                statement.pop()
            counted[section] += 1
            self.add(section, statement, "%s line %d" % (path, start))
            statement = None

        if section is not None:
            raise Unreadable("%s ends inside %s" % (path, section))
        if units is None or die is None:
            raise Unreadable("%s has no UNITS or DIEAREA" % path)
        self.die = (die[0] / units, die[1] / units)
        for needed in ("COMPONENTS", "NETS"):
            if needed not in declared:
                raise Unreadable("%s has no %s section" % (path, needed))
        for kept in ("COMPONENTS", "PINS", "NETS"):
            if counted[kept] != declared.get(kept, 0):
                raise Unreadable("%s declares %d %s but holds %d" % (path, declared.get(kept, 0), kept, counted[kept]))
        for name, (master, place) in self.components.items():
            if place is None:
                raise Unreadable("component %s is not placed" % name)
            self.components[name] = (master, (place[0] / units, place[1] / units, place[2]))

    def add(self, section, statement, where):
        name = statement[1]
        if section == "COMPONENTS":
            if statement[2] not in self.macros:
                raise Unreadable("%s: no LEF for master %s" % (where, statement[2]))
            place = None
            for keyword in ("PLACED", "FIXED", "COVER"):
                if keyword in statement:
                    at = statement.index(keyword)
                    if statement[at + 1] != "(" or statement[at + 4] != ")":
                        raise Unreadable("%s: unreadable placement" % where)
                    place = (int(statement[at + 2]), int(statement[at + 3]), statement[at + 5])
            self.components[name] = (statement[2], place)
        elif section == "PINS":
            self.ports[name] = statement[statement.index("DIRECTION") + 1] if "DIRECTION" in statement else ""
        else:
            rest, pins = statement[2:], []
            while rest:
                if len(rest) < 4 or rest[0] != "(" or rest[3] != ")":
                    raise Unreadable("%s: unreadable connection in net %s" % (where, name))
                instance, pin = rest[1], rest[2]
                if instance != "PIN":
                    if instance not in self.components or pin not in self.pins(instance):
                        raise Unreadable("%s: net %s names an unknown pin %s %s" % (where, name, instance, pin))
                    self.net_of[instance, pin] = name
                pins.append((instance, pin))
                rest = rest[4:]
            self.nets[name] = pins

    def master(self, instance):
        return self.components[instance][0]

    def pins(self, instance):
        return self.macros[self.master(instance)]["pins"]

    def centre(self, instance):
        master, (x, y, orient) = self.components[instance]
        width, height = self.macros[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x + width / 2, y + height / 2

    def drives(self, instance, pin):
        if instance == "PIN":
            return self.ports.get(pin) == "INPUT"
        return self.pins(instance)[pin][0] == "OUTPUT"

    def drivers(self, net):
        return [(instance, pin) for instance, pin in self.nets[net] if self.drives(instance, pin)]

    def loads(self, net):
        return [(instance, pin) for instance, pin in self.nets[net] if not self.drives(instance, pin)]

    def traces_to(self, net, port, through):
        for _ in range(64):
            if ("PIN", port) in self.nets[net]:
                return True
            source = self.drivers(net)
            if len(source) != 1 or source[0][0] == "PIN" or not re.match(through, self.master(source[0][0])):
                return False
            inputs = [pin for pin, (direction, _) in self.pins(source[0][0]).items() if direction == "INPUT"]
            net = self.net_of.get((source[0][0], inputs[0])) if len(inputs) == 1 else None
            if net is None:
                return False
        return False

    # Hold repair and port buffering put buffers between a QN and the next scan input or
    # scan_out port, so follow the scan path through them
    def feeds_scan_only(self, net, depth=0):
        loads = self.loads(net)
        for instance, pin in loads:
            if instance == "PIN":
                if not pin.startswith("scan_out["):
                    return False
            elif re.match(r"BUF|HB|INV", self.master(instance)) and depth < 64:
                outputs = [name for name, (direction, _) in self.pins(instance).items() if direction == "OUTPUT"]
                output = self.net_of.get((instance, outputs[0])) if len(outputs) == 1 else None
                if output is None or not self.feeds_scan_only(output, depth + 1):
                    return False
            elif pin != "SI" or not self.master(instance).startswith("SDFH"):
                return False
        return bool(loads)


def unit_of(name):
    for unit, prefixes in UNITS:
        if any(name == prefix or name.startswith(prefix + ".") for prefix in prefixes):
            return unit
    return None


def check_pins(layout, name, island, kind, fail):
    for pin, (direction, _) in layout.pins(name).items():
        net = layout.net_of.get((name, pin))
        flop_pin = kind.endswith("flop") and pin in ("CLK", "SE", "SI")

        # Check inputs are tied inside the island, or are on the clock and scan nets
        if direction == "INPUT" and flop_pin:
            clock = "ring_clk" if kind == "ring_flop" else "clk"
            if pin == "CLK" and not (net and layout.traces_to(net, clock, r"BUF|HB|INV|CKINV")):
                fail("tie", "%s CLK is not on the %s tree (net %s)" % (name, clock, net))
            elif pin == "SE" and not (net and layout.traces_to(net, "scan_en", r"BUF|HB")):
                fail("tie", "%s SE is not on the scan_en tree (net %s)" % (name, net))
            elif pin == "SI" and not (net and layout.drivers(net)):
                fail("tie", "%s SI is not on a scan chain (net %s)" % (name, net))
        elif direction == "INPUT":
            source = layout.drivers(net) if net else []
            tie = SPARE_NAME.match(source[0][0]) if len(source) == 1 else None
            if not tie or tie.group(2) != "tie_low" or int(tie.group(1)) != island:
                fail("tie", "%s %s is not held by a tie-low of island %d (net %s)" % (name, pin, island, net))

        # Check outputs are unloaded, but for a flop's scan chain
        elif direction == "OUTPUT" and kind != "tie_low":
            loads = layout.loads(net) if net else []
            if kind.endswith("flop") and pin == "QN":
                if not (net and layout.feeds_scan_only(net)):
                    fail("load", "%s QN does not drive only the scan chain (net %s)" % (name, net))
            elif loads:
                fail("load", "%s %s drives %s (net %s)" % (name, pin, " ".join(map("/".join, loads[:4])), net))


def main():
    parser = argparse.ArgumentParser(description="Spare cell report of a placed or routed DEF")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--report")
    parser.add_argument("--list")
    parser.add_argument("--reference", default=REFERENCE_DEF,
                        help="released layout, whose open SRAM inputs are noted rather than failed")
    arguments = parser.parse_args()
    failures = Counter()

    # Print the first few failures of each check
    def fail(check, text):
        failures[check] += 1
        if failures[check] <= SHOWN_FAILURES:
            say("spare-report: FAIL, " + text)

    try:
        run(arguments, fail)
    except (Unreadable, OSError, ValueError, IndexError, KeyError) as error:
        fail("read", "cannot read the layout (%s: %s)" % (type(error).__name__, error))
    for check, count in failures.items():
        if count > SHOWN_FAILURES:
            say("spare-report: FAIL, %d more %s failures not listed" % (count - SHOWN_FAILURES, check))
    total = sum(failures.values())
    say("spare-report: FAIL (%d failures)" % total if total else "spare-report: PASS")
    if arguments.report:
        with open(arguments.report, "w") as out:
            out.write("\n".join(report_lines) + "\n")
    return 1 if total else 0


def run(arguments, fail):
    say("spare-report: reading %d LEF files" % len(arguments.lef))
    macros = read_lefs(arguments.lef)
    say("spare-report: reading %s" % arguments.def_path)
    layout = Layout(arguments.def_path, macros)
    say("spare-report: %d components, %d nets, die %.2f x %.2f um" % (
        len(layout.components), len(layout.nets), *layout.die))

    # Sort the cells into spares, ties and logic
    spares, islands, logic, standard = {}, defaultdict(list), [], 0
    for name, (master, _) in layout.components.items():
        match = SPARE_NAME.match(name)
        if match:
            spares[name] = (int(match.group(1)), match.group(2))
            islands[int(match.group(1))].append(name)
        if macros[master]["class"] == "CORE" and not NOT_LOGIC.match(master):
            standard += 1
            if not match:
                logic.append(name)
    say("spare-report: %d standard cells, %d logic cells, %d spare and tie cells in %d islands" % (
        standard, len(logic), len(spares), len(islands)))
    if not islands:
        fail("islands", "the layout holds no spare islands")

    # Give each island to the unit with most logic cells near its centre
    logic_xy = np.array([layout.centre(name) for name in logic]).reshape(-1, 2)
    logic_unit = [unit_of(name) for name in logic]
    region, mixes = {}, Counter()
    for island, members in sorted(islands.items()):
        point = np.mean([layout.centre(name) for name in members], axis=0)
        near = np.flatnonzero(np.abs(logic_xy - point).sum(axis=1) <= REGION_RADIUS)
        votes = Counter(logic_unit[index] for index in near if logic_unit[index])
        region[island] = votes.most_common(1)[0][0] if votes else "none"
        kinds = {spares[name][1] for name in members} - {"tie_low", "ring_flop"}
        mix = "full" if kinds == FULL_ISLAND else "small" if kinds == SMALL_ISLAND else None
        mixes[mix] += 1
        if mix is None:
            fail("islands", "island %d holds neither planned mix (%s)" % (island, " ".join(sorted(kinds))))

    # Count spares by region and kind
    table = defaultdict(Counter)
    for name, (island, kind) in spares.items():
        for row in (region[island], "total"):
            table[row][kind] += 1
            if kind in KINDS:
                table[row]["total"] += 1
    for island in islands:
        table[region[island]]["islands"] += 1
        table["total"]["islands"] += 1
    columns = KINDS + ["total", "islands"]
    say()
    say("Spares by region (%d full and %d small islands)" % (mixes["full"], mixes["small"]))
    say("%-13s" % "region" + "".join("%10s" % column for column in columns))
    for row in [unit for unit, _ in UNITS] + ["none", "total"]:
        if row in table:
            say("%-13s" % row + "".join("%10d" % table[row][column] for column in columns))
    say()

    # Check ties, loads and kit cells
    say("spare-report: checking ties, loads and kit cells")
    for name, (island, kind) in sorted(spares.items()):
        check_pins(layout, name, island, kind, fail)
        if kind == "tie_low":
            net = layout.net_of.get((name, "L"))
            for instance, pin in layout.nets[net] if net else []:
                owner = spares.get(instance)
                if not owner or owner[0] != island or owner[1] == "tie_low" and instance != name:
                    fail("tie", "tie net %s of island %d holds %s %s" % (net, island, instance, pin))
        if layout.master(name) != SPARE_PLAN[kind][0]:
            fail("cell", "%s is a %s, not the planned %s" % (name, layout.master(name), SPARE_PLAN[kind][0]))

    # Measure each kind's distance from the logic
    say("spare-report: measuring distances from %d logic cells" % len(logic))
    say()
    say("%-10s %8s %8s  %s" % ("kind", "bound", "worst", "farthest logic cell (centre in um)"))
    for kind in KINDS:
        bound = SPARE_PLAN[kind][1]
        if bound is None:
            continue
        points = np.array([layout.centre(name) for name, spare in spares.items() if spare[1] == kind])
        if not len(points) or not len(logic):
            fail("distance", "no %s spares to measure" % kind)
            continue
        nearest = np.empty(len(logic_xy))
        for first in range(0, len(logic_xy), 2048):
            block = logic_xy[first:first + 2048, None, :]
            nearest[first:first + 2048] = np.abs(block - points[None, :, :]).sum(axis=2).min(axis=1)
        worst = int(np.argmax(nearest))
        say("%-10s %8.1f %8.1f  %s (%.2f, %.2f)" % (kind, bound, nearest[worst], logic[worst], *logic_xy[worst]))
        if nearest[worst] > bound:
            fail("distance", "%s is %.1f um from %s, over %.1f um" % (kind, nearest[worst], logic[worst], bound))
    ring_flops = table["total"]["ring_flop"]
    say("ring_flop count %d (at least %d)" % (ring_flops, RING_FLOPS_MIN))
    if ring_flops < RING_FLOPS_MIN:
        fail("count", "%d ring_flop spares, fewer than %d" % (ring_flops, RING_FLOPS_MIN))

    # Check the spare share of the standard cells
    share = table["total"]["total"] / standard if standard else 0.0
    say("spare share %d of %d standard cells = %.2f%% (plan %.1f%% to %.1f%%)" % (
        table["total"]["total"], standard, 100 * share, 100 * SPARE_SHARE[0], 100 * SPARE_SHARE[1]))
    if not SPARE_SHARE[0] <= share <= SPARE_SHARE[1]:
        fail("share", "spare share %.2f%% is outside the plan" % (100 * share))
    say()

    # Look for open inputs anywhere in the design
    say("spare-report: checking for open inputs")
    open_cells, open_macros = [], []
    for name, (master, _) in layout.components.items():
        for pin, (direction, use) in macros[master]["pins"].items():
            if direction == "INPUT" and use not in ("POWER", "GROUND") and (name, pin) not in layout.net_of:
                (open_macros if macros[master]["class"] == "BLOCK" else open_cells).append((name, pin))
    for name, pin in open_cells:
        fail("open", "input %s/%s (%s) is open" % (name, pin, layout.master(name)))

    # Fail on open SRAM inputs unless the released layout has them too
    if open_macros:
        say("spare-report: %d open SRAM inputs, comparing with %s" % (len(open_macros), arguments.reference))
        reference = Layout(arguments.reference, macros)
        released = [(name, pin) for name, pin in open_macros
                    if name in reference.components and (name, pin) not in reference.net_of]
        for name, pin in sorted(set(open_macros) - set(released)):
            fail("SRAM", "SRAM input %s/%s is open" % (name, pin))
        if released:
            say("note: %d SRAM inputs are open, as in the released layout (%s)" % (
                len(released), " ".join(sorted({pin for _, pin in released}))))

    # Write the hand-off list
    if arguments.list:
        with open(arguments.list, "w", newline="") as out:
            out.write("# spare cells of %s, generated by spare_report.py\n" % arguments.def_path)
            writer = csv.writer(out)
            writer.writerow(["island", "region", "instance", "kind", "kit_cell", "vt", "x", "y",
                             "centre_x", "centre_y", "orient", "input_nets"])
            for name, (island, kind) in sorted(spares.items(), key=lambda item: (item[1][0], item[0])):
                master, (x, y, orient) = layout.components[name]
                inputs = " ".join("%s=%s" % (pin, layout.net_of.get((name, pin), "open"))
                                  for pin, (direction, _) in layout.pins(name).items() if direction == "INPUT")
                writer.writerow([island, region[island], name, kind, master, master.rsplit("_", 1)[1],
                                 *("%.3f" % value for value in (x, y, *layout.centre(name))), orient, inputs])
        say("spare-report: wrote %d rows to %s" % (len(spares), arguments.list))


if __name__ == "__main__":
    sys.exit(main())
