#!/usr/bin/env python3
"""Decap capacitance from the kit's transistor netlists"""

import argparse
import concurrent.futures
import hashlib
import json
import re
import subprocess
import sys
import time
from pathlib import Path

from decap_leakage import (CELL_NETLIST, DECAPS, MODELS, OSDI, PLATFORM, SUPPLY_GROUP, count_decaps,
                           decap_rails, liberty_header, liberty_path, log, ports, read_subckts, read_text,
                           write_cells)
from decap_map import read_sizes

CELL_LEF = PLATFORM / "lef/asap7sc7p5t_28_R_1x_220121a.lef"
REFERENCE = "INVx1_ASAP7_75t_R"
REFERENCE_GROUP = ("INVBUF", "220122")
REFERENCE_PIN = "A"
TWO_PI = 6.283185307179586

# Small-signal frequencies, far below the corner of a tie device's channel and the gate it charges (near 100 GHz)
FREQUENCIES = (1e6, 1e8)
AGREEMENT = 0.01

# The ramps step the supply by 50 mV either side of nominal in 10 ns, some 1e7 V/s
RAMP_STEP = 0.05
RAMP_START, RAMP_END, RAMP_STOP = 1e-9, 11e-9, 20e-9

# Small-signal decks keep the leakage run's tolerances. The transient stalls at a gate exactly at
# its source with abstol=1e-15, so the ramps run at the simulator's default abstol and a reltol of
# 1e-4, both far below their currents of a few nA and more.
AC_OPTIONS = "abstol=1e-15 reltol=1e-5"
RAMP_OPTIONS = "reltol=1e-4"

# The kit's Liberty gives the inverter's input about 1.9 times the capacitance of these runs, which
# use the schematic netlist without layout parasitics and a model card of which the compiled model
# ignores capmod, coremod and nseg. A factor of 2.5 still catches a wrong unit or a pin that is not
# a gate.
REFERENCE_FACTOR = 2.5

CAPACITANCE_UNITS = {"ff": 1.0, "pf": 1e3, "nf": 1e6}


# Liberty

def liberty_capacitance(text, cell, pin, path):
    """Input capacitance of a pin, in fF"""
    match = re.search(r"capacitive_load_unit\s*\(\s*([0-9.eE+-]+)\s*,\s*(\w+)\s*\)", text)
    if not match or match.group(2).lower() not in CAPACITANCE_UNITS:
        raise SystemExit(f"decap_capacitance: no known capacitive_load_unit in {path}")
    scale = float(match.group(1)) * CAPACITANCE_UNITS[match.group(2).lower()]
    start = text.find(f"cell ({cell})")
    if start < 0:
        raise SystemExit(f"decap_capacitance: no cell {cell} in {path}")
    body = text[start:text.find("\n  cell (", start + 1)]
    match = re.search(rf"pin\s*\(\s*{pin}\s*\)\s*\{{(.*?)\n\s*\}}", body, re.S)
    value = match and re.search(r"^\s*capacitance\s*:\s*([0-9.eE+-]+)\s*;", match.group(1), re.M)
    if not value:
        raise SystemExit(f"decap_capacitance: no capacitance of {cell} pin {pin} in {path}")
    return float(value.group(1)) * scale, f"{float(value.group(1)):g} x {scale:g} fF"


# Decks

def deck_header(title, corner, supply, options):
    return [
        title,
        f".include {str(MODELS).format(corner=corner)}",
        ".include cells_R.sp",
        f".temp {supply['nom_temperature']}",
        f".options {options}",
    ]


def small_signal_lines(source):
    lines = []
    for index, frequency in enumerate(FREQUENCIES):
        lines += [f"ac lin 1 {frequency:g} {frequency:g}",
                  f"let c{index} = -imag(i({source})) / ({TWO_PI} * {frequency:g})",
                  f"let g{index} = -real(i({source}))",
                  f"print c{index} g{index}"]
    return lines


def ramp_lines(source):
    return [f"tran 10p {RAMP_STOP:g}",
            f"meas tran charge integ i({source}) from=0 to={RAMP_STOP:g}",
            f"meas tran i_low find i({source}) at={RAMP_START / 2:g}",
            f"meas tran i_high find i({source}) at={RAMP_STOP - RAMP_START / 2:g}"]


def pwl(low, high):
    return f"pwl(0 {low:g} {RAMP_START:g} {low:g} {RAMP_END:g} {high:g} {RAMP_STOP:g} {high:g})"


def write_decap_decks(run_dir, corner, supply, cell, probes):
    vdd = supply["nom_voltage"]
    small = deck_header(f"{cell} small-signal at {corner}", corner, supply, AC_OPTIONS)
    small += [f"vdd vdd 0 dc {vdd} ac 1", f"x1 vdd 0 {cell}", ".control", "op",
              "print " + " ".join(f"v(x1.{node.lower()})" for node in probes)]
    small += small_signal_lines("vdd") + [".endc", ".end"]
    ramp = deck_header(f"{cell} supply ramp at {corner}", corner, supply, RAMP_OPTIONS)
    ramp += [f"vdd vdd 0 {pwl(vdd - RAMP_STEP, vdd + RAMP_STEP)}", f"x1 vdd 0 {cell}", ".control"]
    ramp += ramp_lines("vdd") + [".endc", ".end"]
    decks = {}
    for kind, lines in (("small", small), ("ramp", ramp)):
        path = run_dir / f"{corner}_{cell}_{kind}.sp"
        path.write_text("\n".join(lines) + "\n")
        decks[path] = (kind, cell, None)
    return decks


def reference_node(port):
    return {"VDD": "vdd", "VSS": "0", REFERENCE_PIN: "in"}.get(port, f"out_{port.lower()}")


def write_reference_decks(run_dir, corner, supply, cell_ports):
    vdd = supply["nom_voltage"]
    instance = f"x1 {' '.join(reference_node(port) for port in cell_ports)} {REFERENCE}"
    decks = {}
    for level in (0.0, vdd):
        lines = deck_header(f"{REFERENCE} input at {level:g} V, small-signal at {corner}", corner, supply, AC_OPTIONS)
        lines += [f"vdd vdd 0 {vdd}", f"vin in 0 dc {level:g} ac 1", instance, ".control"]
        lines += small_signal_lines("vin") + [".endc", ".end"]
        path = run_dir / f"{corner}_{REFERENCE}_small_{'high' if level else 'low'}.sp"
        path.write_text("\n".join(lines) + "\n")
        decks[path] = ("small", REFERENCE, level)
    for name, (low, high) in (("rise", (0.0, vdd)), ("fall", (vdd, 0.0))):
        lines = deck_header(f"{REFERENCE} input {name}, ramp at {corner}", corner, supply, RAMP_OPTIONS)
        lines += [f"vdd vdd 0 {vdd}", f"vin in 0 {pwl(low, high)}", instance, ".control"]
        lines += ramp_lines("vin") + [".endc", ".end"]
        path = run_dir / f"{corner}_{REFERENCE}_ramp_{name}.sp"
        path.write_text("\n".join(lines) + "\n")
        decks[path] = ("ramp", REFERENCE, (low, high))
    return decks


def run_deck(deck):
    try:
        result = subprocess.run(["ngspice", "-b", deck.name], cwd=deck.parent, capture_output=True,
                                text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise RuntimeError(f"ngspice did not finish {deck}: {error}") from error
    deck.with_suffix(".log").write_text(result.stdout + result.stderr)
    values = {}
    for match in re.finditer(r"^\s*([\w().]+)\s*=\s*([-+0-9.eE]+)", result.stdout, re.M):
        values[match.group(1).lower()] = float(match.group(2))
    if result.returncode != 0 or "failed" in result.stdout or "too small" in result.stdout + result.stderr:
        raise RuntimeError(f"ngspice failed on {deck} (exit {result.returncode}), see {deck.with_suffix('.log')}")
    return values


def ramp_capacitance(values, low, high):
    """Charge into the source over the ramp, less the leakage, over the step, in fF"""
    leak = values["i_low"] * RAMP_START + (values["i_low"] + values["i_high"]) / 2 * (RAMP_END - RAMP_START) \
        + values["i_high"] * (RAMP_STOP - RAMP_END)
    return -(values["charge"] - leak) / (high - low) * 1e15


# Sign-off power

def signoff_power(path, corner, def_path):
    """Switching and whole power of the sign-off run, its clock period and the DEF it read"""
    if not path.is_file():
        raise SystemExit(f"decap_capacitance: no sign-off report {path}")
    report = json.loads(path.read_text())
    figures = report.get("figures", {})
    items = {item["name"]: item["text"] for item in report.get("checks", {}).get("power", {}).get("items", [])}
    problems = []
    if "switching_power_mw" not in figures or "power_mw" not in figures:
        raise SystemExit(f"decap_capacitance: {path} gives no power figures")
    match = re.search(r"corner (\w+)", items.get("total", ""))
    if not match or match.group(1) != corner:
        problems.append(f"{path} gives power at {match.group(1) if match else 'no corner'}, not at {corner}")
    match = re.search(r"runs clk at ([0-9.]+) ns", items.get("period/clk", ""))
    if not match:
        raise SystemExit(f"decap_capacitance: {path} gives no clk period of the power run")
    # The run's DEF is the input of the same path as the DEF given
    recorded = report.get("inputs", {}).get(str(def_path))
    digest = hashlib.sha256(def_path.read_bytes()).hexdigest()
    if recorded != digest:
        problems.append(f"{def_path} (sha256 {digest[:12]}) is not the DEF of {path} ({str(recorded)[:12]})")
    return {
        "switching_mw": figures["switching_power_mw"],
        "total_mw": figures["power_mw"],
        "period_ns": float(match.group(1)),
        "workload": items.get("total", ""),
        "release": report.get("release"),
        "verdict": report.get("verdict"),
    }, problems


def main():
    parser = argparse.ArgumentParser(description="Capacitance of the decap cells of a layout, from ngspice runs on the kit's netlists")
    parser.add_argument("--def", dest="def_path", type=Path, default=Path("build/layout/6_final.def"))
    parser.add_argument("--power", type=Path, required=True, help="report.json of the sign-off run whose power is set beside the decaps")
    parser.add_argument("--corner", default="TT")
    parser.add_argument("--reference-liberty", type=Path, help=f"Liberty of {REFERENCE} (default: the kit's at the corner)")
    parser.add_argument("--run-dir", type=Path, default=Path("build/decap_capacitance"))
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--report", type=Path, help="also write the summary to this file")
    args = parser.parse_args()
    started = time.monotonic()
    corner = args.corner
    failures = []

    # Read the corner's supply and temperature
    path = liberty_path(*SUPPLY_GROUP, corner)
    supply = liberty_header(read_text(path), path)
    vdd = supply["nom_voltage"]
    log(f"corner {corner}: {vdd:g} V, {supply['nom_temperature']:g} C ({path.name})")

    # Read the reference pin and check its corner
    reference_path = args.reference_liberty or liberty_path(*REFERENCE_GROUP, corner)
    reference_text = read_text(reference_path)
    reference_header = liberty_header(reference_text, reference_path)
    if reference_header != supply:
        failures.append(f"{reference_path.name} is characterized at {reference_header['nom_voltage']:g} V "
                        f"{reference_header['nom_temperature']:g} C, not at the {corner} corner's {vdd:g} V "
                        f"{supply['nom_temperature']:g} C")
    reference_liberty, reference_reading = liberty_capacitance(reference_text, REFERENCE, REFERENCE_PIN, reference_path)
    log(f"reference {REFERENCE} pin {REFERENCE_PIN}: {reference_liberty:.4f} fF ({reference_reading}, {reference_path.name})")

    # Count the decaps of the layout and read their sizes
    counts = count_decaps(args.def_path)
    log(f"layout {args.def_path}: {sum(counts.values())} decaps, "
        + ", ".join(f"{name} {count}" for name, count in sorted(counts.items())))
    masters = sorted(set(DECAPS) | set(counts), key=lambda name: (len(name), name))
    sizes = read_sizes([CELL_LEF])
    if set(masters) - set(sizes):
        raise SystemExit(f"decap_capacitance: no LEF size for {sorted(set(masters) - set(sizes))} in {CELL_LEF}")

    # Read the sign-off power
    power, problems = signoff_power(args.power, corner, args.def_path)
    failures += problems
    log(f"sign-off power {args.power}: switching {power['switching_mw']:.4f} mW, all {power['total_mw']:.2f} mW, "
        f"clk {power['period_ns']:g} ns")

    # Convert the cells for the simulator
    for path in (OSDI, CELL_NETLIST):
        if not path.exists():
            raise SystemExit(f"decap_capacitance: missing {path}")
    args.run_dir.mkdir(parents=True, exist_ok=True)
    subckts = read_subckts(CELL_NETLIST)
    write_cells(subckts, masters + [REFERENCE], args.run_dir / "cells_R.sp")

    # Pin each run to one thread, because the simulator's OpenMP default is two
    (args.run_dir / ".spiceinit").write_text(f"osdi {OSDI}\nset num_threads=1\n")

    # Write the decks
    rails = {master: decap_rails(subckts, master) for master in masters}
    jobs = {}
    for master in masters:
        jobs.update(write_decap_decks(args.run_dir, corner, supply, master, sorted(rails[master])))
    jobs.update(write_reference_decks(args.run_dir, corner, supply, ports(subckts, REFERENCE)))

    # Run them
    log(f"running {len(jobs)} ngspice decks in {args.run_dir} on {args.threads} threads")
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
        futures = {pool.submit(run_deck, deck): deck for deck in jobs}
        for future in concurrent.futures.as_completed(futures):
            try:
                results[futures[future]] = future.result()
            except RuntimeError as error:
                raise SystemExit(f"decap_capacitance: {error}")
    log(f"ran {len(results)} decks")

    # Collect the capacitance of each deck, in fF
    small = {}
    ramp = {}
    for deck, (kind, cell, detail) in jobs.items():
        values = results[deck]
        try:
            if kind == "small":
                small[cell, detail] = [values[f"c{index}"] * 1e15 for index in range(len(FREQUENCIES))]
                for index, frequency in enumerate(FREQUENCIES):
                    susceptance = TWO_PI * frequency * small[cell, detail][index] * 1e-15
                    if not abs(values[f"g{index}"]) < AGREEMENT * susceptance:
                        failures.append(f"{cell}: conductance {values[f'g{index}']:.3g} S at {frequency:g} Hz "
                                        f"is not small beside {susceptance:.3g} S")
            else:
                low, high = detail or (vdd - RAMP_STEP, vdd + RAMP_STEP)
                ramp[cell, detail] = ramp_capacitance(values, low, high)
        except KeyError as error:
            raise SystemExit(f"decap_capacitance: no {error} in {deck.with_suffix('.log')}")
        if cell in rails and kind == "small":
            for node, rail in rails[cell].items():
                level = values.get(f"v(x1.{node.lower()})")
                target = vdd if rail == "VDD" else 0.0
                if level is None or abs(level - target) > 0.05 * vdd:
                    failures.append(f"{cell}: node {node} at {level} V, not at {rail}")

    # Check the methods against each other
    capacitance = {}
    for master in masters:
        low, high = small[master, None]
        swept = ramp[master, None]
        capacitance[master] = low
        for name, value in ((f"{FREQUENCIES[1]:g} Hz", high), ("supply ramp", swept)):
            if abs(value / low - 1) > AGREEMENT:
                failures.append(f"{master}: {name} gives {value:.4f} fF against {low:.4f} fF at {FREQUENCIES[0]:g} Hz")

    # Compare the reference pin with Liberty
    lines = [f"Reference {REFERENCE} pin {REFERENCE_PIN} at {corner} {vdd:g} V {supply['nom_temperature']:g} C, in fF"]
    lines.append(f"{'method':40} {'value':>9}")
    for level in (0.0, vdd):
        for index, frequency in enumerate(FREQUENCIES):
            lines.append(f"{f'small-signal, input at {level:g} V, {frequency:g} Hz':40} {small[REFERENCE, level][index]:9.4f}")
    for detail in ((0.0, vdd), (vdd, 0.0)):
        name = "rise" if detail[0] < detail[1] else "fall"
        lines.append(f"{f'input ramp 0 to {vdd:g} V, {name}':40} {ramp[REFERENCE, detail]:9.4f}")
    simulated = (ramp[REFERENCE, (0.0, vdd)] + ramp[REFERENCE, (vdd, 0.0)]) / 2
    ratio = reference_liberty / simulated
    lines.append(f"{'input ramp, mean of rise and fall':40} {simulated:9.4f}")
    lines.append(f"{'Liberty capacitance':40} {reference_liberty:9.4f}")
    lines.append(f"{'Liberty over simulation':40} {ratio:9.2f}  (allowed 1/{REFERENCE_FACTOR:g} to {REFERENCE_FACTOR:g})")
    if not 1 / REFERENCE_FACTOR <= ratio <= REFERENCE_FACTOR:
        failures.append(f"{REFERENCE} pin {REFERENCE_PIN}: Liberty {reference_liberty:.4f} fF against {simulated:.4f} fF simulated")

    # Capacitance per decap, between VDD and VSS
    lines.append("")
    lines.append(f"Decap capacitance per cell between VDD and VSS at {corner}, in fF")
    lines.append(f"{'master':22} {f'{FREQUENCIES[0]:g} Hz':>9} {f'{FREQUENCIES[1]:g} Hz':>9} {'ramp':>9} {'area um2':>9} {'fF/um2':>7}")
    for master in masters:
        area = sizes[master][0] * sizes[master][1]
        low, high = small[master, None]
        lines.append(f"{master:22} {low:9.4f} {high:9.4f} {ramp[master, None]:9.4f} {area:9.4f} {low / area:7.3f}")

    # Capacitance of the layout
    lines.append("")
    lines.append(f"Decap capacitance of {args.def_path} at {corner}, at {FREQUENCIES[0]:g} Hz")
    lines.append(f"{'master':22} {'count':>6} {'area um2':>9} {'pF':>9}")
    total = total_ramp = total_area = 0.0
    for master in masters:
        count = counts.get(master, 0)
        area = count * sizes[master][0] * sizes[master][1]
        total += count * capacitance[master] * 1e-3
        total_ramp += count * ramp[master, None] * 1e-3
        total_area += area
        lines.append(f"{master:22} {count:6d} {area:9.2f} {count * capacitance[master] * 1e-3:9.3f}")
    lines.append(f"{'all decaps':22} {sum(counts.values()):6d} {total_area:9.2f} {total:9.3f}")

    # Set it beside the sign-off power
    frequency = 1 / power["period_ns"]
    switched = power["switching_mw"] / (vdd ** 2 * frequency)
    switched_total = power["total_mw"] / (vdd ** 2 * frequency)
    lines.append("")
    lines.append(f"Sign-off power {args.power} (verdict {power['verdict']}, release {power['release']}): {power['workload']}")
    lines.append(f"switched capacitance P / (V^2 f) at {vdd:g} V and {frequency:.3f} GHz (clk {power['period_ns']:g} ns)")
    lines.append(f"{'switching power':22} {power['switching_mw']:9.3f} mW {switched:9.2f} pF")
    lines.append(f"{'all power, with SRAMs':22} {power['total_mw']:9.3f} mW {switched_total:9.2f} pF")
    lines.append("")
    lines.append(f"decap capacitance {corner} {vdd:g} V {supply['nom_temperature']:g} C: {total:.2f} pF "
                 f"({total_ramp:.2f} pF from the supply ramp), {total / total_area * 1e3:.2f} fF/um2 over {total_area:.2f} um2, "
                 f"{total * ratio:.2f} pF at the Liberty ratio {ratio:.2f}")
    lines.append(f"decap over switched capacitance: {total / switched:.2f} (switching), {total / switched_total:.3f} (all power)")
    lines.append(f"run time {time.monotonic() - started:.1f} s")
    for failure in failures:
        lines.append(f"FAIL {failure}")
    summary = "\n".join(lines) + "\n"
    log(summary)
    (args.run_dir / "decap_capacitance.txt").write_text(summary)
    if args.report:
        args.report.write_text(summary)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
