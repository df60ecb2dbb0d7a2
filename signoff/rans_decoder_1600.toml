# rANS latent decoder: sign-off configuration of the 1.6 GHz grade

include = ["signoff/rans_decoder_1600.limits.toml", "signoff/grade_1600.toml"]
name = "rans_decoder_1600"
design = "grade/design_1600.json"
patience = 3

[files]
synth = "build/grade1600/synth/rans_decoder.v"
def = "build/grade1600/layout/6_final.def"
gds = "build/grade1600/layout/6_final.gds"

# The grade drops into release 1.1's place: its routed layout, as DEF, gives the outline and pins
[frozen]
start = "build/eco/layout/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 1.6 GHz grade replaces release 1.1 in the same slot of the codec cluster, so its outline, pin sides, pin positions and pin order are release 1.1's; everything inside is laid out anew"
