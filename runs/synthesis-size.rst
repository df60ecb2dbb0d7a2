First synthesis and the lane count
==================================

The first synthesis of the whole RTL (``make synth``, eight lanes, SS libraries of all three Vt
flavours, registers kept) gave 41,902 cells, 12,732 of them registers, with 7,180 um2 of cell area
and 22,073 um2 with the ten macros. The plan had estimated 65,000 synthesized and 80,000 placed
cells.

========================  ==========
Unit                      Cells
========================  ==========
lane (each of eight)      4,582
param_queue               1,117
top-level glue            1,113
refill_window             923
config_regs               685
stream_in                 309
latent_packer             304
stream_buffer             246
ring_node                 244
frame_control             189
SRAM wrappers             116
Total                     41,902
========================  ==========

``LANES`` may range from 5 to 8, and 8 is its upper end, so no value comes nearer to 80,000 placed
cells than the planned one. ``LANES`` stays at 8. The lanes carry 87% of the cells, close to the
plan's 85%. The difference from the estimate lies mostly in the lane, whose 44 clock gates and
carry-save multiplier came out smaller than the plan assumed. Later RTL changes in the hub moved the
total to 42,155 cells (sign-off figure ``synth_cells`` of the first whole run).
