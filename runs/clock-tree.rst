Clock tree
==========

The clock enters at the southwest corner pin. Four tree builds decided the clock structure. Figures
are at SS with derates, from the project's clock report on estimated wires.

===  ==================================================  ==============  =========  ============
Try  Structure                                           Insertion (ps)  Skew (ps)  Hold buffers
===  ==================================================  ==============  =========  ============
1    tree built on the gate output nets, 4-buffer trunk  252 to 420      168        3,650
2    tree from the clock ports, trunk kept               292 to 313      20
3    trunk buffers 105 um apart                          284 to 308      24         1,009
4    CDF SRAM clocks 30 ps after the register mean       273 to 299      26         790
===  ==================================================  ==============  =========  ============

Try 1 built each gated branch as a tree of its own, 62 to 101 ps deep, and nothing balanced them
against each other. The registers far from the mean arrival then failed hold at the ports. From try
2 on, the builder starts at the clock ports, keeps the hand-placed SLVT trunk (three BUFx16f at
105 um) and balances the gated branches below the hub tap. It resized some clock gates to an LVT
gate, so the LVT and RVT gates are now excluded from the tree.

The stall reaches every CDF SRAM address pin, because the stall selects the re-read address. Try 4
hangs the CDF SRAM clocks 30 ps after the registers' mean arrival, which gives that path useful skew
and took WNS from +2.3 to +9.1 ps. Repair spent most of the gain on area, so the stall sinks stayed
near +20 ps.

The plan asked for a double-width trunk rule. ASAP7's M6 and M7 allow no width between 32 and
160 nm, and the router drew the rule as a taper, so the trunk uses double spacing only.

After routing, the tree of the first whole sign-off run reached the registers in 259 to 289 ps at
SS with 30 ps of skew, against the limits of 380 ps and 60 ps.
