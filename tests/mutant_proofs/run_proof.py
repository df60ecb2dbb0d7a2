#!/usr/bin/env python3
# Mutant proof runner

import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent

# The survivors of the sign-off's mutant draw, each with a mutation that does change the outputs
# Free registers may differ between the copies, and the miter relates them instead. The base case must
# reach the counterexample of the sanity mutant, at step 1 and at step 3.
PROOFS = {
    "booth_sign": {
        "mutant": 19,
        "top": "booth_sign_miter",
        "file": "rtl/lane.sv",
        "survivor": ("p3_decode & triple[2]", "1'b1 & triple[2]"),
        "sanity": ("p3_decode & triple[2]", "1'b0 & triple[2]"),
        "free": "p4_negative p5_sum p5_carry",
        "depth": 2,
        "budget": 540,
    },
    "midpoint_gate": {
        "mutant": 108,
        "top": "midpoint_gate_miter",
        "file": "rtl/lane.sv",
        "survivor": ("(table_write & midpoint_load &", "(1'b1 & midpoint_load &"),
        "sanity": ("(table_write & midpoint_load &", "(table_write & 1'b1 &"),
        "free": "",
        "depth": 4,
        "budget": 540,
    },
}


def say(name, message):
    print(f"mutant-proof {name}: {message}", flush=True)


def substitute(name, text, old, new):
    count = text.count(old)
    if count != 1:
        say(name, f"ERROR: '{old}' occurs {count} times in the source, expected exactly once")
        sys.exit(1)
    return text.replace(old, new)


def sby_summary(workdir):
    log = workdir / "logfile.txt"
    if not log.exists():
        return []
    return [line.split("summary: ", 1)[1] for line in log.read_text().splitlines() if "summary: " in line]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("proof", choices=sorted(PROOFS))
    parser.add_argument("--build", default="build/mutant_proofs")
    parser.add_argument("--sanity", action="store_true",
                        help="apply the mutation that changes the outputs and expect a counterexample")
    parser.add_argument("--budget", type=int, help="time limit of the proof in seconds")
    parser.add_argument("--no-merge", action="store_true",
                        help="keep both copies of every register instead of merging the equal ones")
    args = parser.parse_args()

    name = args.proof
    proof = dict(PROOFS[name])
    if args.budget:
        proof["budget"] = args.budget
    label = f"{name}{' sanity' if args.sanity else ''}"
    build = Path(args.build).resolve() / (f"{name}_sanity" if args.sanity else name)
    if build.exists():
        shutil.rmtree(build)
    build.mkdir(parents=True)

    for tool in ("yosys", "sby", "yosys-smtbmc", "yices-smt2"):
        if shutil.which(tool) is None:
            say(label, f"ERROR: {tool} is not on PATH")
            sys.exit(1)

    # Copy the real module and apply the mutation
    old, new = proof["sanity"] if args.sanity else proof["survivor"]
    source = (ROOT / proof["file"]).read_text()
    line_number = source[:source.find(old)].count("\n") + 1
    mutated = substitute(label, source, old, new)
    mutated = substitute(label, mutated, "module lane (", "module lane_mutant (")
    mutant_file = build / "lane_mutant.sv"
    mutant_file.write_text(mutated)
    say(label, f"mutant {proof['mutant']}{' (sanity)' if args.sanity else ''}: "
               f"'{old}' -> '{new}' at line {line_number} of a copy of {proof['file']}")

    # Read the file list of the design, with the SRAM models as black boxes
    files = json.loads((ROOT / "design.json").read_text())["files"]
    macro_models = [str(ROOT / f) for f in files if f.startswith("rtl/models/")]
    sources = [str(ROOT / f) for f in files if not f.startswith("rtl/models/")]
    sources += [str(mutant_file), str(HERE / f"{proof['top']}.sv")]

    # Build the miter
    start = time.monotonic()
    environment = dict(os.environ,
                       PROOF_TOP=proof["top"],
                       PROOF_SOURCES=" ".join(sources),
                       PROOF_MACRO_MODELS=" ".join(macro_models),
                       PROOF_CELL_MODELS=str(HERE / "clock_gate_cell.v"),
                       PROOF_FREE_REGISTERS=proof["free"],
                       PROOF_MERGE="0" if args.no_merge else "1",
                       PROOF_OUTPUT=str(build / "miter.il"))
    with open(build / "prepare.log", "w") as log:
        result = subprocess.run(["yosys", "-q", "-l", str(build / "yosys.log"), "-y", str(HERE / "prepare.py")],
                                env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        log.write(result.stdout)
    for line in result.stdout.splitlines():
        if line.startswith("prepare: "):
            say(label, line[len("prepare: "):])
    if result.returncode != 0 or not (build / "miter.il").exists():
        say(label, f"ERROR: the miter was not built, see {build / 'prepare.log'}")
        sys.exit(1)

    # Prove by k-induction
    (build / "proof.sby").write_text(f"""[options]
mode prove
depth {proof['depth']}
timeout {proof['budget']}

[engines]
smtbmc yices

[script]
read_rtlil miter.il
prep -top {proof['top']}

[files]
miter.il
""")
    say(label, f"k-induction to depth {proof['depth']}, budget {proof['budget']} s")

    # Stop the solvers as well if sby overruns its own time-out
    process = subprocess.Popen(["sby", "-f", "proof.sby"], cwd=build, stdout=subprocess.DEVNULL,
                               stderr=subprocess.STDOUT, start_new_session=True)
    try:
        process.wait(timeout=proof["budget"] + 120)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGTERM)
        process.wait()
    elapsed = time.monotonic() - start

    status_file = build / "proof" / "status"
    status = status_file.read_text().split()[0] if status_file.exists() else "NONE"
    summary = sby_summary(build / "proof")

    # Keep the failures of the base case, which are real traces, and drop those of the induction step
    failures = []
    trace = None
    for line in summary:
        if line.startswith("counterexample trace"):
            trace = line.split("[", 1)[1].split("]", 1)[0] if "[" in line else None
        elif "failed assertion" in line and trace == "basecase":
            failures.append(line.strip())

    # Report
    if status == "PASS" and "successful proof by k-induction." in summary:
        result = "PASS, proven by k-induction"
    elif status == "FAIL":
        steps = sorted({int(m.group(1)) for line in failures for m in [re.search(r" step (\d+)$", line)] if m})
        result = f"FAIL, counterexample at step {steps[0]}" if steps else "FAIL"
    else:
        result = f"UNDECIDED (sby status {status})"
    for line in failures:
        say(label, line)
    say(label, f"{result}, {elapsed:.0f} s")

    if args.sanity:
        if status == "FAIL" and failures:
            say(label, "the proof rejects a mutant that changes the outputs, as it must")
            sys.exit(0)
        say(label, "ERROR: the proof did not reject a mutant that changes the outputs")
        sys.exit(1)
    sys.exit(0 if result.startswith("PASS") else 1)


if __name__ == "__main__":
    main()
