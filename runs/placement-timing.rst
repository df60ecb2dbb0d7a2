Placement timing
================

Placed timing is judged at SS with ideal clocks, scan flops, clock gates, 5% OCV and the 20 ps setup
uncertainty in. The target before the clock tree was a WNS no worse than -35 ps.

=============================  ==========  ========  ===================================================
Run                            WNS (ps)    TNS (ps)  Worst path
=============================  ==========  ========  ===================================================
RTL of 09:41                   -16.8                 lane P5 sum
RTL of 10:30                   -69.0                 ``latent_packer`` read slot to ``latent_data``
10% derate in synthesis        -43.7       -358.8    ``frame_control`` FRAME_SYMBOLS - 1, window stall
repair at placement            +12.4       0         ``refill_window.reserve_pointer[3]``
=============================  ==========  ========  ===================================================

Two causes were found in the paths. The output ``latent_data`` was driven through the FIFO's read
multiplexer, with an OR of 64 loads before the port, against a 345 ps output budget. The packer now
drives the port from a head register. The staging word of ``config_regs`` fed back to itself
through the buffer tree that carries it to all eight CDF macros, and the frame counter computed
``FRAME_SYMBOLS - 1`` on the critical path. The counter now counts down from the latched value.

Synthesis estimates wires poorly for the block-wide nets, so the synthesis script asks for a 10%
margin, and the placement stage repairs setup once after global placement. After both, no path
misses at placement, and the three worst paths (the lane-order prefix count, the lane's P5 sum and a
CDF SRAM address) lie within 16 ps of one another.
