Stall report
============

The stall has three sources, each one register: the window stall in ``refill_window``, the
parameter stall in ``param_queue`` and the output stall in ``latent_packer``. Each drives its own
buffered tree to every lane, and every lane ORs the three. The report follows each source to all of
its sinks (the enables of the clock gates, the address and enable pins of the SRAMs, which take the
re-read address in a stall, and the flops that read the stall) and gives the worst slack and the
spread of the arrival times, at SS and at FF, with the routed parasitics.

The figures below come from ``make stall-report REPORT_STAGE=final`` on the layout of commit
61c53ef, the layout that passed the whole sign-off.

======  ======  =====  ================  ======================  ========================================
Source  Corner  Sinks  Worst slack (ps)  Arrival (ps)            Worst sink
======  ======  =====  ================  ======================  ========================================
window  SS      270    +89.7             471.0 to 799.4 (328.4)  lane 3 CDF SRAM ``addr_in[3]``
param   SS      270    +61.8             521.5 to 806.4 (284.9)  stream buffer 1 ``addr_in[1]``
output  SS      270    +56.7             526.6 to 813.4 (286.8)  stream buffer 1 ``addr_in[1]``
window  FF      270    +341.2            284.4 to 445.9 (161.5)  stream buffer 1 ``ce_in``
param   FF      270    +308.9            313.1 to 469.5 (156.4)  stream buffer 0 ``ce_in``
output  FF      270    +314.4            307.7 to 464.1 (156.4)  stream buffer 0 ``ce_in``
======  ======  =====  ================  ======================  ========================================

Each source reaches 108 clock gates, 66 SRAM pins and 96 flops. The earliest sink of every tree is
the window's own pick gate next to the sources in the hub, and the latest is the far CDF SRAM
address, so the spread is the length of the tree across the block.

The plan had estimated about 80 ps of slack for this path in an ideal layout (review finding
DR7). The routed block leaves 57 ps at SS. The first clock trees left only 12 to 21 ps at the CDF
SRAM address pins, before routing. Hanging the CDF SRAM clocks 30 ps after the registers' mean
arrival (*Clock tree*) gave that path useful skew, and repair then buffered the trees. On the
previous layout, with the CDF macros back to back, the same report gave +88.9, +89.3 and +61.2 ps
at SS for the three sources, so the new macro arrangement cost the output stall 4.5 ps.
