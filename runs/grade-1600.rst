1.6 GHz grade runs
==================

The grade is release 1.1's RTL laid out again at 625 ps, in release 1.1's outline and pins
(*rANS latent decoder: block plan*, *1.6 GHz grade*). Each run below went from synthesis to GDS
with ``make grade-1600`` (eight or six threads); a run takes about four minutes. Slacks are the
flow's own timer unless a line says sign-off. The path classes are those of
``make GRADE=1600 path-classes``.

Synthesis at 625 ps
-------------------

Synthesis at the highest effort gave 41,220 cells (release 1.1: 42,119). Its estimate of the
whole block misses 625 ps by 111 ps at ``latent_ready``, the input with the latest budget, but the
lane module was built to its period (the estimate's worst lane paths end at +0.3 ps), so the
placed block came within 8 ps. The placement was the same in all three runs::

    worst slack max -8.05
    tns max -13.34

Only ``latent_ready`` to the output FIFO's stall register missed (-8.0 ps, three endpoints).
Every other class of the plan's table met 625 ps at placement with ideal clocks.

Run 1: SRAM clocks 90 ps late
-----------------------------

The first run followed the plan as first written, with the CDF SRAM clocks hung 90 ps after the
register mean. It routed with +5.4 ps setup and +3.9 ps hold, and the sign-off's timing passed
(setup +7.7 ps, hold +1.8 ps). Two faults remained. The SRAM clock pins arrived 76 to 100 ps
after the mean, so the skew over every core clock pin was 112 ps (253.1 to 365.2 ps), against
60 ps. This is the review's finding GR1, which came in while the run went. The sign-off's
electrical check failed on the scan enable tree::

    fail slew/func/SS: 24 pins over; worst u_latent_packer.g_entry[1].u_entry_gate.u_cell/SE
    0.3478 ns (at most 0.32)

The net ``net679`` (an ``INVx2_ASAP7_75t_R`` of the ``scan_en`` tree) runs 60 um from lane 6 to
the output packer with 16 loads. ``scan_en`` is held at 0 in the functional mode, so the flow's
timer sees no transition on the tree below its port buffer, and design repair after placement
passed over it.

Run 2: SRAM clocks at release 1.1's offset
------------------------------------------

The SRAM clocks went back to 30 ps after the mean, and design repair after the tree and on the
global routes buffered the case-analysis ports too. Timing still closed, since fewer hold buffers
were needed on the SRAM address pins: +7.6 ps and +4.3 ps routed, sign-off +3.3 ps and +6.0 ps.
The skew over every clock pin fell to 53.2 ps. The slew fault stayed (14 pins, 0.340 ns), because
buffering the port's own net does not reach the tree below it.

Run 3: the scan enable tree timed during repair
-----------------------------------------------

Design repair now lifts the case analysis on ``scan_en`` for its own step and keeps 10% of each
slew limit in hand. It split the packer's branch (``load_slew8435``), and the flow's timer reads
191 ps at the clock gates' SE pins. The whole sign-off then passed every check but the record,
which needs the ``--record`` run.

======================================  ========  ========  ========
Figure                                  Run 1     Run 2     Run 3
======================================  ========  ========  ========
CDF SRAM clock after the mean (ps)      90        30        30
Clock tree, setup WNS (ps)              -29.1     -21.8     -23.8
Global route, setup / hold (ps)         +4.0/8.3  +5.0/7.6  +4.9/8.0
Routed, setup / hold (ps)               +5.4/3.9  +7.6/4.3  +10.6/4.6
Sign-off, setup SS / hold (ps)          +7.7/1.8  +3.3/6.0  +6.3/7.1
Skew over all clock pins, SS (ps)       112.1     53.2      53.9
SLVT share                              13.6%     22.3%     22.5%
Scan enable slew, worst (ns, sign-off)  0.348     0.340     passes
======================================  ========  ========  ========

Run 1's sign-off and run 2's were partial (``--only`` lock, design, frozen, placement, macros,
parasitics, slack, clocks, electrical, sdc, constrained and exceptions). Run 3's was whole. The
SLVT share rose from 13.6% to 22.3% when the SRAM clock came back to 30 ps, because timing repair
then changed more cells to SLVT on the address and compare cones. It stays under the cap of 28%.
The routed path classes of run 3 at 625 ps, worst first:

======================  ===========  ===========================================================
Class                   Slack (ps)   Worst path
======================  ===========  ===========================================================
Input ports             +11.7        ``param_data[88]`` to the parameter queue
P0 to the SRAM address  +15.2        ``lane_class[1]`` of lane 3 to ``addr_in[0]``
P2 compares             +16.5        ``p2_state[2]`` to ``p3_upper[14]``
P5 sum                  +16.7        ``p5_offset[4]`` to ``p6_state[31]``
P4 multiply             +24.6        ``p4_one[5]`` to ``p5_sum[22]``
Stall                   +34.9        ``stall_param`` to ``steps_left[5]``
P7 prefix count         +42.8        ``p7_request`` of lane 3 to ``available[3]``
P3 recode               +61.4        ``p3_kind[1]`` to ``p4_offset[14]``
P8 window select        +72.8        ``word_index[10]`` to ``p9_word[3]``
P1 SRAM read            +279.2       ``rd_out[29]`` to ``p2_word[29]``
======================  ===========  ===========================================================

No class needed an RTL change, so the grade has no patch of its own. Not tried: a later SRAM
clock with hold delay kept off the shared address gates (GR2), which run 2 made unnecessary.

Project checks of run 3
-----------------------

``make grade-1600-own-checks`` passed: the floorplan and scan gate (die 281.34 x 140.67 um,
utilization 62.5%, every macro facing its lane), the layout gate, the stall report, the clock
report, the SLVT share, the four-state reset check (seven runs), the scan shift through all 20
chains and both equivalence proofs.

================================  ==================================
Check                             Result
================================  ==================================
Insertion delay, flops, SS        252.3 to 279.8 ps (cap 380 ps)
Skew, flops / with SRAMs, SS      27.5 ps / 53.9 ps (limit 60 ps)
Insertion delay, flops, FF        164.7 to 189.1 ps
Skew, flops / with SRAMs, FF      24.4 ps / 40.5 ps
Clock-pin slew, TT                41.1 ps (limit 60 ps)
Stall, worst slack at SS          +34.9 ps (param), +38.8 (output), +39.4 (window)
Stall, arrival spread at SS       320.9 to 375.5 ps over 270 sinks
Stall, worst setup slack at FF    +277.5 ps and more
SLVT                              10,953 of 48,631 cells, 22.5%
================================  ==================================

DRC windows (RR4)
-----------------

The sign-off's DRC checks a fifth of the die's 435 windows of about 9.7 x 9.4 um per run, and
``--seed`` draws another fifth. On the grade's routed layout 78 windows lie wholly inside an SRAM,
which the check takes as a black box, so 357 lie outside them. The whole run's own draw checked
84 of those. Seventeen more draws (``make grade-1600-drc-draws``, two at a time with four cores
each, 9 minutes 50 seconds to 11 minutes 24 seconds a draw) checked the rest. The seeds were
chosen ahead of the draws, from a prediction of each seed's windows that is not part of the
project, with the windows of the clock trunk and of the densest routing first (``make
grade-1600-drc-priority`` ranks them from the DEF). Coverage is counted only from the draws that
passed, by ``scripts/drc_windows.py`` on their window cuts::

    windows checked by at least one run: 384 of 435
    windows no run checked: 51
      of which wholly inside a macro: 51 (of 78 such windows)

================================================  ============
Windows                                           Checked
================================================  ============
outside the SRAMs                                 357 of 357
crossed by the clock trunk (three nets)           37 of 37
20 with the most routed wire                      20 of 20
with the global router's last overflow (c10r2)    checked by 13 draws
inside an SRAM                                    27 of 78
================================================  ============

Every draw passed with no judged marker (``drc_violations`` 0 in all 18 runs), so nothing was
fixed. Each draw also lists 53,000 to 57,000 markers of the 14 or 15 rules that stock blocks
break too, which the sign-off does not judge and which were not reviewed here. Three predicted
draws differed from the real one by one window at the edge of the draw; later seeds covered the
windows that were missed.

Hand-off
--------

``make handoff`` wrote the grade's set under ``build/handoff-1600``: the sign-off's parasitics
check on the grade's configuration passed, all 52,731 SPEF nets were in the database, each
resolved SDC timed the layout as its mode's constraints do (5,902 figures each), and the stall
report on the sign-off's SS parasitics gave +37.2 ps. The slacks of its timing record against
the sign-off are in *rANS latent decoder: integration notes*, *Release 1.2*.
