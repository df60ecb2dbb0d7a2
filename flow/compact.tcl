# Settings of the compact outline

# Size a 2:1 die at 70% from the cells, in place of the released outline. The pins keep release
# 1.5's edges and order, moved along each edge in proportion.
unset -nocomplain die_size
set utilization 0.70
set pin_def_scaled 1

# Keep the port budgets' registers from the tree stage on, and trim the router's surplus hold
# buffers
set keep_port_reference 1
set trim_hold_buffers 1

# Cap the decaps at 70% of the rows, which leaves the router's repair room in the narrower
# columns and centre band
set decap_row_density 0.70

# Give the handshake inputs that enable clock gates a fast port buffer. Their gates are clocked
# about 110 ps ahead of the registers that the port budgets count from, which leaves these paths
# the least time of any port.
set gate_enable_ports {stream_tvalid param_valid latent_ready}
