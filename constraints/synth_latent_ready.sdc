# Synthesis budget of latent_ready

# Count latent_ready's budget from the registers' clock, as the layout and the sign-off do. With
# no tree, synthesis counts it from the clock's source and puts its own tree estimate between the
# source and the registers (121 ps, in the synthesis estimate report), so it would map the port's
# cone into the latent packer with 121 ps more than the layout gives. The value is the functional
# budget (345 ps) plus that estimate. This tightens a budget for synthesis alone and is no timing
# exception, since the layout and the sign-off read the functional constraints only.
set_input_delay -clock clk -max 466 [get_ports latent_ready]
