# Mutant proof miter

import os
import re
import sys

from pyosys import libyosys as ys

# Take the settings from the proof runner, which starts this script in Yosys (yosys -y)
top = os.environ["PROOF_TOP"]
sources = os.environ["PROOF_SOURCES"].split()
macro_models = os.environ["PROOF_MACRO_MODELS"].split()
cell_models = os.environ["PROOF_CELL_MODELS"].split()
free_registers = set(os.environ.get("PROOF_FREE_REGISTERS", "").split())
merge = os.environ.get("PROOF_MERGE", "1") == "1"
output = os.environ["PROOF_OUTPUT"]


def fail(message):
    print(f"prepare: ERROR: {message}", flush=True)
    sys.exit(1)


def report(message):
    print(f"prepare: {message}", flush=True)


def id_(name):
    return ys.IdString(name)


def port(cell, name):
    return cell.getPort(id_(f"\\{name}"))


def copy_of(name):
    copies = [copy for copy in ("original", "mutant") if f"\\{copy}." in name]
    if len(copies) > 1:
        fail(f"register {name} spans both copies")
    return copies[0] if copies else None


def label_of(name):
    # "\original.g_midpoint[3].entry" -> "g_midpoint[3].entry"
    return name.replace("\\original.", "").replace("\\mutant.", "")


def cell_id(kind, label):
    return id_(f"$proof${kind}${re.sub(r'[^A-Za-z0-9_.\[\]]', '_', label)}")


design = ys.Design()

# Read the cell models, the macros as black boxes, then the RTL and the miter
for path in cell_models:
    ys.run_pass(f"read_verilog {path}", design)
for path in macro_models:
    ys.run_pass(f"read_verilog -sv -lib {path}", design)
ys.run_pass(f"read_slang -j 2 -D SYNTHESIS {' '.join(sources)} --top {top}", design)
ys.run_pass(f"hierarchy -top {top}", design)
ys.run_pass("proc", design)

macro_types = {module.name.str() for module in design.modules_.values() if module.get_blackbox_attribute()}

# Name every register by the signal it drives, before any optimization renames it
for cell in design.top_module().cells_.values():
    if cell.is_builtin_ff():
        cell.set_string_attribute(id_("\\proof_register"), ys.log_signal(port(cell, "Q")))

# Turn the clock gates into clock enables
ys.run_pass("flatten", design)
ys.run_pass("opt_clean", design)
ys.run_pass("formalff -declockgate", design)
ys.run_pass("opt_clean", design)

# Check that no latch is left and that every register runs on clk
module = design.top_module()
registers = {}
for cell in module.cells_.values():
    kind = cell.type.str()
    if kind.startswith("$") and ("latch" in kind.lower() or kind in ("$sr", "$_SR_")):
        fail(f"latch {cell.name.str()} ({kind}) is left after the clock gate rewrite")
    if not cell.is_builtin_ff():
        continue
    if kind not in ("$dff", "$dffe"):
        fail(f"register {cell.name.str()} has the unexpected type {kind}")
    clock = ys.log_signal(port(cell, "CLK"))
    if clock != "\\clk":
        fail(f"register {cell.name.str()} is clocked by {clock}, not by clk")
    name = cell.get_string_attribute(id_("\\proof_register"))
    if not name or name in registers:
        fail(f"register {cell.name.str()} has lost its name")
    registers[name] = cell
report(f"{len(registers)} registers, all on clk with clock enables")

align = module.wire(id_("\\align"))
check = module.wire(id_("\\check"))
if align is None or check is None:
    fail(f"{top} must drive the wires align and check")
align = ys.SigSpec(align)
check = ys.SigSpec(check)

# Pair the registers of the two copies
pairs = []
for name, cell in registers.items():
    if copy_of(name) != "original":
        continue
    twin = name.replace("\\original.", "\\mutant.")
    if twin not in registers:
        fail(f"register {name} has no twin {twin} in the mutant")
    pairs.append((name, cell, registers[twin]))
mutant_count = sum(1 for name in registers if copy_of(name) == "mutant")
if not pairs or mutant_count != len(pairs):
    fail(f"{len(pairs)} original and {mutant_count} mutant registers do not pair up")
labels = {label_of(name).split(" ")[0] for name, _, _ in pairs}
if free_registers - labels:
    fail(f"free registers {' '.join(sorted(free_registers - labels))} are not in the lane")


def next_state(cell):
    if cell.type.str() == "$dff":
        return port(cell, "D")
    if cell.getParam(id_("\\EN_POLARITY")).as_int() != 1:
        fail(f"register {cell.name.str()} has an active-low enable")
    return module.Mux(cell_id("next", cell.name.str()), port(cell, "Q"), port(cell, "D"), port(cell, "EN"))


# Assume equal states at the alignment cycle. Merge each register that must stay equal into its twin
# and assert that the two next states agree. By induction over the cycles, every state pair that the
# two copies reach from the alignment on is then reached by the merged netlist as well.
kept = 0
for name, original, mutant in pairs:
    if original.type != mutant.type:
        fail(f"register {name} has different types in the two copies")
    label = label_of(name)
    original_q = port(original, "Q")
    mutant_q = port(mutant, "Q")
    same = module.Eq(cell_id("same", label), original_q, mutant_q)
    module.addAssume(cell_id("align", label), same, align)
    if label.split(" ")[0] in free_registers:
        continue
    kept += 1
    if not merge:
        module.addAssert(cell_id("equal", label), same, check)
        continue
    same_next = module.Eq(cell_id("same_next", label), next_state(original), next_state(mutant))
    module.addAssert(cell_id("equal_next", label), same_next, check)
    module.remove(mutant)
    module.connect(mutant_q, original_q)
report(f"{len(pairs)} register pairs aligned, {kept} held equal{' by merging' if merge else ''}, "
       f"{len(pairs) - kept} left to the relations ({' '.join(sorted(free_registers)) or 'none'})")

# Share one free read port between the twin macros, and assert that their inputs agree
macros = {cell.name.str(): cell for cell in module.cells_.values() if cell.type.str() in macro_types}
macro_pairs = 0
for name, original in sorted(macros.items()):
    if copy_of(name) != "original":
        continue
    twin = name.replace("\\original.", "\\mutant.")
    mutant = macros.get(twin)
    if mutant is None or mutant.type != original.type:
        fail(f"macro {name} has no twin {twin}")
    definition = design.module(original.type)
    for pin in definition.ports:
        wire = definition.wire(pin)
        label = f"{label_of(name)}.{pin.str()[1:]}"
        if wire.port_input:
            same = module.Eq(cell_id("macro_same", label), original.getPort(pin), mutant.getPort(pin))
            module.addAssert(cell_id("macro_in", label), same, check)
        else:
            value = module.Anyseq(cell_id("macro_out", label), wire.width)
            module.connect(original.getPort(pin), value)
            module.connect(mutant.getPort(pin), value)
    macro_pairs += 1
    module.remove(original)
    module.remove(mutant)
if len(macros) != 2 * macro_pairs:
    fail(f"{len(macros)} macros found, {macro_pairs} twin pairs")
report(f"{macro_pairs} macro pair(s) share a free read port, inputs compared")

# Write the miter
ys.run_pass("opt_clean", design)
ys.run_pass("check -assert", design)
ys.run_pass(f"write_rtlil {output}", design)
