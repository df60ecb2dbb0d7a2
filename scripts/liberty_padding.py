#!/usr/bin/env python3
"""Setup and hold padding of a hand-off Liberty model"""

import argparse
import re
import sys
from decimal import ROUND_CEILING, Decimal, InvalidOperation

GENERATOR = "scripts/liberty_padding.py"
CHECK_TYPES = {"setup": ("setup_rising", "setup_falling"), "hold": ("hold_rising", "hold_falling")}
CHECK_CHILDREN = {"related_pin", "timing_type", "rise_constraint", "fall_constraint"}
TABLE_INDEXES = ("index_1", "index_2")
TABLE_HEADER = ["corner", "group", "pin", "check", "model", "flat", "excess", "padding"]

TOKEN = re.compile(r"""
    (?P<space>(?:[ \t\r\n]|\\\r?\n)+)
  | (?P<comment>/\*.*?\*/)
  | (?P<string>"[^"\\\n]*")
  | (?P<word>[A-Za-z0-9_.+\-]+)
  | (?P<punct>[(){}:;,])
""", re.VERBOSE | re.DOTALL)


class LibertyError(Exception):
    pass


class Node:
    """One statement: a group, a simple attribute or a complex attribute"""

    def __init__(self, kind, name, line):
        self.kind = kind
        self.name = name
        self.line = line
        self.args = []
        self.value = None
        self.children = []

    def arg_text(self):
        return [text[1:-1] if text.startswith('"') else text for text, _ in self.args]

    def find(self, kind, name):
        return [child for child in self.children if child.kind == kind and child.name == name]

    def simple(self, name):
        found = self.find("simple", name)
        if len(found) > 1:
            raise LibertyError(f"line {self.line}: {self.name} has {len(found)} {name} attributes")
        return found[0].value[1:-1] if found and found[0].value.startswith('"') else (found[0].value if found else None)


def tokenize(text):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise LibertyError(f"line {line}: character {text[position]!r} not understood")
        kind = match.lastgroup
        if kind not in ("space", "comment"):
            tokens.append((kind, match.group(), match.start(), match.end(), line))
        line += match.group().count("\n")
        position = match.end()
    return tokens


class Parser:
    def __init__(self, text):
        self.tokens = tokenize(text)
        self.index = 0

    def peek(self):
        if self.index >= len(self.tokens):
            raise LibertyError("the file ends inside a statement")
        return self.tokens[self.index]

    def take(self, value=None, kind=None):
        token = self.peek()
        if (value is not None and token[1] != value) or (kind is not None and token[0] != kind):
            raise LibertyError(f"line {token[4]}: expected {value or kind}, found {token[1]!r}")
        self.index += 1
        return token

    def statement(self):
        name_token = self.take(kind="word")
        node = Node(None, name_token[1], name_token[4])
        token = self.peek()
        if token[1] == ":":
            self.take(":")
            value = self.peek()
            if value[0] not in ("word", "string"):
                raise LibertyError(f"line {value[4]}: value of {node.name} not understood: {value[1]!r}")
            self.index += 1
            self.take(";")
            node.kind = "simple"
            node.value = value[1]
            return node
        if token[1] != "(":
            raise LibertyError(f"line {token[4]}: {node.name} is followed by {token[1]!r}")
        self.take("(")
        while self.peek()[1] != ")":
            if node.args:
                self.take(",")
            argument = self.peek()
            if argument[0] not in ("word", "string"):
                raise LibertyError(f"line {argument[4]}: argument of {node.name} not understood: {argument[1]!r}")
            self.index += 1
            node.args.append((argument[1], (argument[2], argument[3])))
        self.take(")")
        if self.peek()[1] == ";":
            self.take(";")
            node.kind = "complex"
            return node
        self.take("{")
        node.kind = "group"
        while self.peek()[1] != "}":
            node.children.append(self.statement())
        self.take("}")
        return node

    def library(self):
        top = self.statement()
        if self.index != len(self.tokens):
            raise LibertyError(f"line {self.tokens[self.index][4]}: text after the library group")
        if top.kind != "group" or top.name != "library":
            raise LibertyError("the file is not one library group")
        return top


def numbers(text, line, count):
    fields = text.split(",")
    if len(fields) != count:
        raise LibertyError(f"line {line}: {len(fields)} values where the template has {count}")
    try:
        return [Decimal(field) for field in fields]
    except InvalidOperation:
        raise LibertyError(f"line {line}: a table value is not a number: {text}")


def format_number(value):
    text = format(value, "f")
    if "." in text:
        text = text.rstrip("0").rstrip(".")
    return "0" if text in ("-0", "") else text


def table_shape(table, templates):
    """Rows and columns of a constraint table from its template"""
    arguments = table.arg_text()
    if len(arguments) != 1 or arguments[0] not in templates:
        raise LibertyError(f"line {table.line}: {table.name} names no known template: {arguments}")
    indexes = dict(templates[arguments[0]])
    for child in table.children:
        if child.kind == "complex" and child.name in TABLE_INDEXES and len(child.args) == 1:
            indexes[child.name] = len(child.arg_text()[0].split(","))
        elif not (child.kind == "complex" and child.name == "values"):
            raise LibertyError(f"line {child.line}: {child.name} in a constraint table is not understood")
    if set(indexes) == {"index_1"}:
        return 1, indexes["index_1"]
    if set(indexes) == {"index_1", "index_2"}:
        return indexes["index_1"], indexes["index_2"]
    raise LibertyError(f"line {table.line}: table of {len(indexes)} dimensions is not understood")


def read_library(text):
    library = Parser(text).library()
    if library.simple("time_unit") != "1ps":
        raise LibertyError(f"time unit is {library.simple('time_unit')}, not 1ps")
    templates = {}
    for template in library.find("group", "lu_table_template"):
        indexes = {}
        for child in template.children:
            if child.kind == "complex" and child.name in TABLE_INDEXES:
                indexes[child.name] = len(child.arg_text()[0].split(","))
        templates[template.arg_text()[0]] = indexes
    cells = library.find("group", "cell")
    if len(cells) != 1:
        raise LibertyError(f"the library has {len(cells)} cells, not one")

    # Collect every pin, with the bus that holds it
    pins = {}
    for child in cells[0].children:
        if child.kind == "group" and child.name not in ("pin", "bus", "pg_pin"):
            raise LibertyError(f"line {child.line}: {child.name} group in the cell is not understood")
        members = [(child, None)] if child.name == "pin" else []
        if child.name == "bus":
            members = [(pin, child) for pin in child.find("group", "pin")]
        for pin, bus in members:
            name = pin.arg_text()[0]
            if name in pins:
                raise LibertyError(f"line {pin.line}: pin {name} is written twice")
            pins[name] = (pin, bus)
    return library, templates, pins


def check_tables(pin, bus, check, templates):
    """Every table of the pin's setup or hold checks, with its shape"""
    if bus is not None:
        for timing in bus.find("group", "timing"):
            raise LibertyError(f"line {timing.line}: bus {bus.arg_text()[0]} has timing of its own")
    tables = []
    for timing in pin.find("group", "timing"):
        if timing.simple("timing_type") not in CHECK_TYPES[check]:
            continue
        for child in timing.children:
            if child.name not in CHECK_CHILDREN:
                raise LibertyError(f"line {child.line}: {child.name} in a {check} check is not understood")
        found = timing.find("group", "rise_constraint") + timing.find("group", "fall_constraint")
        if not found:
            raise LibertyError(f"line {timing.line}: {check} check without a table")
        for table in found:
            values = table.find("complex", "values")
            if len(values) != 1:
                raise LibertyError(f"line {table.line}: {table.name} has {len(values)} values attributes")
            rows, columns = table_shape(table, templates)
            if len(values[0].args) != rows:
                raise LibertyError(f"line {values[0].line}: {len(values[0].args)} rows where the template has {rows}")
            tables.append((timing.simple("related_pin"), table.name, values[0], columns))
    if not tables:
        raise LibertyError(f"line {pin.line}: pin {pin.arg_text()[0]} has no {check} check")
    return tables


def read_slacks(path, labels):
    """Port slack of one session file: {(label, port, check): (group, value)}"""
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#") or line.startswith("reference\t"):
                continue
            fields = line.split("\t")
            if len(fields) != 5 or fields[0] not in labels or fields[3] not in CHECK_TYPES:
                raise LibertyError(f"{path} line {number} not understood: {line}")
            label, group, port, check, value = fields
            if value != "none":
                try:
                    value = Decimal(value)
                except InvalidOperation:
                    raise LibertyError(f"{path} line {number}: slack is not a number: {value}")
            slacks[(label, port, check)] = (group, value)
    if not slacks:
        raise LibertyError(f"{path} holds no port slack")
    return slacks


def excesses(flat_path, model_path):
    """Slack that each port reads in the model beyond the lower of the two flat timings, by check"""
    flat = read_slacks(flat_path, ("flat", "edge"))
    model = read_slacks(model_path, ("model",))
    keys = sorted({key[1:] for key in flat} | {key[1:] for key in model})
    found = {}
    for port, check in keys:
        sides = [("flat", port, check), ("edge", port, check)]
        if not all(side in flat for side in sides) or ("model", port, check) not in model:
            raise LibertyError(f"port {port} has no {check} slack in some session")
        group, model_value = model[("model", port, check)]
        values = [flat[side][1] for side in sides] + [model_value]
        if "none" in values:
            if values.count("none") != 3:
                raise LibertyError(f"port {port} has a {check} path in some sessions only")
            continue
        lower = min(values[0], values[1])
        found[(port, check)] = (group, model_value, lower, model_value - lower)
    return found


def pad(arguments):
    allowance = Decimal(arguments.allowance)
    if allowance < 0:
        raise LibertyError(f"allowance {allowance} ps is negative")
    with open(arguments.raw) as handle:
        text = handle.read()
    library, templates, pins = read_library(text)
    print(f"liberty-pad: {arguments.corner}, read {arguments.raw}: {len(pins)} pins")

    # Choose the input pins that read more slack in the model than flat, check by check
    chosen = []
    outputs = {check: [] for check in CHECK_TYPES}
    for (port, check), (group, model_value, flat_value, excess) in excesses(arguments.flat, arguments.model).items():
        if excess <= 0:
            continue
        if port not in pins:
            raise LibertyError(f"port {port} is not a pin of the model")
        pin, bus = pins[port]
        if pin.simple("direction") != "input":
            outputs[check].append(excess)
            continue
        padding = ((excess + allowance) * 100).to_integral_value(rounding=ROUND_CEILING) / 100
        chosen.append((port, group, check, model_value, flat_value, excess, padding,
                       check_tables(pin, bus, check, templates)))
    for check, found in outputs.items():
        if found:
            print(f"liberty-pad: {arguments.corner}, {len(found)} outputs read up to {max(found)} ps more {check} "
                  "slack than flat, left to the check")

    # Raise every value of the chosen pins' tables, leaving the rest of the text as written
    edits = []
    for port, group, check, model_value, flat_value, excess, padding, tables in chosen:
        for related, table_name, values, columns in tables:
            for row_text, (start, end) in values.args:
                row = numbers(row_text[1:-1], values.line, columns)
                edits.append((start, end, '"' + ",".join(format_number(value + padding) for value in row) + '"'))
    edits.sort()
    pieces = []
    position = 0
    for start, end, replacement in edits:
        if start < position:
            raise LibertyError("two paddings fall on one table")
        pieces.append(text[position:start])
        pieces.append(replacement)
        position = end
    pieces.append(text[position:])
    padded = "".join(pieces)
    counts = {check: sum(1 for entry in chosen if entry[2] == check) for check in CHECK_TYPES}
    marker = (f"/* Setup checks of {counts['setup']} and hold checks of {counts['hold']} input pins raised "
              f"against flat timing by {GENERATOR}. */\n")
    padded = padded.replace("\n", "\n" + marker, 1) if padded.startswith("/*") else marker + padded

    # Read the padded text back and hold every table to the raw one
    check_library, check_templates, check_pins = read_library(padded)
    if sorted(check_pins) != sorted(pins):
        raise LibertyError("the padded model has other pins than the raw one")
    for port, group, check, model_value, flat_value, excess, padding, tables in chosen:
        after = check_tables(*check_pins[port], check, check_templates)
        if len(tables) != len(after):
            raise LibertyError(f"pin {port} lost a {check} table")
        for (_, _, old, columns), (_, _, new, _) in zip(tables, after):
            for (old_row, _), (new_row, _) in zip(old.args, new.args):
                old_values = numbers(old_row[1:-1], old.line, columns)
                new_values = numbers(new_row[1:-1], new.line, columns)
                if any(b - a != padding for a, b in zip(old_values, new_values)):
                    raise LibertyError(f"pin {port}: a padded {check} table does not read back as raw plus {padding}")
    unchanged = re.sub(r'"[-0-9.,]*"', "", text)
    if re.sub(r'"[-0-9.,]*"', "", padded.replace(marker, "", 1)) != unchanged:
        raise LibertyError("the padded model differs from the raw one outside the table values")

    with open(arguments.out, "w") as handle:
        handle.write(padded)
    print(f"liberty-pad: {arguments.corner}, wrote {arguments.out}")

    # Record each padded pin and check
    with open(arguments.table, "w") as handle:
        handle.write(f"# Padding at {arguments.corner}, allowance {allowance} ps, written by {GENERATOR}\n")
        handle.write("\t".join(TABLE_HEADER) + "\n")
        for port, group, check, model_value, flat_value, excess, padding, _ in chosen:
            handle.write("\t".join([arguments.corner, group, port, check, f"{model_value:.3f}", f"{flat_value:.3f}",
                                    f"{excess:+.3f}", f"{padding:.2f}"]) + "\n")
    for check in CHECK_TYPES:
        paddings = [entry[6] for entry in chosen if entry[2] == check]
        print(f"liberty-pad: {arguments.corner}, {len(paddings)} input pins padded for {check}, largest "
              f"{max(paddings, default=Decimal(0)):.2f} ps, recorded in {arguments.table}")


def table(arguments):
    rows = []
    for path in arguments.parts:
        with open(path) as handle:
            lines = handle.read().splitlines()
        if len(lines) < 2 or not lines[0].startswith("# Padding at ") or lines[1].split("\t") != TABLE_HEADER:
            raise LibertyError(f"{path} is not a padding record")
        for line in lines[2:]:
            fields = line.split("\t")
            if len(fields) != len(TABLE_HEADER) or fields[3] not in CHECK_TYPES:
                raise LibertyError(f"{path}: line not understood: {line}")
            if fields[3] == arguments.check:
                rows.append(fields[:3] + fields[4:])
    header = TABLE_HEADER[:3] + TABLE_HEADER[4:]
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    lines = [
        f"# {arguments.check.capitalize()} padding of the Liberty models of {arguments.set}, in ps, written by {GENERATOR}",
        f"# model and flat: the pin's {arguments.check} slack in the raw model and in flat timing. excess: model less flat.",
        f"# padding: added to every value of the pin's {arguments.check} tables, the excess and {arguments.allowance} ps, "
        "rounded up to 0.01 ps.",
    ]
    for row in [header] + rows:
        lines.append("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    lines.append("")
    for path in arguments.parts:
        corner = open(path).readline().split()[3].rstrip(",")
        paddings = [Decimal(row[6]) for row in rows if row[0] == corner]
        lines.append(f"# {corner}: {len(paddings)} pins, largest padding {max(paddings, default=Decimal(0)):.2f} ps")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"liberty-pad: {len(rows)} pins padded for {arguments.check}, recorded in {arguments.out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("pad", help="pad one corner's raw model")
    command.add_argument("--corner", required=True)
    command.add_argument("--raw", required=True, help="model as the router wrote it")
    command.add_argument("--flat", required=True, help="flat session of the Liberty check")
    command.add_argument("--model", required=True, help="model session of the Liberty check on the raw model")
    command.add_argument("--allowance", required=True, help="ps added to each pin's excess")
    command.add_argument("--out", required=True, help="padded model")
    command.add_argument("--table", required=True, help="record of the padded pins")
    command = commands.add_parser("table", help="join the corners' records of one check")
    command.add_argument("--set", required=True)
    command.add_argument("--check", required=True, choices=sorted(CHECK_TYPES))
    command.add_argument("--allowance", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("parts", nargs="+")
    arguments = parser.parse_args()
    try:
        {"pad": pad, "table": table}[arguments.command](arguments)
    except (LibertyError, OSError) as error:
        print(f"liberty-pad: FAIL, {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
