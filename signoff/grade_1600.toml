# rANS latent decoder: sign-off settings of the 1.6 GHz grade, releases 1.2 to 1.4

include = "signoff/block_common.toml"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD_PS = "625" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan ports in functional mode. The SDFH scan inputs keep their setup check with scan_en
# at 0, so the ports are timed at the shift mode's share of the core period.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.250]
