# Synthesis budget of latent_ready

# Count latent_ready's budget from the registers' clock, as the layout and the sign-off do. With
# no tree, synthesis counts it from the clock's source and puts its own estimate of the tree
# (121 ps here) ahead of the registers, so it maps the port's deep cone into the latent packer
# for 121 ps more than the layout gives. This tightens a budget for synthesis alone and is no
# timing exception; the layout and the sign-off read the functional constraints only.
set_input_delay -clock clk -max 466 [get_ports latent_ready]
