# rANS latent decoder: sign-off configuration of release 1.3, the 1.6 GHz grade with spare cells

include = ["signoff/rans_decoder_1600_spares.limits.toml", "signoff/grade_1600.toml"]
name = "rans_decoder_1600_spares"
design = "grade/design_1600.json"
patience = 3

[files]
synth = "build/grade1600/synth/rans_decoder.v"
def = "build/grade1600-spares/layout/6_final.def"
gds = "build/grade1600-spares/layout/6_final.gds"

# Release 1.3 drops into release 1.2's place: its routed layout, as DEF, gives the outline and pins
[frozen]
start = "build/grade1600/layout/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.3 replaces release 1.2 in the same slot of the codec cluster, so its outline, pin sides, pin positions and pin order are release 1.2's; everything inside is laid out anew with the spare islands"
