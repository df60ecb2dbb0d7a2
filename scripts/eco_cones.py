#!/usr/bin/env python3
"""Functional ECO patch from two synthesized netlists"""

import argparse
import gzip
import hashlib
import json
import random
import subprocess
import re
import sys
import threading
from collections import defaultdict

INSTANCE = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;", re.M)

VECTORS = 4096
MASK = (1 << VECTORS) - 1
TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^()'])")


# Liberty function as a tree: ("var", pin), ("const", bit), ("not", x), ("and"|"or"|"xor", x, y)
def parse_function(text):
    tokens = TOKEN.findall(text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise ValueError(f"unparsed function {text!r}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            node = expression()
            if take() != ")":
                raise ValueError(f"unbalanced function {text!r}")
            node = postfix(node)
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise ValueError(f"unparsed function {text!r}")
        return postfix(("var", token))

    def postfix(node):
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def xor_term():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def and_term():
        node = xor_term()
        while peek() in ("*",) or (peek() is not None and (peek() in ("(", "!") or re.match(r"[A-Za-z_01]", peek()))):
            if peek() == "*":
                take()
            node = ("and", node, xor_term())
        return node

    def expression():
        node = and_term()
        while peek() == "+":
            take()
            node = ("or", node, and_term())
        return node

    tree = expression()
    if position != len(tokens):
        raise ValueError(f"unparsed function {text!r}")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return MASK if tree[1] else 0
    if kind == "not":
        return ~evaluate(tree[1], values) & MASK
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    return left & right if kind == "and" else left | right if kind == "or" else left ^ right


def smt(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return f"(not {smt(tree[1], names)})"
    return f"({kind} {smt(tree[1], names)} {smt(tree[2], names)})"


def random_bits(name):
    seed = int(hashlib.sha1(name.encode()).hexdigest(), 16)
    return random.Random(seed).getrandbits(VECTORS)


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


# Liberty: output pins of every cell, and which cells hold state
def read_liberty(paths):
    outputs = {}
    stateful = set()
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth and position < len(text):
                character = text[position]
                if character == "{":
                    depth += 1
                elif character == "}":
                    depth -= 1
                position += 1
            body = text[start:position]
            pins = re.findall(r"\bpin\s*\(\s*\"?([A-Za-z0-9_\[\]]+)\"?\s*\)\s*\{([^{}]*(?:\{[^{}]*\}[^{}]*)*)", body)
            outputs[name] = {pin for pin, pin_body in pins if re.search(r"direction\s*:\s*\"?output", pin_body)}
            for pin, pin_body in pins:
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if pin in outputs[name] and function:
                    functions[(name, pin)] = function.group(1)
            buses = re.findall(r"\bbus\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{\s*[^{}]*?direction\s*:\s*\"?output", body)
            outputs[name] |= set(buses)
            if re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body) or \
                    "clock_gating_integrated_cell" in body or "memory" in body:
                stateful.add(name)
    return outputs, stateful, functions


# Netlist: ports and instances with their pin connections
def is_output(outputs, cell, pin):
    return pin in outputs[cell] or pin.split("[")[0] in outputs[cell]


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    ports = {}
    for direction, _, high, low, name in PORT.findall(text):
        if high:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    body = text[text.index(");") + 2:]
    instances = {}
    for cell, name, connections in INSTANCE.findall(body):
        if cell in ("module", "input", "output", "wire", "endmodule"):
            continue
        pins = {}
        for pin, net in CONNECTION.findall(connections):
            net = net.strip()
            if net.startswith("{"):
                bits = [clean(bit) for bit in net.strip("{} ").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            elif re.match(r"^[A-Za-z_][A-Za-z0-9_]*$", net) and f"{net}[0]" in ports:
                sys.exit(f"eco-cones: FAIL, whole bus {net} on {pin} of {name} is not handled")
            else:
                pins[pin] = clean(net)
        instances[clean(name)] = (cell, pins)
    return ports, instances


class Netlist:
    def __init__(self, path, outputs, stateful, trees, tag):
        self.ports, self.instances = read_netlist(path)
        self.outputs = outputs
        self.stateful = stateful
        self.trees = trees
        self.tag = tag
        self.values = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            if cell not in outputs:
                sys.exit(f"eco-cones: no Liberty view of {cell} ({name})")
            for pin, net in pins.items():
                if is_output(outputs, cell, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.memo = {}

    def is_boundary(self, instance):
        cell = self.instances[instance][0]
        return cell in self.stateful

    # Canonical text of a net's logic, down to registers, macros and ports
    def signature(self, net):
        if net in self.memo:
            return self.memo[net]
        if net in self.driver:
            instance, pin = self.driver[net]
            cell, pins = self.instances[instance]
            if self.is_boundary(instance):
                text = f"R({instance}.{pin})"
            else:
                inputs = ",".join(f"{p}={self.signature(n)}" for p, n in sorted(pins.items())
                                  if not is_output(self.outputs, cell, p))
                text = f"{cell}.{pin}({inputs})"
        elif net in self.ports:
            text = f"P({net})"
        elif net in ("1'b0", "1'b1", "1'h0", "1'h1"):
            text = f"C({net})"
        else:
            text = f"U({net})"
        digest = hashlib.sha1(text.encode()).hexdigest()
        self.memo[net] = digest
        return digest

    # Name and polarity of the state or port behind a boundary net
    def boundary(self, net):
        if net in self.driver:
            instance, pin = self.driver[net]
            cell = self.instances[instance][0]
            if pin in ("QN", "Q") and cell.startswith(("DFF", "SDF", "DHL", "DLL")):
                return f"reg:{instance}", pin == "QN"
            return f"pin:{instance}/{pin}", False
        if net in ("1'b0", "1'h0"):
            return "const0", False
        if net in ("1'b1", "1'h1"):
            return "const0", True
        return f"port:{net}", False

    def is_gate(self, net):
        return net in self.driver and not self.is_boundary(self.driver[net][0])

    # Random vectors through the gates, the same at the boundary of both netlists
    def value(self, net):
        if net in self.values:
            return self.values[net]
        if self.is_gate(net):
            instance, pin = self.driver[net]
            cell, pins = self.instances[instance]
            inputs = {p: self.value(n) for p, n in pins.items() if not is_output(self.outputs, cell, p)}
            result = evaluate(self.trees[(cell, pin)], inputs)
        else:
            name, inverted = self.boundary(net)
            result = 0 if name == "const0" else random_bits(name)
            if inverted:
                result = ~result & MASK
        self.values[net] = result
        return result

    # SMT definitions of a net's cone, in order, and the term of the net
    def smt_cone(self, net, definitions, seen, boundaries):
        if not self.is_gate(net):
            name, inverted = self.boundary(net)
            if name == "const0":
                return "true" if inverted else "false"
            symbol = "b" + hashlib.sha1(name.encode()).hexdigest()[:16]
            boundaries.add(symbol)
            return f"(not {symbol})" if inverted else symbol
        symbol = self.tag + hashlib.sha1(net.encode()).hexdigest()[:16]
        if symbol not in seen:
            seen.add(symbol)
            instance, pin = self.driver[net]
            cell, pins = self.instances[instance]
            names = {p: self.smt_cone(n, definitions, seen, boundaries) for p, n in pins.items()
                     if not is_output(self.outputs, cell, p)}
            definitions.append(f"(define-fun {symbol} () Bool {smt(self.trees[(cell, pin)], names)})")
        return symbol

    # Every input pin of a register, macro or output port, with its net
    def endpoints(self):
        ends = {}
        for name, (cell, pins) in self.instances.items():
            if self.is_boundary(name):
                for pin, net in pins.items():
                    if not is_output(self.outputs, cell, pin):
                        ends[f"{name}/{pin}"] = net
        for port, direction in self.ports.items():
            if direction == "output":
                ends[port] = port
        return ends


# Tcl list and dictionary text, with every word in braces
def to_tcl(value):
    if isinstance(value, dict):
        return "{" + " ".join(f"{to_tcl(key)} {to_tcl(item)}" for key, item in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(to_tcl(item) for item in value) + "}"
    text = str(value)
    if any(character in text for character in "{}\\"):
        raise ValueError(f"name {text!r} cannot be braced")
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old", help="synthesized netlist of the release")
    parser.add_argument("new", help="synthesized netlist of the patched RTL")
    parser.add_argument("--lib", action="append", default=[], required=True)
    parser.add_argument("--out", required=True, help="patch as JSON")
    parser.add_argument("--tcl", help="the same patch as a Tcl dictionary")
    parser.add_argument("--prefix", default="eco_")
    args = parser.parse_args()

    outputs, stateful, functions = read_liberty(args.lib)
    print(f"eco-cones: {len(outputs)} cells in Liberty, {len(stateful)} with state")
    trees = {key: parse_function(text) for key, text in functions.items()}
    old = Netlist(args.old, outputs, stateful, trees, "o")
    new = Netlist(args.new, outputs, stateful, trees, "n")
    print(f"eco-cones: {len(old.instances)} and {len(new.instances)} instances")

    # Registers keep their names; gates and nets do not
    old_registers = {name for name in old.instances if old.is_boundary(name)}
    new_registers = {name for name in new.instances if new.is_boundary(name)}
    if old_registers != new_registers:
        added = sorted(new_registers - old_registers)[:10]
        removed = sorted(old_registers - new_registers)[:10]
        sys.exit(f"eco-cones: FAIL, registers differ (added {added}, removed {removed}); a patch "
                 "that adds or removes a register needs a new clock tree")

    # Compare each endpoint's logic
    old_ends = old.endpoints()
    new_ends = new.endpoints()
    if set(old_ends) != set(new_ends):
        sys.exit("eco-cones: FAIL, the endpoints of the two netlists differ")
    differing = sorted(end for end in new_ends
                       if new.signature(new_ends[end]) != old.signature(old_ends[end]))
    print(f"eco-cones: {len(differing)} of {len(new_ends)} endpoints differ in structure")

    # Endpoints that differ on random vectors have changed; prove the others equal
    changed = [end for end in differing if new.value(new_ends[end]) != old.value(old_ends[end])]
    print(f"eco-cones: {len(changed)} differ on {VECTORS} random vectors")
    candidates = [end for end in differing if end not in changed]
    script = []
    for end in candidates:
        definitions = []
        boundaries = set()
        old_term = old.smt_cone(old_ends[end], definitions, set(), boundaries)
        new_term = new.smt_cone(new_ends[end], definitions, set(), boundaries)
        script.append("(push 1)")
        script.extend(f"(declare-const {symbol} Bool)" for symbol in sorted(boundaries))
        script.extend(definitions)
        script.append(f"(assert (not (= {old_term} {new_term})))")
        script.append("(check-sat)")
        script.append("(pop 1)")
    answers = []
    if candidates:
        result = subprocess.run(["z3", "-in", "-T:600"], input="\n".join(script) + "\n",
                                capture_output=True, text=True)
        answers = result.stdout.split()
    if len(answers) != len(candidates) or any(answer not in ("sat", "unsat") for answer in answers):
        sys.exit(f"eco-cones: FAIL, the solver gave {len(answers)} answers for {len(candidates)} cones "
                 f"({sorted(set(answers))})")
    proved = 0
    for end, answer in zip(candidates, answers):
        if answer == "sat":
            changed.append(end)
        else:
            proved += 1
    changed.sort()
    print(f"eco-cones: {proved} proved equal by the solver, {len(changed)} endpoints changed")
    for end in changed:
        print(f"eco-cones: changed {end}")

    # Nets of the release's netlist by their logic, to reuse in place of new gates
    old_by_signature = {}
    for net in old.driver:
        instance, pin = old.driver[net]
        if not old.is_boundary(instance):
            old_by_signature.setdefault(old.signature(net), (instance, pin))

    # Copy each changed cone down to logic that the release already has
    cells = []
    copied = {}

    def source(net):
        signature = new.signature(net)
        if net in new.driver:
            instance, pin = new.driver[net]
            if new.is_boundary(instance):
                return {"kind": "register", "instance": instance, "pin": pin}
            if signature in old_by_signature:
                old_instance, old_pin = old_by_signature[signature]
                return {"kind": "gate", "instance": old_instance, "pin": old_pin}
            if instance not in copied:
                cell, pins = new.instances[instance]
                copied[instance] = f"{args.prefix}{len(copied)}"
                entry = {"name": copied[instance], "cell": cell, "from": instance, "inputs": {}, "outputs": {}}
                cells.append(entry)
                for input_pin, input_net in sorted(pins.items()):
                    if not is_output(outputs, cell, input_pin):
                        entry["inputs"][input_pin] = source(input_net)
                for output_pin, output_net in sorted(pins.items()):
                    if is_output(outputs, cell, output_pin):
                        entry["outputs"][output_pin] = f"{args.prefix}net_{copied[instance]}_{output_pin}"
            return {"kind": "new", "instance": copied[instance], "pin": pin}
        if net in new.ports:
            return {"kind": "port", "name": net}
        sys.exit(f"eco-cones: FAIL, net {net} of the patched netlist has no driver")

    reconnect = []
    for end in changed:
        if "/" not in end:
            sys.exit(f"eco-cones: FAIL, output port {end} changed; the patch handles register inputs only")
        instance, pin = end.rsplit("/", 1)
        reconnect.append({"instance": instance, "pin": pin, "source": source(new_ends[end])})

    patch = {"changed": changed, "cells": cells, "reconnect": reconnect}
    with open(args.out, "w") as handle:
        json.dump(patch, handle, indent=1)
        handle.write("\n")
    if args.tcl:
        with open(args.tcl, "w") as handle:
            handle.write("# Functional ECO patch, written by scripts/eco_cones.py\n")
            handle.write(f"set eco_patch {to_tcl(patch)}\n")
    print(f"eco-cones: {len(cells)} gates to add, {len(reconnect)} inputs to reconnect, written to {args.out}")
    for entry in cells:
        print(f"eco-cones: add {entry['name']} {entry['cell']} (as {entry['from']})")


if __name__ == "__main__":
    # Cones run deep: give the recursion room
    sys.setrecursionlimit(200000)
    threading.stack_size(512 * 1024 * 1024)
    status = []

    def run():
        try:
            main()
            status.append(0)
        except SystemExit as stop:
            if stop.code not in (None, 0):
                print(stop.code if isinstance(stop.code, str) else f"eco-cones: exit {stop.code}", file=sys.stderr)
            status.append(0 if stop.code in (None, 0) else 1)

    worker = threading.Thread(target=run)
    worker.start()
    worker.join()
    sys.exit(status[0] if status else 1)
