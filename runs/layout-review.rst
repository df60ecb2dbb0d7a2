Layout review of the signed-off block
=====================================

The layout review of the block as signed off on commit 61c53ef raised six findings, LR1 to LR6,
listed with their fixes in *rANS latent decoder: review findings*. This record gives the runs behind
each fix. "Before" is the layout of 61c53ef (the third whole sign-off run), "after" the layout
rebuilt from synthesis on the commits named below.

CDF SRAM writes in scan shift (LR1)
-----------------------------------

In shift, ``table_write`` is a scan flop, so a shifted 1 raised every CDF SRAM's ``we_in`` while the
staging word shifted at the same edge, and the shift-mode hold waiver on ``wd_in`` hid that race.
The scan shift check now traces every CDF SRAM's write enable in the netlist and fails on any clock
edge with ``scan_en`` high at which one is high or unknown. On the netlist of 61c53ef it fails::

    SCAN-SHIFT write: g_lane[0].u_lane.u_cdf_ram.u_macro we_in 1 at 2705.0 ns, shift cycle 271, enable from chain 2 flop 268 (u_config_regs.table_write$_DFF_P_)
    scan-shift: g_lane[0].u_lane.u_cdf_ram.u_macro: write enable high or unknown in 512 of 796 shift cycles
    ERROR: tests/scan_shift/scan_shift_tb.sv:178: SCAN-SHIFT FAIL: 0 chain or watch faults, 8 CDF SRAMs written during shift

``cdf_ram`` now drives ``we_in`` with ``write & ~scan_en`` (commit f4915ef), and the same check
passes on the placed and on the final netlist (``write enable high or unknown in 0 of 796 shift
cycles`` for each of the eight SRAMs, ``SCAN-SHIFT PASS``). The check also fails when it finds
fewer than eight SRAMs to watch, which was shown with a netlist copy that lacks lane 7's macro.

The table-commit figures come from ``make table-write-report REPORT_STAGE=final``, the stall
figures from ``make stall-report REPORT_STAGE=final``, both at SS with the final parasitics:

===========================================  ==========  ==========
Worst setup slack at SS (ps)                 Before      After
===========================================  ==========  ==========
into the CDF SRAM ``we_in`` pins              +239.1      +170.6
out of ``table_write``, any endpoint          +87.3       +57.4
stall, window source                          +89.7       +61.0
stall, parameter source                       +61.8       +37.6
stall, output source                          +56.7       +51.4
block (sign-off, ``slack``)                   +19.0       +19.9
===========================================  ==========  ==========

The gate adds one NOR2 to the write-enable paths, which keep over 170 ps. Neither the worst path
out of ``table_write`` (it ends at an SRAM address pin) nor any stall path passes through the gate:
the 270 stall sinks are clock gate enables, SRAM address and enable pins and flops, and no
``we_in`` pin is among them. Their slack moved with the new synthesis and placement of the whole
block. A layout of the same RTL without decaps (below) gives the same stall figures within 1 ps,
so the move does not come from the decaps either. The lost stall slack was not recovered, and
every stall path keeps at least +37.6 ps at SS.

Decoupling capacitance (LR4)
----------------------------

A new stage after the clock tree (``make decap``, database ``4_decap.odb``) finds by query the
whitespace within 6 um of each SRAM, within 4 um of the clock trunk's two legs, and within 3 um of
the three stall source registers and of the 108 clock gates whose enables their paths reach, and
fills each free span there with ``DECAPx*_ASAP7_75t_R`` cells, widest first. Each span keeps eight
sites free for the hold buffers that repair at global route may add. Fillers fill the rest after
routing, as before. ``doc/decap.png`` maps the decaps (red), SRAMs (blue) and trunk buffers (yellow).

From ``build/layout/reports/decap.txt`` and ``make decap-leakage``::

    decap cells 13650
    decap area_um2 3098.22
    decap sram 9959
    decap trunk 1661
    decap stall 2030
    utilization without decap 63.9 %
    utilization with decap 72.1 %
    decap leakage TT 0.7 V 25 C: 152.2 nW (217.4 nA), 234.0 nW at the Liberty ratio 1.54

The decaps are LEF class CORE SPACER, so the sign-off counts them with fill: its utilization of
64.3% and cell area of 8,877 um2 leave them out. The kit's Liberty lists no decap, so neither the
timer nor the sign-off's power figure includes their leakage. ``make decap-leakage`` simulates each
decap master from the kit's transistor netlists and models at each corner and sums over the layout.
Its 152 nW at TT is about 0.01% of the sign-off's 1.42 mW of leakage. The same method reads the
Liberty leakage of INVx1 and NAND2x1 1.1 to 1.7 times lower, so the figure is an estimate.

Before and after were built from the same netlist and clock tree, once with the decap stage
placing nothing (a scratch copy of the flow, not committed):

======================================  ================  ================
Figure                                  Without decaps    With decaps
======================================  ================  ================
global route, setup / hold (ps)          +12.5 / +7.9      +12.5 / +7.9
global route overflow                    0                 0
final, setup / hold, flow timer (ps)     +12.5 / +4.3      +10.6 / +4.2
stall worst slack at SS (ps)             +38.3             +37.6
router markers after detailed route      0                 0
sign-off setup / hold (ps)               not run           +19.9 / +4.3
sign-off DRC markers (sampled windows)   not run           0
======================================  ================  ================

Resets from a random start (LR3)
--------------------------------

The testbench applied its resets only from states that its own traffic left, and the sign-off's
bench build started every run from zeros: it is built with unique X initialisation, but its runs
did not ask for random values. The new run ``random_start`` asks for them
(``+verilator+rand+reset+2``). It leaves both resets released at time 0, resets the ring alone
while the core is still random, and then the core alone. Nine rounds of random traffic follow, each
ended by one reset (core, ring or both), and then a sweep of each reset kind over a write's
handshake: one point in each of 12 ring cycles from before the answer byte to after the
acknowledge has fallen, and for the core and joint resets one in each of 8 clk cycles around the
request's arrival in the core and 8 around its fall. Every reset lasts exactly 160 ns.

After each reset a packet goes out in the first ring cycle after the reset ends, and its whole
reply is compared. After a core reset STATUS must read 0x0005, and a frame waiting at the ports
from the first clk cycle must not start before CONTROL is written, then must decode bit-exactly.
A read sampled while the synchronised ring reset is still asserted must be dropped whole. Every run
now also checks that both ready outputs rise at the fourth clk edge after ``rst_n`` and not before.

=======================================  ==========================  ==========================
Item                                     Before                      After
=======================================  ==========================  ==========================
Bench runs                               11                          12
Resets of the minimum length             none exactly at 160 ns      32 core, 18 ring, 31 joint
Branch coverage                          99.17% (238 of 240)         99.60%
Line coverage                            99.68%                      99.70%
Verilator time, all runs                 13.8 to 19.3 s              18.2 s (sign-off bench)
Mutants caught, all / control            29 of 30 / 19 of 20         29 of 30 / 19 of 20
=======================================  ==========================  ==========================

Copies of the RTL with a fault, each run with the old and the new bench:

=========================================================  ========================  ==========================
Fault                                                      Old bench                 New bench
=========================================================  ========================  ==========================
core reset synchroniser of one stage                       all 11 runs pass          all 12 runs fail
ring reset synchroniser of one stage                       all pass                  ``random_start`` fails
``FRAME_ERROR`` not cleared by a core reset                all pass                  ``random_start`` fails
``ring_out_data`` not cleared by a ring reset              two runs fail             three runs fail
=========================================================  ========================  ==========================

The first fault fails with::

    ERROR at 0.7038 us, clk cycle 1020, ring cycle 35: stream_tready 1, param_ready 1 at clk edge 3 after rst_n rose, expected 0

In the four-state simulator, from random starts of the design (six seeds), ``random_start`` and
``workload`` at first stopped on three seeds at the RTL's own assertions, at the first or second
clk edge and before any reset: a random synchroniser state gave a one-cycle internal reset, which
turned the checks on without flushing the registers that have no reset. The checks now wait for a
reset of 16 cycles (commit f120872, outside synthesis, with a byte-identical netlist), and both
runs pass on all six seeds. The gate-level runs of ``random_start`` come from the whole sign-off.
The joint reset from the random start at time 0 (``+start=together``) was run in the simulator
only, and it is not among the sign-off's runs.

Mutant proofs (LR2)
-------------------

*Mutant survivors of the first whole sign-off* gives the proofs of mutants 19 and 108, both run on
the real lane by ``make mutant-proofs`` and both passing by k-induction (135 s and 11 s on the run
recorded there). In the sign-off's later draws the Booth sign mutant carries the number 20, because
the line numbers moved; its text and place are the same.

DRC window draws (LR6)
----------------------

The sign-off's DRC deck runs on 87 of the die's 435 windows (29 columns by 15 rows of about 9.7 by
9.4 um), and ``--seed`` draws others. Besides the whole run's own draw, eleven further draws ran on
the final layout, each as ``signoff run signoff/rans_decoder.toml --only drc --seed N -j 4`` with a
folder of its own, three side by side (``make drc-draws`` repeats them). Each took 11 to 13
minutes, and each passed with no marker::

    PASS  drc          3 of 3 items passed, 761 s
            note: the deck ran on 87 of the die's 435 windows; --seed draws others

The reports do not name their windows. ``scripts/drc_windows.py`` places each window from the
shapes in its cut file and maps them. The twelve draws (the whole run's and seeds 1 to 11) gave::

    windows checked by at least one run: 280 of 435
    windows no run checked: 155
      of which wholly inside a macro: 60 (of 78 such windows)

    map, north up, one character a window: number of runs that checked it (+ for 10 or more),
    '.' for none, 'm' for none and wholly inside a macro
    r14 11.4.11..131.1...1111..121...
    r13 .mm2.1.mm247.2121283m1.2..mm.
    r12 2mm152.1128746722586mm.3211m.
    r11 1mm.85.12243..9..65322.841mm1
    r10 11m1+6.mm2+3m1..m665mm.7751m.
    r09 .2617+333581m111m184.1.+75111
    r08 1.2567426771m.42m2143..7445..
    r07 ..78764.267.m2511.664.72644..
    r06 .14+634.1984m29.m6461257571..
    r05 2132+4.22885m242m166.13644.11
    r04 1mm174.mm4+11282m561m1.392mm.
    r03 .11.721mm373.3+3.367mm147.m1.
    r02 .mm386.mm167.7+324+2m12.12mm.
    r01 1mm5311mm.76133.1691mm1.6.m1.
    r00 ..1362.11241.....244...21....

The draws favour windows that hold more wires, so each new draw added fewer new windows (87, 161,
232 and 280 windows after 1, 3, 6 and 12 draws). Of the 155 windows that no draw checked, 60 lie
wholly inside an SRAM, which DRC takes as a black box at its LEF pins and obstructions. Of the
other 95, 44 lie in the outer ring of windows along the die's edges and 51 inside it, most of them
in the columns beside the SRAMs. None of these 95 was checked. No draw found a marker, so nothing
needed fixing.
