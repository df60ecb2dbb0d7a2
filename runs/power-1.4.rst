Release 1.4 runs
================

Release 1.4 is release 1.3 with each SRAM's clock behind a clock gate (*rANS latent decoder: block
plan*, *Gated SRAM clocks (release 1.4)*). ``make GRADE=1600 SPARES=1 POWER=1 gds`` applies
``eco/sram_clock_gates.patch`` after the release 1.1 patch to a copy of the RTL under
``build/grade1600-power/rtl``, synthesizes it at 625 ps and runs every layout stage with release
1.3's scripts and settings. On eight threads it takes under two minutes from synthesis to GDS.
Slacks are the flow's own timer unless a line says sign-off.

Report and review
-----------------

The power report that decided the release is the plan's section: release 1.3's ten SRAMs take
75.28 mW of its 87.13 mW, 43.09 mW of it the kit's clock-pin energy on every edge, while the
``workload`` run reads or writes a CDF SRAM in 6,064 of its 70,143 cycles and a stream buffer in
2,048 and 1,234 (``make sram-activity`` on release 1.3's RTL). The section was committed before
the first layout run and reviewed before the first kept one (rows PG1 to PG9 of *rANS latent
decoder: review findings*). Synthesis of the patched RTL gave 41,708 cells (release 1.2's
synthesis, which release 1.3 uses: 41,210).

Run 1: spare islands out of reach
---------------------------------

The first layout routed with +5.6 ps setup and +8.2 ps hold. Its whole sign-off run
(``build/grade1600-power/signoff/run1``, 30 minutes at ``-j 4``) passed every check but the record,
at 47.53 mW on the workload run, and the project's stall report (+46.5 ps at SS), clock report
(skew 47.1 ps with the SRAM clock pins, latest SRAM at 306.0 ps at the route stage) and SLVT share
(20.9%) passed. The spare-cell report failed::

    buffer         33.0     33.4  input4762 (2.40, 51.16)
    nand2          19.0     19.1  clkbuf_leaf_55_clock_trunk_05602 (213.19, 51.16)
    oai22          19.0     20.4  clkbuf_leaf_55_clock_trunk_05602 (213.19, 51.16)
    flop           33.0     36.4  input4762 (2.40, 51.16)
    spare-report: FAIL (8 failures)

The islands are placed from the logic at global placement, and neither cell was there then. The
clock tree step puts ``input4762`` back beside its pin on the west edge, and the leaf buffer
stands at its sinks' centre, just north of lane 6's CDF SRAM. Release 1.3 met the same bounds
because its islands happened to stand nearer.

Spare placement
---------------

Each change was judged on a layout to GDS in a scratch folder (four threads, two side by side),
from the same synthesis and scan-inserted floorplan:

=====================================  ========  ======  ===============  ====================
Change                                 Islands   Share   Routed setup,    Spare-cell report
                                                         hold
=====================================  ========  ======  ===============  ====================
run 1 (release 1.3's rules)            97        1.64%   +5.6, +8.2 ps    8 bounds missed
every port counted, common kinds       128       2.06%   +2.1, +1.9 ps    share over 2%, one
within 14 um                                                              output buffer 19.1 um
input ports counted, 14 um             116       1.89%   +5.2, +6.9 ps    one output buffer
                                                                          19.1 um
port buffers placed before the         107, 100  1.79%,  +3.1, -2.6 ps;   20 spare flops off
islands, 14 or 15 um                             1.69%   -4.2, +5.5 ps    the scan enable tree
input ports, 14 um, an island in       119       1.92%   +5.0, +7.8 ps    PASS
each SRAM channel at the core edge
the same with 15 um                    109       1.83%   +0.4, -0.1 ps    PASS
=====================================  ========  ======  ===============  ====================

Counting every port stopped the placement stage at first: an island added at the nearest free
place to a port pin beside an SRAM still left that pin out of reach, and the loop added islands
without end. The script now gives up on such a cell and says so. The output buffers that stayed
out of reach are pushed by legalization to the foot of the 23 um channel between two CDF SRAMs,
far from their east-edge pins, so counting the ports does not reach them, and the channel island
does. Placing the port buffers before the islands moved the scan enable tree's root, which the
spare flops' scan enables join, and cost timing. The release takes the fifth row: both 14 um and
15 um pass the report, and 14 um, which the leaf buffer of run 1 called for, routed with
+5.0 ps setup and +7.8 ps hold where 15 um left -0.1 ps of hold.

The same trials also tried a fix of the hand-off finding RR8 in the layout: every input port's
buffer at its pin, with the port net kept from repair, so that no port net is long. The
``latent_ready`` path then missed by 49.2 ps after the clock tree, and routing stopped on the
global route's timing. The finding was met in the views instead (*rANS latent decoder: integration
notes*, *Timing views against flat timing*).

Run 2: the release layout
-------------------------

Run 2 is the fifth row in the project's build folder: 119 islands (40 full, 79 small) with 960
spares and 134 tie-low cells, 1.92% of the 50,039 standard cells, routed with +5.0 ps setup and
+7.8 ps hold, and a DEF equal to that of the scratch run (sha256 ``d535c06b``). The global
router's last iteration left one track of overflow on one edge, as release 1.3's did, and detailed
routing ended with no violation. The layout picture (``doc/layout_1600_power.png``) shows the same
macro places and clock trunk as release 1.3's, and the spare map the four channel islands at the
north and south edges. ``make grade-1600-power-own-checks`` passed: utilization 63.0% in the floorplan check,
20 chains whole, the layout gate, the spare-cell report (every kind within 30.7 um, the five
common kinds within 15.9 um), the stall report, the clock report, SLVT 19.3%, the path classes
(worst ``p0_address`` +5.0 ps), the four-state reset check (7 runs, the ten SRAM gate enables
known in every cycle after reset), the scan shift through all 20 chains with no CDF SRAM write,
both equivalence proofs (10.5 s and 12.4 s), the directed tests (``make sram-gates``, 9 runs) and
their runs on the ten copies without each fix and on release 1.3's RTL (``make
sram-gates-broken``, every copy caught).

==========================================  ===============  ===============
Project check, final layout                 Release 1.3      Release 1.4
==========================================  ===============  ===============
stall worst slack, SS                       +29.3 ps         +41.1 ps
stall worst slack, FF                       +281.7 ps        +268.0 ps
stall sinks, of them clock gates            270, 108         280, 118
insertion delay at the registers, SS        252.5-282.6 ps   249.2-283.6 ps
latest SRAM clock pin, SS                   304.1 ps         298.9 ps
skew at the registers, SS                   30.2 ps          34.3 ps
skew with the SRAM clock pins, SS           51.7 ps          49.7 ps
skew with the SRAM clock pins, FF           34.4 ps          32.8 ps
clock-pin slew, TT                          38.5 ps          38.6 ps
SLVT share                                  15.2%            19.3%
idle power, held for lack of parameters     50.30 mW         7.17 mW
==========================================  ===============  ===============

The stall now reaches the eight CDF SRAM gates (the report counts 8 of 8 for each source) and,
through the window's ``beat_take``, the two stream buffer gates, whose enable is the worst stall
sink at SS. The report's new requirement failed, as it must, on a copy of the placed database in
which lane 0's CDF SRAM gate took its enable from a tie cell::

    CDF SRAM clock gates reached: 7 of 8
    FAIL: not reached: g_lane[0].u_lane.u_cdf_ram.u_clock_gate.u_cell

and the reset check's new enables failed on a copy of the RTL in which the CDF gate's enable also
took an unreset register (``RESET-XCHECK FAIL at 163.447 ns: the clock gate enable of lane 0's
CDF SRAM is x``). The idle figures are ``make idle-power`` on each release's final netlist with the
parasitics of its release sign-off run at TT, the specification's SRAM power left out::

    idle-power: release 1.3 50.298 mW, release 1.4 7.168 mW, ratio 0.143
    idle-power: PASS

Release 1.3's ten SRAMs draw 4.433 mW each in the idle window whether they are used or not, 44.33
mW in all. Release 1.4's draw their leakage alone (1.29 mW), and every SRAM clock pin takes its
activity from the simulation, with no toggle in the window. The check failed, as it must, on a
window in which parameters were offered (the block was not held in 2,000 of 2,400 cycles), on
release 1.3's report given as release 1.4's (ratio 1.000), on a wrong scope of the activity file
(0% of the pins annotated), and on a copy of release 1.4's activity file without the SRAM clock
nets, where the engine fell back to a propagated activity::

    idle-power: FAIL, the gated SRAM clock pin g_lane[0].u_lane.u_cdf_ram.u_macro/clk takes its
    activity from propagated, not the VCD

The same measurement on run 1's layout and parasitics read 7.32 mW.

Sign-off
--------

The record run (``signoff run signoff/rans_decoder_1600_power.toml --record``, 25 minutes at
``-j 6``) gave SIGNOFF PASS with 29 checks, and its figures were committed to
``runs/signoff.csv``. The mutants of the release's configuration met the seven directed runs
(``[[extra_bench]]``) as well as the testbench: 96.7% of all mutants caught by the testbench
alone. The survivors are 20 (``p3_decode`` stuck at 1 in ``p3_negative``) and 109 (``table_write``
stuck at 1 in a midpoint entry's gate enable), both in ``lane.sv`` and outside the new gate logic.
The sign-off did not try survivors for differences that no output uses, since the design is too
large for that analysis. A mutant of a gate enable that only opens a gate too often would
therefore survive there, and the directed top ``sram_clock_tb``, which looks at the SRAM clock
pins, is the test that sees such a change.

==============================  ===============  ===============
Sign-off figure                 Release 1.3      Release 1.4
==============================  ===============  ===============
setup at SS, TT, FF             +10.8, +71.9,    +6.5, +74.0,
                                +105.4 ps        +105.0 ps
hold at SS, TT, FF              +18.8, +10.6,    +21.6, +15.0,
                                +6.4 ps          +7.7 ps
shift setup at SS               +409.5 ps        +390.1 ps
synthesized, placed cells       41,210, 48,730   41,708, 50,039
cell area, utilization          8,779 um2,       8,938 um2,
                                63.99%           64.41%
wire length                     510,967 um       499,770 um
power on the workload run       87.13 mW         47.27 mW
internal, switching, leakage    49.87, 4.93,     10.08, 4.84,
                                1.43 mW          1.46 mW
clock, registers, logic         5.79, 3.60,      5.66, 3.55,
                                2.45 mW          2.64 mW
SRAMs (assumed part 30.90 mW)   75.28 mW         35.42 mW
static IR drop, worst rail      1.29%            1.38%
router and DRC markers          0, 0             0, 0
==============================  ===============  ===============

==========================================  ===============  ===============
SRAM power, workload run, TT                Release 1.3      Release 1.4
==========================================  ===============  ===============
each CDF SRAM, Liberty dynamic              4.310-4.312 mW   0.378-0.380 mW
stream buffer 0, Liberty dynamic            4.305 mW         0.126 mW
stream buffer 1, Liberty dynamic            4.305 mW         0.076 mW
each SRAM, leakage                          0.129 mW         0.129 mW
==========================================  ===============  ===============

The CDF SRAMs now draw their clock energy in the 6,064 cycles of the run in which they are read for
a symbol step or written by a commit, 8.6% of the plan's 4.304 mW, and the stream buffers in the
cycles of a write or of a read at a new address. The plan's estimate was 47.3 mW, and the release
reads 47.27 mW against the goal of 84.1 mW, which the sign-off judges.

DRC windows
-----------

The sign-off's DRC checks 87 of the die's 435 windows a run, chosen from the layout and the seed.
The 28 seeds of ``make grade-1600-power-drc-draws`` were chosen before the draws, from a
prediction of each seed's windows that is not part of the project, so that with the release run's
own draw they reach the windows that release 1.4 changed first: the 20 windows that hold an SRAM
clock gate or an SRAM pin buffer, then the 137 with spare cells and the 43 that the clock trunk
crosses (``make grade-1600-power-drc-priority``), then every other window outside the SRAMs. The
draws ran two at a time with four cores each, 11 to 17 minutes a draw, in 3 hours 22 minutes in
all while the release run, CI and ``make signoff`` shared the machine. Two of the first ten draws
differed from the prediction by one window at the edge of the draw, and later draws covered both.
Every draw passed with no judged marker (``drc_violations`` 0), each beside 53,006 to 57,311
markers of the rules that stock blocks break too, which the sign-off does not judge and which
were not reviewed here. ``scripts/drc_windows.py`` on the window cuts of the 29 runs::

    windows checked by at least one run: 396 of 435
    windows no run checked: 39
      of which wholly inside a macro: 39 (of 78 such windows)

==============================================  ==============  =====================
Windows                                         Checked         Complete after
==============================================  ==============  =====================
with an SRAM clock gate or SRAM pin buffer      20 of 20        the third draw
with spare cells                                137 of 137      the twelfth draw
crossed by the clock trunk                      42 of 43        (c16r6 not drawn)
outside the SRAMs                               357 of 357      the last draw
wholly inside an SRAM                           39 of 78
==============================================  ==============  =====================

Window c16r6 (155.2 to 164.9 um, 56.3 to 65.6 um) lies wholly over stream buffer 1, which the
check takes as a black box at its LEF pins, and holds the trunk's M6 and M7 wires above it. No
draw reached it, nor 38 other windows over the SRAMs.
