# rANS latent decoder: sign-off configuration of release 2.0, the compact outline, at 1.45 GHz

include = ["signoff/rans_decoder_1450_compact.limits.toml", "signoff/block_common.toml"]
name = "rans_decoder_1450_compact"
design = "grade/design_1450_compact.json"
patience = 3

[files]
synth = "build/compact/synth/rans_decoder.v"
def = "build/compact/layout/6_final.def"
gds = "build/compact/layout/6_final.gds"

# Modes, with the SRAM derates scaled from the kit at each corner
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { SRAM_DERATES = "kit" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { SRAM_DERATES = "kit" }

# Scan ports in functional mode. The SDFH scan inputs keep their setup check with scan_en
# at 0, so the ports are timed at the shift mode's share of the core period.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.276]
output_ns = [0.0, 0.276]

# Release 2.0 takes release 1.5's ports, and its pins on the same edges in the same order
[frozen]
start = "build/grade1600-sram-corners/layout/6_final.def"
keep = ["ports", "pin_order"]
reason = "release 2.0 is release 1.5's design in a smaller outline for the compact slot of the codec cluster, so its ports, pin edges and pin order along each edge are release 1.5's while the outline and the pin positions follow the new die"

# Directed tests of the SRAM clock gates' hazards, so that the mutants meet them too
[[extra_bench]]
top = "sram_gates_tb"
files = ["build/eco/tb/rans_model_pkg.sv", "tests/sram_gates/sram_gates_tb.sv"]
plusargs = ["+test=commit", "+test=slots +source=param", "+test=slots +source=output",
            "+test=slots +source=window", "+test=long_hold", "+test=resets +when=idle", "+test=resets +when=frame"]
