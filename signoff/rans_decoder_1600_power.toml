# rANS latent decoder: sign-off configuration of release 1.4, the 1.6 GHz grade with spare cells and gated SRAM clocks

include = ["signoff/rans_decoder_1600_power.limits.toml", "signoff/grade_1600.toml"]
name = "rans_decoder_1600_power"
design = "grade/design_1600_power.json"
patience = 3

[files]
synth = "build/grade1600-power/synth/rans_decoder.v"
def = "build/grade1600-power/layout/6_final.def"
gds = "build/grade1600-power/layout/6_final.gds"

# Release 1.4 drops into release 1.3's place: its routed layout, as DEF, gives the outline and pins
[frozen]
start = "build/grade1600-spares/layout/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.4 replaces release 1.3 in the same slot of the codec cluster, so its outline, pin sides, pin positions and pin order are release 1.3's; everything inside is synthesized and laid out anew with the SRAM clock gates"

# Directed tests of the SRAM clock gates' hazards, so that the mutants meet them too
[[extra_bench]]
top = "sram_gates_tb"
files = ["build/eco/tb/rans_model_pkg.sv", "tests/sram_gates/sram_gates_tb.sv"]
plusargs = ["+test=commit", "+test=slots +source=param", "+test=slots +source=output",
            "+test=slots +source=window", "+test=long_hold", "+test=resets +when=idle", "+test=resets +when=frame"]

# Power recovery: at least 3 mW below release 1.3's 87.13 mW on the workload run
[[goal]]
figure = "power_mw"
max = 84.1
