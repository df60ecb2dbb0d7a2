# rANS latent decoder: sign-off configuration of release 1.6, release 1.5 with requests kept through a core reset, at 1.45 GHz, the same layout as at 1.6 GHz

include = ["signoff/rans_decoder.limits.toml", "signoff/block_common.toml"]
name = "rans_decoder_1450_handshake"
design = "grade/design_1450_handshake.json"
patience = 3

[files]
synth = "build/grade1600-handshake/synth/rans_decoder.v"
def = "build/grade1600-handshake/layout/6_final.def"
gds = "build/grade1600-handshake/layout/6_final.gds"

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

# Release 1.6 replaces release 1.5 in the outline of the specification
[frozen]
start = "build/grade1600-sram-corners/layout/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.6 replaces release 1.5 in the outline of the specification, so its outline, pin sides, pin positions and pin order are release 1.5's; only the RTL patch is new, and everything inside is synthesized and laid out anew with release 1.5's flow"

# Directed tests of the SRAM clock gates' hazards, so that the mutants meet them too
[[extra_bench]]
top = "sram_gates_tb"
files = ["build/grade1600-handshake/tb/rans_model_pkg.sv", "tests/sram_gates/sram_gates_tb.sv"]
plusargs = ["+test=commit", "+test=slots +source=param", "+test=slots +source=output",
            "+test=slots +source=window", "+test=long_hold", "+test=resets +when=idle", "+test=resets +when=frame"]
