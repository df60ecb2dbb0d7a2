#!/usr/bin/env python3
"""Decap leakage from the kit's transistor netlists"""

import argparse
import concurrent.futures
import gzip
import itertools
import os
import re
import subprocess
import sys
import time
from pathlib import Path

PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "asap7"
PLATFORM = Path(os.environ.get("PLATFORM_DIR", Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"))
CELL_NETLIST = PDK / "netlist/asap7sc7p5t_28_R.cdl"
MODELS = PDK / "models/ngspice/7nm_{corner}.pm"
OSDI = PDK / "models/osdi/bsimcmg.osdi"
CORNERS = ["TT", "SS", "FF"]
DECAPS = [f"DECAPx{size}_ASAP7_75t_R" for size in (1, 2, 4, 6, 10)]
SIMULATOR_OPTIONS = "abstol=1e-15 reltol=1e-5"

# Reference cells with their Liberty group and input pins
REFERENCES = {
    "INVx1_ASAP7_75t_R": ("INVBUF", "220122", ["A"]),
    "NAND2x1_ASAP7_75t_R": ("SIMPLE", "211120", ["A", "B"]),
}
SUPPLY_GROUP = ("SIMPLE", "211120")

# The kit's Liberty lies 1.1 to 1.7 times above these runs (the cards are written for BSIM-CMG
# 107, the compiled model is 111). A factor of 2 still catches a wrong corner, temperature or unit.
REFERENCE_FACTOR = 2.0

# Gate current components of BSIM-CMG, each from the gate into the channel or a junction
GATE_CURRENTS = ["igs", "igd", "igcs", "igcd"]
# Currents that must vanish in the decap's own state, in A
RESIDUAL_CURRENTS = ["ids", "igidl", "igisl"]
RESIDUAL_LIMIT = 1e-15


def log(message):
    print(message, flush=True)


# Liberty

def liberty_path(group, stamp, corner):
    name = f"asap7sc7p5t_{group}_RVT_{corner}_nldm_{stamp}.lib"
    for candidate in (PLATFORM / "lib/NLDM" / (name + ".gz"), PLATFORM / "lib/NLDM" / name):
        if candidate.exists():
            return candidate
    raise SystemExit(f"decap_leakage: no Liberty file {name} under {PLATFORM}/lib/NLDM")


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def liberty_header(text, path):
    header = {}
    for key in ("nom_voltage", "nom_temperature"):
        match = re.search(rf"^\s*{key}\s*:\s*([-0-9.eE+]+)\s*;", text, re.M)
        if not match:
            raise SystemExit(f"decap_leakage: no {key} in {path}")
        header[key] = float(match.group(1))
    if not re.search(r'leakage_power_unit\s*:\s*"1pW"', text):
        raise SystemExit(f"decap_leakage: {path} does not give leakage in pW")
    return header


def liberty_leakage(text, cell, path):
    """State leakage of a cell to VDD, in pW, keyed by its 'when' expression"""
    start = text.find(f"cell ({cell})")
    if start < 0:
        raise SystemExit(f"decap_leakage: no cell {cell} in {path}")
    end = text.find("\n  cell (", start + 1)
    body = text[start:end if end > 0 else len(text)]
    states = {}
    for block in re.finditer(r"leakage_power\s*\(\s*\)\s*\{(.*?)\}", body, re.S):
        fields = dict(re.findall(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", block.group(1)))
        if fields.get("related_pg_pin") == "VDD" and "when" in fields:
            states[fields["when"].strip()] = float(fields["value"])
    if not states:
        raise SystemExit(f"decap_leakage: no VDD state leakage for {cell} in {path}")
    return states


def when_matches(expression, inputs):
    for term in expression.strip("() ").split("*"):
        term = term.strip()
        name = term.lstrip("!")
        if name in inputs and inputs[name] != (not term.startswith("!")):
            return False
    return True


# Netlist conversion

def read_subckts(path):
    """Subcircuits of a SPICE file as lists of joined lines"""
    lines = []
    with open(path) as handle:
        for raw in handle:
            line = raw.rstrip("\n")
            if line.startswith("+") and lines:
                lines[-1] += " " + line[1:]
            else:
                lines.append(line)
    subckts = {}
    current = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        keyword = words[0].lower()
        if keyword == ".subckt":
            current = words[1]
            subckts[current] = [line]
        elif current is not None:
            subckts[current].append(line)
            if keyword == ".ends":
                current = None
    return subckts


def convert_line(line):
    """One line in the form that the simulator's OSDI BSIM-CMG accepts"""
    words = [word for word in line.split() if not word.startswith("$")]
    if not words or words[0].startswith("*"):
        return None
    if words[0][0] in "Mm":
        # OSDI devices must start with N, and BSIM-CMG takes its width from nfin
        words[0] = "N" + words[0]
        words = [word for word in words if not word.lower().startswith("w=")]
    return " ".join(words)


def ports(subckts, cell):
    return subckts[cell][0].split()[2:]


def transistors(subckts, cell):
    """Converted device lines of a cell, split into words"""
    found = []
    for line in subckts[cell]:
        if line.split() and line.split()[0][0] in "Mm":
            found.append(convert_line(line).split())
    return found


def write_cells(subckts, cells, path):
    with open(path, "w") as handle:
        handle.write(f"* Cells converted from {CELL_NETLIST}\n")
        for name in cells:
            if name not in subckts:
                raise SystemExit(f"decap_leakage: no subcircuit {name} in {CELL_NETLIST}")
            for line in subckts[name]:
                if line.split()[0][0] in "Xx":
                    raise SystemExit(f"decap_leakage: {name} is hierarchical, which this script does not flatten")
                converted = convert_line(line)
                if converted:
                    handle.write(converted + "\n")
            handle.write("\n")


def decap_rails(subckts, cell):
    """Rail of each inner node of a decap: n-gates at VDD, p-gates at VSS"""
    rails = {}
    for words in transistors(subckts, cell):
        gate, is_n = words[2], words[5].lower().startswith("n")
        if gate in ("VDD", "VSS"):
            continue
        rail = "VDD" if is_n else "VSS"
        if rails.setdefault(gate, rail) != rail:
            raise SystemExit(f"decap_leakage: {cell} node {gate} drives gates of both kinds")
    inner = {node for words in transistors(subckts, cell) for node in words[1:5]} - {"VDD", "VSS"}
    if inner - set(rails):
        raise SystemExit(f"decap_leakage: {cell} nodes {sorted(inner - set(rails))} drive no gate")
    return rails


# Decks

def deck_header(title, corner, supply):
    return [
        title,
        f".include {str(MODELS).format(corner=corner)}",
        f".temp {supply['nom_temperature']}",
        f".options {SIMULATOR_OPTIONS}",
        f"vdd vdd 0 {supply['nom_voltage']}",
    ]


def write_cell_deck(path, corner, supply, cells_file, cell, cell_ports, inputs, probes):
    """The cell as drawn, with its inputs driven"""
    lines = deck_header(f"{cell} at {corner}", corner, supply)
    lines.append(f".include {cells_file}")
    nodes = []
    for port in cell_ports:
        if port == "VSS":
            nodes.append("0")
        elif port == "VDD":
            nodes.append("vdd")
        elif port in inputs:
            nodes.append(f"in_{port.lower()}")
            lines.append(f"v{port.lower()} in_{port.lower()} 0 {supply['nom_voltage'] if inputs[port] else 0}")
        else:
            nodes.append(f"out_{port.lower()}")
    lines.append(f"x1 {' '.join(nodes)} {cell}")
    sources = [line.split()[0] for line in lines if line.startswith("v")]
    lines += [".control", "op", "print " + " ".join(f"i({source})" for source in sources)]
    if probes:
        lines.append("print " + " ".join(f"v(x1.{node.lower()})" for node in probes))
    lines += [".endc", ".end"]
    path.write_text("\n".join(lines) + "\n")


def write_bias_deck(path, corner, supply, devices, rails):
    """Every transistor of a decap held at the bias of the settled cell"""
    lines = deck_header(f"biased devices at {corner}", corner, supply)
    node_of = {"VDD": "vdd", "VSS": "0"}
    node_of.update({node: node_of[rail] for node, rail in rails.items()})
    for words in devices:
        lines.append(" ".join([words[0]] + [node_of[node] for node in words[1:5]] + words[5:]))
    lines += [".control", "op", "print i(vdd)"]
    for words in devices:
        lines.append("print " + " ".join(f"@{words[0].lower()}[{name}]" for name in GATE_CURRENTS + RESIDUAL_CURRENTS))
    lines += [".endc", ".end"]
    path.write_text("\n".join(lines) + "\n")


def run_deck(deck):
    try:
        result = subprocess.run(["ngspice", "-b", deck.name], cwd=deck.parent, capture_output=True,
                                text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise RuntimeError(f"ngspice did not finish {deck}: {error}") from error
    deck.with_suffix(".log").write_text(result.stdout + result.stderr)
    values = {}
    for match in re.finditer(r"^\s*(\S+)\s*=\s*([-+0-9.eE]+)\s*$", result.stdout, re.M):
        values[match.group(1).lower()] = float(match.group(2))
    if result.returncode != 0 or "i(vdd)" not in values:
        raise RuntimeError(f"ngspice failed on {deck} (exit {result.returncode}), see {deck.with_suffix('.log')}")
    return values


# Layout

def choose_def(layout):
    final = layout / "6_final.def"
    decap = layout / "4_decap.def"
    if final.exists() and (not decap.exists() or final.stat().st_mtime >= decap.stat().st_mtime):
        return final
    if decap.exists():
        if final.exists():
            log(f"note: {final} is older than {decap}, so the decap stage's DEF is read")
        return decap
    raise SystemExit(f"decap_leakage: neither {final} nor {decap} exists")


def count_decaps(def_path):
    if not def_path.is_file():
        raise SystemExit(f"decap_leakage: no DEF {def_path}")
    counts = {}
    inside = seen = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = seen = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                words = line.split()
                if len(words) >= 3 and words[0] == "-" and words[2].startswith("DECAP"):
                    counts[words[2]] = counts.get(words[2], 0) + 1
    if not seen:
        raise SystemExit(f"decap_leakage: no COMPONENTS section in {def_path}")
    if not counts:
        raise SystemExit(f"decap_leakage: no decap cells in {def_path}")
    return counts


def main():
    parser = argparse.ArgumentParser(description="Leakage of the decap cells of a layout, from ngspice runs on the kit's netlists")
    parser.add_argument("--def", dest="def_path", type=Path, help="layout DEF (default: the newer of build/layout/6_final.def and 4_decap.def)")
    parser.add_argument("--run-dir", type=Path, default=Path("build/decap_leakage"))
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--report", type=Path, help="also write the summary to this file")
    args = parser.parse_args()
    started = time.monotonic()

    # Read each corner's supply and temperature
    supplies = {}
    for corner in CORNERS:
        path = liberty_path(*SUPPLY_GROUP, corner)
        supplies[corner] = liberty_header(read_text(path), path)
        log(f"corner {corner}: {supplies[corner]['nom_voltage']:g} V, {supplies[corner]['nom_temperature']:g} C ({path.name})")

    # Count the decaps of the layout
    def_path = args.def_path or choose_def(Path("build/layout"))
    counts = count_decaps(def_path)
    log(f"layout {def_path}: {sum(counts.values())} decaps, "
        + ", ".join(f"{name} {count}" for name, count in sorted(counts.items())))
    masters = sorted(set(DECAPS) | set(counts), key=lambda name: (len(name), name))

    # Convert the cells for the simulator
    for path in (OSDI, CELL_NETLIST):
        if not path.exists():
            raise SystemExit(f"decap_leakage: missing {path}")
    args.run_dir.mkdir(parents=True, exist_ok=True)
    subckts = read_subckts(CELL_NETLIST)
    cells_file = (args.run_dir / "cells_R.sp").resolve()
    write_cells(subckts, masters + list(REFERENCES), cells_file)

    # Pin each run to one thread, because the simulator's OpenMP default is two
    (args.run_dir / ".spiceinit").write_text(f"osdi {OSDI}\nset num_threads=1\n")

    # Write the decks: each decap as drawn and biased, each reference cell in every input state
    jobs = {}
    rails = {master: decap_rails(subckts, master) for master in masters}
    for corner in CORNERS:
        for master in masters:
            deck = args.run_dir / f"{corner}_{master}.sp"
            write_cell_deck(deck, corner, supplies[corner], cells_file, master, ports(subckts, master), {},
                            sorted(rails[master]))
            jobs[deck] = ("settle", corner, master, None)
            deck = args.run_dir / f"{corner}_{master}_bias.sp"
            write_bias_deck(deck, corner, supplies[corner], transistors(subckts, master), rails[master])
            jobs[deck] = ("bias", corner, master, None)
        for reference, (_, _, pins) in REFERENCES.items():
            for levels in itertools.product([False, True], repeat=len(pins)):
                inputs = dict(zip(pins, levels))
                state = "".join("1" if level else "0" for level in levels)
                deck = args.run_dir / f"{corner}_{reference}_{state}.sp"
                write_cell_deck(deck, corner, supplies[corner], cells_file, reference, ports(subckts, reference), inputs, [])
                jobs[deck] = ("reference", corner, reference, inputs)

    # Run them
    log(f"running {len(jobs)} ngspice decks in {args.run_dir} on {args.threads} threads")
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
        futures = {pool.submit(run_deck, deck): deck for deck in jobs}
        for future in concurrent.futures.as_completed(futures):
            try:
                results[futures[future]] = future.result()
            except RuntimeError as error:
                raise SystemExit(f"decap_leakage: {error}")
    log(f"ran {len(results)} decks")

    # Check that each decap settles with every n-gate high and every p-gate low
    failures = []
    for deck, (kind, corner, master, _) in jobs.items():
        if kind != "settle":
            continue
        supply = supplies[corner]["nom_voltage"]
        for node, rail in rails[master].items():
            level = results[deck].get(f"v(x1.{node.lower()})")
            target = supply if rail == "VDD" else 0.0
            if level is None or abs(level - target) > 0.05 * supply:
                failures.append(f"{corner} {master}: node {node} at {level} V, not at {rail}")

    # Sum the gate currents of the biased devices. The supply current of the same deck is kept
    # only as a cross-check, because at a few pA it is lost in the rounding of the solution.
    leakage = {}
    supply_check = {}
    for deck, (kind, corner, master, _) in jobs.items():
        if kind != "bias":
            continue
        supply = supplies[corner]["nom_voltage"]
        current = 0.0
        for words in transistors(subckts, master):
            name = words[0].lower()
            try:
                gate = sum(results[deck][f"@{name}[{item}]"] for item in GATE_CURRENTS)
                residual = max(abs(results[deck][f"@{name}[{item}]"]) for item in RESIDUAL_CURRENTS)
            except KeyError as error:
                raise SystemExit(f"decap_leakage: no {error} in {deck.with_suffix('.log')}")
            if residual > RESIDUAL_LIMIT:
                failures.append(f"{corner} {master}: {name} carries {residual:.3g} A besides its gate current")
            on_vdd = words[5].lower().startswith("n")
            current += gate if on_vdd else -gate
        leakage[corner, master] = current * supply * 1e12
        supply_check[corner, master] = -results[deck]["i(vdd)"] * supply * 1e12
        if current <= 0:
            failures.append(f"{corner} {master}: gate current {current:.3g} A flows into the supply")

    # Compare the reference cells with Liberty
    lines = ["Reference cells, leakage from VDD in pW: supply current times VDD, alone and with the inputs' sources"]
    lines.append(f"{'corner':6} {'cell':22} {'inputs':9} {'liberty':>9} {'vdd only':>9} {'all':>9} {'ratio':>6}")
    worst_ratio = dict.fromkeys(CORNERS, 0.0)
    for corner in CORNERS:
        supply = supplies[corner]["nom_voltage"]
        for reference, (group, stamp, pins) in REFERENCES.items():
            path = liberty_path(group, stamp, corner)
            states = liberty_leakage(read_text(path), reference, path)
            for deck, (kind, deck_corner, cell, inputs) in jobs.items():
                if kind != "reference" or deck_corner != corner or cell != reference:
                    continue
                values = results[deck]
                vdd_only = -values["i(vdd)"] * supply * 1e12
                total = vdd_only + sum(-values[f"i(v{pin.lower()})"] * (supply if inputs[pin] else 0.0) * 1e12
                                       for pin in pins)
                matched = [value for when, value in states.items() if when_matches(when, inputs)]
                state = " ".join(f"{pin}={int(inputs[pin])}" for pin in pins)
                if len(matched) != 1 or total <= 0:
                    failures.append(f"{corner} {reference} {state}: {len(matched)} Liberty states, {total:.3g} pW simulated")
                    continue
                ratio = matched[0] / total
                worst_ratio[corner] = max(worst_ratio[corner], ratio)
                lines.append(f"{corner:6} {reference:22} {state:9} {matched[0]:9.2f} {vdd_only:9.2f} {total:9.2f} {ratio:6.2f}")
                if not 1 / REFERENCE_FACTOR <= ratio <= REFERENCE_FACTOR:
                    failures.append(f"{corner} {reference} {state}: Liberty {matched[0]:.2f} pW against {total:.2f} pW simulated")

    # Decap leakage per cell and for the layout
    lines.append("")
    lines.append("Decap leakage per cell in pW: gate currents of the biased devices, and the supply current as a cross-check")
    lines.append(f"{'master':22} " + " ".join(f"{corner + ' gate':>9} {corner + ' supply':>9}" for corner in CORNERS))
    for master in masters:
        lines.append(f"{master:22} " + " ".join(f"{leakage[corner, master]:9.2f} {supply_check[corner, master]:9.2f}"
                                                for corner in CORNERS))
    lines.append("")
    lines.append(f"Decap leakage of {def_path} in nW")
    lines.append(f"{'master':22} {'count':>6} " + " ".join(f"{corner:>9}" for corner in CORNERS))
    totals = dict.fromkeys(CORNERS, 0.0)
    for master in masters:
        count = counts.get(master, 0)
        for corner in CORNERS:
            totals[corner] += count * leakage[corner, master] * 1e-3
        lines.append(f"{master:22} {count:6d} " + " ".join(f"{count * leakage[corner, master] * 1e-3:9.2f}" for corner in CORNERS))
    lines.append(f"{'all decaps':22} {sum(counts.values()):6d} " + " ".join(f"{totals[corner]:9.2f}" for corner in CORNERS))

    # Totals, also scaled by the largest Liberty ratio of the reference cells
    lines.append("")
    for corner in CORNERS:
        supply = supplies[corner]
        lines.append(f"decap leakage {corner} {supply['nom_voltage']:g} V {supply['nom_temperature']:g} C: "
                     f"{totals[corner]:.1f} nW ({totals[corner] / supply['nom_voltage']:.1f} nA), "
                     f"{totals[corner] * worst_ratio[corner]:.1f} nW at the Liberty ratio {worst_ratio[corner]:.2f}")
    lines.append(f"run time {time.monotonic() - started:.1f} s")
    for failure in failures:
        lines.append(f"FAIL {failure}")
    summary = "\n".join(lines) + "\n"
    log(summary)
    (args.run_dir / "decap_leakage.txt").write_text(summary)
    if args.report:
        args.report.write_text(summary)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
