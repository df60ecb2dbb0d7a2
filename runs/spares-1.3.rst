Release 1.3 runs
================

Release 1.3 is release 1.2, the 1.6 GHz grade, with spare islands designed into its base layers
(*rANS latent decoder: block plan*, *Spare cells (release 1.3)*). ``make GRADE=1600 SPARES=1
gds`` takes the grade's synthesized netlist and scan-inserted floorplan and runs the layout from
placement on, under ``build/grade1600-spares``. On eight threads it takes under two minutes from
placement to GDS. Slacks are the flow's own timer unless a line says sign-off.

Grid pitch
----------

Two placements decided the pitch. Both placed the spares after global placement and legalized
them with the logic, from the same scan-inserted floorplan (six threads each, side by side):

==================================  ==============  ==============
Figure                              24 um grid      28 um grid
==================================  ==============  ==============
islands (added for reach)           139 (43)        105 (35)
full, small, dense islands          57, 82, 57      40, 65, 41
spares, tie-low cells               1,210, 163      890, 122
spares in the placed cells          2.6%            1.96%
placed WNS, TNS                     -6.1, -11.1 ps  -4.3, -7.9 ps
SLVT share at placement             10.4%           9.7%
==================================  ==============  ==============

The 24 um grid breaks the plan's share of 2%, so the plan and the flow took 28 um, with every
logic cell within 15 um of an island and 29 um of a full island at global placement. The islands
added for reach stand along the die's edges and the SRAMs' sides, where the grid's points fall on
an SRAM or outside the core. Before these two runs the placement stage had stopped three times
in the new script: on cells that global placement leaves over an SRAM, which no island can stand
beside (they are now left out, since legalization moves them), on a dont_touch set before the tie
was connected (ODB-0369), and on an instance name that a dictionary counter had garbled.

Run 1: unclocked spare flops
----------------------------

The first run to GDS routed with +8.1 ps setup and +6.4 ps hold (SLVT 23.1%). The layout gate
failed::

    Warning: There are 42 unclocked register/latch pins.
      spare10_flop1/CLK
      ...
    gate: FAIL the timing setup has unconstrained endpoints, unclocked registers or loops

The script ties every input pin whose use is SIGNAL, and the kit's flops mark CLK as CLOCK, so
no spare flop had a clock. The sign-off stopped on the netlist too::

    ERROR: Cannot add cell `\spare0_tie_low1' because a signal with the same name was already
    created

since each tie net had its cell's name. The script now takes CLOCK pins as well, and the tie nets
are named ``spare<N>_low<k>``.

Run 2: the release layout
-------------------------

With the spare flops on the clock tree the run placed at -13.7 ps (TNS -32.2 ps) and routed
with +9.1 ps setup and +6.0 ps hold, and the SLVT share fell to 15.2%. The global router's last
iteration left one track of overflow on one edge, as release 1.2's did, and detailed routing
ended with no violation. A rebuild of all four releases in the project's build gave the same DEF
(sha256 ``c8f1ee4f``).

The spare-cell report (``make GRADE=1600 SPARES=1 spare-report``) on the final layout:

====================  ==========  ========  ==================================================
Kind                  Count       Reach     Farthest logic cell
====================  ==========  ========  ==================================================
inverter              226         16.3 um   ``u_param_queue._1232_`` (56.3, 135.7)
buffer                40          28.4 um   ``u_refill_window.g_half[0].words[20]`` flop
NAND2, NOR2           146, 146    15.7 um   ``u_param_queue._1232_``
AOI22, OAI22          105, 105    15.7 um   ``input4725`` (2.4, 70.3)
multiplexer (AO22)    40          30.1 um   ``rebuffer5200`` (225.0, 2.3)
flop, ring flop       40, 2       30.5 um   ``rebuffer5200``
tie high              40          31.3 um   ``rebuffer5200``
====================  ==========  ========  ==================================================

The plan's bounds are 19 um for the kinds of every island and 33 um for the rest. The 890 spares
are 1.83% of the 48,730 standard cells, every spare input is tied within its island, every
combinational output is unloaded, every spare flop's output drives only a scan input, and no
input pin of any cell is open. By region, the lanes hold 8 to 11 islands each, the hub 17, the
packer 6, the stream input 2 and the ring node 1. Seven islands at the die's edges have only port
buffers and repair buffers within 12 um, and count under no unit. The report failed on release
1.2's layout, which has no spare, with 12 failures ("the layout holds no spare islands", no spare
of each of the nine kinds, no ring flop, a share of 0%), and on a copy of release 1.3's placed
DEF in which one spare inverter drove a logic pin.

Own checks
----------

``make grade-1600-spares-own-checks`` passed on the final layout: utilization 62.8% in the
floorplan check, 20 chains whole (19 of 669 or 659 flops and the ring chain of 73), the layout
gate at +9.0 ps setup and +6.3 ps hold, the spare-cell report, the stall report at SS and FF
(+29.3 ps at SS, release 1.2: +34.9 ps), the clock report, SLVT 15.2%, the path classes (worst
``p0_address`` +9.0 ps), the four-state reset check (7 runs), the scan shift through all 20
chains with the spare flops in them, and equivalence of the synthesized and routed netlists with
the RTL (the routed proof in 8.5 s).

==========================================  ===============  ===============
Clock report at SS (core clock)             Release 1.2      Release 1.3
==========================================  ===============  ===============
insertion delay at the registers            252.3-279.8 ps   252.5-282.6 ps
skew at the registers                       27.5 ps          30.2 ps
skew with the SRAM clock pins               53.9 ps          51.7 ps
==========================================  ===============  ===============

Sign-off
--------

The first whole run of ``signoff run signoff/rans_decoder_1600_spares.toml`` passed every check
but the record, which needs the ``--record`` run. The record run gave SIGNOFF PASS with 29 checks,
and its figures were committed to ``runs/signoff.csv``.

==============================  ===============  ===============
Sign-off figure                 Release 1.2      Release 1.3
==============================  ===============  ===============
setup at SS, TT, FF             +6.3, +72.5,     +10.8, +71.9,
                                +104.5 ps        +105.4 ps
hold at SS, TT, FF              +13.3, +12.6,    +18.8, +10.6,
                                +7.1 ps          +6.4 ps
shift setup at SS               +389.8 ps        +409.5 ps
placed cells, cell area         48,695,          48,730,
                                8,768 um2        8,779 um2
utilization                     63.96%           63.99%
wire length                     509,273 um       510,967 um
power on the workload run       87.06 mW         87.13 mW
clock power                     5.55 mW          5.79 mW
leakage                         1.48 mW          1.43 mW
static IR drop, VDD and VSS     1.55%, 1.54%     1.29%, 1.23%
router and DRC markers          0, 0             0, 0
==============================  ===============  ===============

Power and IR drop
-----------------

``make GRADE=1600 SPARES=1 spare-power REPORT_STAGE=final`` times the 1,012 spare and tie cells
alone at TT with the routed parasitics. Their inputs are tied, so only the clock switches them::

    spare-power: internal    88.463 uW, flops   88.463 uW
    spare-power: switching    4.092 uW, flops    4.092 uW
    spare-power: leakage      6.373 uW, flops    0.108 uW
    spare-power: total       98.927 uW, flops   92.662 uW
    spare-power: clock pins 20.64 fF, 16.185 uW of tree switching at 1600 MHz and 0.7 V

The spares thus take about 0.1 mW, nearly all of it in the 42 spare flops' clock pins, and their
clock pins add about 16 uW in the tree. The plan's estimate of 0.02 mW of clock power left out
the flops' own internal power. The sign-off's power rose by 0.07 mW against release 1.2, since
the new layout also has fewer SLVT cells (leakage 0.05 mW lower). The static drop fell to 1.29%
on VDD and 1.23% on VSS, against the limit of 3%, with its worst point at a clock buffer by the
hub instead of a leaf buffer in lane 4.

The spare-power script failed on release 1.2's layout ("the layout holds no spare cells").

Continuous integration
----------------------

``.ci/run`` in a fresh clone of commit 802ec86, beside the project's other checkouts, with an
empty HOME and eight threads for the flow, passed in 27 minutes 1 second, while two DRC draws of
release 1.3 and a hand-off run shared the machine. Its release 1.3 steps built the layout from
placement to GDS (the same DEF, sha256 ``c8f1ee4f``), and passed the floorplan and scan check,
the early sign-off on the placed DEF, the layout gate, the spare-cell report and the equivalence
proof of the routed netlist::

    gate: PASS
    spare-report: PASS
    EQUIVALENCE PASS layout
    real    27m1.071s

Hand-off
--------

``make handoff THREADS=8`` in a fresh clone of commit 16dce63, after its ``make signoff``, wrote
the sets of releases 1.1, 1.2 and 1.3 in 17 minutes 40 seconds (1.3 GB each), every file
stamped with that commit and no local change. Release 1.3's set holds the sixteen files of the
integration notes' table, the spare list among them. The sign-off's parasitics check passed on
each configuration, and each resolved SDC passed its check in both modes (review finding RR6):
the port budgets count from registers that read no more slack than the sign-off's reference at
any corner. For release 1.3 the functional file reads, against the sign-off::

    sdc: corner check     sign-off     resolved difference
    sdc: ss     setup       10.806        8.892     -1.914
    sdc: ss     hold        18.777       16.004     -2.773
    sdc: tt     setup       71.924       71.808     -0.116
    sdc: tt     hold        10.557       10.494     -0.063
    sdc: ff     setup      105.365      103.412     -1.953
    sdc: ff     hold         6.373        4.991     -1.382

The check failed on release 1.2's SDC as released (setup +3.059 ps and hold +3.271 ps at SS over
the sign-off). Release 1.1's functional file reads hold 0.023 ps above the sign-off at SS in the
router's timer, within the check's allowance of 0.05 ps. OpenROAD, whose timer the sign-off
uses, reads that file at SS exactly as the sign-off (setup 19.938 ps, hold 16.058 ps). The
stall report on the sign-off's SS parasitics gave +32.6 ps.

DRC windows
-----------

The sign-off's DRC checks 87 of the die's 435 windows a run, and ``--seed`` draws others. The
whole release run's draw and the seventeen seeds of release 1.2 (``make
grade-1600-spares-drc-draws``, two at a time with four cores each, 12 to 18 minutes a draw)
checked 374 windows, but left ten outside the SRAMs that they had reached on release 1.2, since
the sign-off chooses each draw's windows on the layout it reads. Six more seeds, three at a time,
reached two of the ten. Coverage counts only passed draws (``scripts/drc_windows.py``)::

    windows checked by at least one run: 379 of 435
    windows no run checked: 56
      of which wholly inside a macro: 48 (of 78 such windows)

================================================  ============
Windows                                           Checked
================================================  ============
outside the SRAMs                                 349 of 357
holding spare cells                               130 of 131
crossed by the clock trunk (three nets)           37 of 38
inside an SRAM                                    30 of 78
================================================  ============

All 24 runs passed with no judged marker (``drc_violations`` 0), so nothing was fixed. Each draw
also lists 53,000 to 56,000 markers of the 14 or 15 rules that stock blocks break too, which the
sign-off does not judge and which were not reviewed here. The draws were run in the order of
release 1.2's seeds, which ranked the clock trunk and the densest windows first, not the spare
islands first. The windows outside the SRAMs that no run drew are below, with their standard
cells other than fill, taps and decaps. The sign-off offers no way to ask for a window.

==========  ==================  ==================  ==========================
Window      x (um)              y (um)              Content
==========  ==================  ==================  ==========================
c1r6        9.7 to 19.4         56.3 to 65.6        21 cells
c5r1        48.5 to 58.2        9.4 to 18.8         4 cells
c6r1        58.2 to 67.9        9.4 to 18.8         fill, taps and decaps
c8r7        77.6 to 87.3        65.6 to 75.0        1 cell, clock trunk wire
c10r12      97.0 to 106.7       112.5 to 121.9      3 cells
c14r9       135.8 to 145.5      84.4 to 93.8        28 cells, spare cells
c17r1       164.9 to 174.6      9.4 to 18.8         11 cells
c17r8       164.9 to 174.6      75.0 to 84.4        49 cells
==========  ==================  ==================  ==========================
