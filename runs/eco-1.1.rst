Release 1.1 functional ECO
==========================

Release 1.0 answered a ring write or commit that was followed by more bytes with 0x01 and then
dropped it, because ``ring_node`` raised its request only when the packet ended on its answer
byte. A lost table write or commit then decoded every later frame with the wrong CDF. From release
1.1 an answer of 0x01 always means that the packet was acted on (*rANS latent decoder: ports and
registers*, Ring, *Packet length*). This record gives the runs of the change, made as an ECO on
the routed layout of release 1.0, which stays as released (``make check-release-1.0`` holds its
DEF to the sha256 of the release run's input).

The change
----------

``eco/rtl.patch`` removes one term: the request rises in the cycle after an accepted answer byte,
``else if (launch)`` in place of ``else if (launch && !ring_in_valid)``. Bytes after the answer
byte were already forwarded unchanged and read by nothing, so no other logic changes. ``make``
applies the patch to a copy of the RTL under ``build/eco/rtl``, and the bench's patch to a copy
of the bench under ``build/eco/tb``.

Bench
-----

``eco/tb.patch`` adds the 24 cases of the *Packet length* table to the run ``test=ring``. Each
sends its bytes once, compares what comes back with a model of the node in the bench's model
package, and then shows the effect through the block: ``COMMIT_READY`` for CONTROL, a frame's
length for ``FRAME_SYMBOLS``, and a decoded frame of one class for a staging word or a commit.
The byte checker now also fails any tail byte that does not come back unchanged. The run
``test=ring_reset`` counted a long CONTROL write as never acted on. That was the 1.0 rule, so its
FRAME_HOLD tracker now counts such a write when it is answered 0x01. The bench keeps its twelve runs.

``make eco-bench-1.0`` runs the patched bench on the release 1.0 RTL. The seven cases in which
the specification's two releases differ fail, each on its own line, and the target checks each
name::

    FAIL  bench        14 of 16 items passed, 68 s
        fail run/test=ring_reset: ... ring reset at byte 47: FRAME_HOLD 0 comes from no accepted CONTROL write
        fail run/test=ring: BENCH FAIL: 7 errors in test ring, ...
    note: ring case long_write_control: FAIL, FRAME_HOLD from the long write: STATUS 0101, expected 0001
    note: ring case long_write_frame_symbols: FAIL, frame of 50 steps gave 42 latents, STATUS 0011 after it
    note: ring case long_write_stage: FAIL, class 15 decodes as if STAGE[2] was not written
    note: ring case long_commit: FAIL, class 5 decodes as if the commit was dropped
    note: ring case back_to_back_write_write: FAIL, frame of 42 steps gave 34 latents, STATUS 0011 after it
    note: ring case back_to_back_write_commit: FAIL, class 28 decodes as if STAGE[8] was not written
    note: ring case back_to_back_other_id: FAIL, FRAME_HOLD from the first packet: STATUS 0101, expected 0001

On the patched RTL all 24 cases pass (``note: ring case ...: pass`` in the ring run's log, ``24
ring cases, 0 failed``), and so do the other eleven runs. The other seventeen cases behave alike
in both releases, as the table says, and pass on both RTLs: the long read, the refused long write
and commit, a long commit sent one idle cycle after a write (refused in the runs seen, and checked
against whichever answer comes back), the tail that holds a packet for this block, the reserved
types, the short packets, a long packet for another ID and a normal access after all of them.

``make ring-model`` runs the 41 ring cases and 3 single-node cases of the table through
``model/ring_model.py`` for both releases (85 of 85 pass). Given the 1.1 outcomes against the 1.0
model, or one outcome flipped, it fails.

Not covered by the bench: a tail that passes several blocks (one block is simulated; the model
covers a ring of them), the master's resending of a refused packet, and a reset inside a long
write's handshake other than by chance in the runs ``ring_reset`` and ``random_start``.

Mutants and coverage
--------------------

The sign-off's function checks on the patched RTL and bench (``--only
lock,design,bench,coverage,mutants``, CI's set) passed: lines 99.70%, branches 99.60%, mutants 29
of 30 and 19 of 20. The survivors are numbers 20 and 108 as in release 1.0, both in ``lane``,
outside the changed logic (*Mutant survivors of the first whole sign-off*). Two mutants of the
draw sit on the changed request, both caught: 8 (the reset term stuck at 0, by ``test=resets``)
and 102 (stuck at 1, by ``test=workload``). The release 1.0 form of the changed line is itself
caught, by the seven cases above.

Patch of the netlist
--------------------

The patched RTL is synthesized with the release's script and settings (``make eco-synth``):
42,129 cells against 42,133 (``synth_results``). Synthesis does not keep the structure of
unchanged logic, so ``scripts/eco_cones.py`` compares the two netlists at every register, macro
and output port input, with the registers' names as the boundary. It proves each cone that
differs only in structure equal with a solver, and keeps those that differ on random vectors or
in the proof. From ``build/eco/layout/logs/patch.log``::

    eco-cones: 1746 of 29102 endpoints differ in structure
    eco-cones: 1 differ on 4096 random vectors
    eco-cones: 1745 proved equal by the solver, 1 endpoints changed
    eco-cones: changed u_ring_node.cfg_request$_DFFE_PP_/D
    eco-cones: 4 gates to add, 1 inputs to reconnect, written to build/eco/layout/patch.json

Parts of the new cone that the release's netlist already computes are taken from there. The
script fails when the two netlists' registers differ, since a new flop needs a new clock tree.
It was seen to fail on a bad input: one AND2 of the ring node turned into an OR2 in a copy of
the patched netlist gave 34 changed endpoints instead of 1, and without the solver on the path
it stopped with an error.

Layout
------

``make eco-layout`` (``flow/functional_eco.tcl``) reads the release's ``6_final.odb`` and its
parasitics, takes the fillers out (the decaps stay), adds the four gates and their nets, moves
the request flop's D pin to the new cone, and sweeps the two gates left without loads. It places
the new gates beside the flop with every other cell locked, routes the 14 nets whose pins changed
incrementally, checks antennas (0), restores the fillers and writes the database. The final
stage and the GDS merge are the release's. The whole ECO layout took under two minutes. From
``build/eco/layout/reports/eco_compare.txt``, which compares the two routed DEFs:

==========================================  ======
Change against release 1.0                  Count
==========================================  ======
cells added (the patch's gates)              4
cells removed (the old next-state gates)     2
cells resized, cells moved                   0
fillers taken out, put back                  8, 7
nets added, removed                          4, 2
nets routed again with changed pins          10
==========================================  ======

The router left every other net as it was. Router markers: 0.

Equivalence
-----------

``make eco-equivalence`` proves the patched synthesis and the ECO netlist equal to the patched
RTL (``EQUIVALENCE PASS synth``, ``EQUIVALENCE PASS layout``, 11 s for the layout). The
sign-off's ``equiv`` compares the ECO netlist with the synthesized patched RTL, and ``rtl`` with
the patched RTL; both passed.

Goals and frozen check
----------------------

The ECO's goals come from the patch: 4 cells added (the new cone's gates) and 16 nets rerouted
(the 4 new nets, the 10 nets that gain or lose a pin, and the 2 nets removed with the swept
gates). They were written into the ECO's configuration before its record run. One run of the
frozen check alone came before them, to see how the sign-off counts (it counts added and removed
nets as rerouted), and it gave the same 16. The frozen check keeps ports, pins, pin order,
outline, placement and the clock tree against release 1.0's routed DEF; its placement item
allows exactly the two swept gates, each named in the configuration with its reason::

    PASS  frozen       7 of 7 items passed, 245 s
            note: placement: frozen.except allows 2 changes
    figures: ... cells_added=4 cells_removed=2 cells_resized=0 cells_moved=0 nets_rerouted=16 ...

DRC draws (RR2)
---------------

The sign-off's DRC deck runs on 87 of the die's 435 windows a run, drawn by its seed. The ECO's
cells and the wires of the nets it routed again lie in 14 windows, in columns 13 and 14 from the
request flop at (141.6, 62.9) um down to the ring pins on the south edge (``scripts/drc_windows.py
--eco-changes``). The whole record run's own draw reached 5 of them. The draws of a seed are the
same on both layouts (seed 9 drew the same windows on release 1.0 and on the ECO layout), so the
release 1.0 draws showed which seeds reach which windows, except the window c13r0 (x 126.1 to
135.8, y 0 to 9.4 um), which no draw had reached. Seeds 14 to 23 and 31 to 36 were started on the
ECO layout only to see their windows, and stopped before the deck ran, since none reached it.
Seed 24 did. The draws of seeds 9, 12, 13 and 24, and then 14 and 15 for more of the die, ran
whole on the ECO layout (``make eco-drc-draws``, each with ``--out`` of its own), and every one
passed with no marker::

    PASS  drc          3 of 3 items passed, 973 s       (seed 9)
    PASS  drc          3 of 3 items passed, 1010 s      (seed 12)
    PASS  drc          3 of 3 items passed, 956 s       (seed 13)
    PASS  drc          3 of 3 items passed, 1361 s      (seed 24)
    PASS  drc          3 of 3 items passed, 1350 s      (seed 14)
    PASS  drc          3 of 3 items passed, 1332 s      (seed 15)

From the window report of the record run's draw and seeds 9, 12, 13 and 24::

    windows that hold an ECO cell or wire: 14
    c13r0: 2 ECO items, checked by seed24
    c13r3: 1 ECO items, checked by seed13
    c14r6: 18 ECO items, checked by eco-record, seed9, seed12
    ...
    ECO windows no run checked: 0

Outside those 14 windows the ECO layout holds the same cells and wires as release 1.0's, so the
draws of both layouts add up there. Over release 1.0's twelve draws and the ECO's seven (seed 9
draws the same windows on both), 309 of the 435 windows were checked and 126 were not, 53 of them
wholly inside an SRAM. The other 73, which no draw checked, are (row r spans y = 9.38 r to
9.38 (r + 1) um):

======  ==================  ==========================================
Column  x (um)              Rows never checked
======  ==================  ==========================================
c0      0.0 to 9.7          0, 2, 3, 6, 7, 13
c1      9.7 to 19.4         0, 7
c2      19.4 to 29.1        14
c4      38.8 to 48.5        13, 14
c6      58.2 to 67.9        0, 2, 4, 5, 10, 11, 12, 13
c7      67.9 to 77.6        6, 14
c8      77.6 to 87.3        14
c9      87.3 to 97.0        1
c11     106.7 to 116.4      7
c12     116.4 to 126.1      0, 3, 11, 13
c13     126.1 to 135.8      11
c14     135.8 to 145.5      0, 14
c15     145.5 to 155.2      1, 6, 10, 14
c16     155.2 to 164.9      0, 3, 11, 14
c17     164.9 to 174.6      7
c20     194.0 to 203.7      0, 5, 9
c21     203.7 to 213.4      0, 8
c22     213.4 to 223.1      0, 4, 9, 10, 11, 12, 13
c23     223.1 to 232.8      1, 2
c25     242.5 to 252.2      1, 3, 13
c26     252.2 to 261.9      0, 5
c27     261.9 to 271.6      6, 7, 14
c28     271.6 to 281.3      0, 1, 2, 4, 6, 7, 8, 10, 12, 13, 14
======  ==================  ==========================================

The draw appears to favour windows with much layout in them: the die's edge rows and columns, and the
channels beside the SRAMs, are the ones left. No marker was found, so there was nothing to fix.

Decap capacitance (RR3)
-----------------------

``make decap-capacitance`` simulates each ``DECAPx*_ASAP7_75t_R`` master from the kit's
transistor netlist and models at TT (0.7 V, 25 C, read from the corner's Liberty) between VDD and
VSS, by AC at 1 MHz and 100 MHz and by the charge of a 10 ns supply ramp from 0.65 to 0.75 V less
its leakage, and multiplies by its count in the DEF. The ECO added and removed no decap, so the
figures are those of both releases. With the release 1.1 sign-off run as ``POWER_REPORT``::

    decap capacitance TT 0.7 V 25 C: 36.63 pF (36.61 pF from the supply ramp), 11.82 fF/um2 over 3098.22 um2, 69.71 pF at the Liberty ratio 1.90
    decap over switched capacitance: 5.85 (switching), 0.328 (all power)

======================  ========  ===========  =============  ==========  ============
Master                  Count     fF, 1 MHz    fF, 100 MHz    fF, ramp    Total (pF)
======================  ========  ===========  =============  ==========  ============
DECAPx1_ASAP7_75t_R     1,915     0.3956       0.3956         0.3954      0.758
DECAPx2_ASAP7_75t_R     1,521     0.7913       0.7913         0.7908      1.204
DECAPx4_ASAP7_75t_R     1,025     1.5825       1.5825         1.5816      1.622
DECAPx6_ASAP7_75t_R     2,087     2.3738       2.3738         2.3724      4.954
DECAPx10_ASAP7_75t_R    7,102     3.9563       3.9563         3.9540      28.098
all decaps              13,650                                            36.635
======================  ========  ===========  =============  ==========  ============

===================================  ============  ===================
Figure at TT                         Power (mW)    Capacitance (pF)
===================================  ============  ===================
decaps, 3,098 um2                                  36.6 (11.8 fF/um2)
switching power, sign-off            4.447         6.26
all power with the SRAMs, sign-off   79.35         111.7
===================================  ============  ===================

The switched capacitance is P / (V^2 f) at 0.7 V and 1.45 GHz. The same runs give the input of
``INVx1_ASAP7_75t_R`` 0.326 fF from a slow full-swing ramp, where the kit's Liberty gives 0.620 fF
at TT. The check allows a factor of 2.5. The netlist has no layout parasitics and the compiled
model ignores three parameters of the model card, so read 36.6 pF as the lower estimate and
69.7 pF, scaled by that ratio of 1.90, as the upper. The check failed, with exit status 1 or 2,
on the TT inverter Liberty with its unit changed to pF, on the SS Liberty given for TT, on a
power report of another corner, and on the decap stage's DEF in place of the final one. Not
included: the decaps' own layout parasitics and the grid's capacitance between the supplies.

Hand-off (RR1)
--------------

``make handoff`` on the ECO layout ran the sign-off's parasitics check on the ECO's
configuration (``PASS  parasitics  3 of 3 items passed, 315 s``), found all 53,408 SPEF nets in
the database and every loaded net annotated at each corner, and wrote the 15 files. A second run
in a fresh clone of the release commit, after ``make signoff`` there, gave the same timing record
(*Sign-off runs*). Its timing
record gives the same worst slacks as on release 1.0, to 0.01 ps (*rANS latent decoder:
integration notes*): setup +17.57, +110.27 and +151.59 ps and hold +16.08, +9.73 and +4.28 ps at
SS, TT and FF, against the sign-off's +19.94, +111.55, +153.50 and +16.06, +9.72, +4.27 ps.

Shift setup of release 1.1 (RR5)
--------------------------------

The sign-off's shift-mode setup slack at SS fell from +402.8 ps in release 1.0 to +401.9 ps in
release 1.1 (``setup_slack_shift_SS_ns`` 0.402834 and 0.401854). No cell or wire on that path
changed. The path runs in the ring clock's group from ``rst_n`` to
``u_ring_node.u_core_reset_sync.stages[0]``. Its ``rst_n`` input delay counts from a reference
register's clock pin, and the sign-off's constraint helper takes as reference the register whose
clock arrival, averaged between early and late, lies nearest the mean of all 12,663 core clock
sinks. The ECO's new wires added a little grounded capacitance to two clock nets
(+0.031 fF on the trunk net ``clock_trunk_05563``, +0.069 fF on ``u_refill_window._0142_``,
which feeds 128 registers). That moved the mean by 15.2 fs and swapped the nearest register from
``u_param_queue.g_entry[1].data[39]`` to ``g_lane[1].u_lane.g_midpoint[26].entry[12]``. The two
have the same averaged arrival within 1 fs, but the second one's late arrival, which the setup
check uses, is 0.96 ps later.

================================================  =========  =========
Path stage, shift mode, SS (ps)                   1.0        1.1
================================================  =========  =========
Reference register's late clock (input delay)     268.341    269.320
``rst_n`` in, ``input4730``, wire to D            42.618     42.619
Data arrival                                      310.959    311.939
Data required                                     713.794    713.793
Slack                                             402.834    401.854
================================================  =========  =========

Of the 0.980 ps, 0.965 ps comes from the change of reference register and 0.015 ps from the
clocks' own shift. The reference lines of the two runs' shift timing at SS read::

    reference  clk  u_param_queue.g_entry[1].data[39]$_DFF_P_/CLK  0.249502
    reference  clk  g_lane[1].u_lane.g_midpoint[26].entry[12]$_DFF_P_/CLK  0.249517

The other paths whose input delay counts from the core clock's mean (from ``rst_n`` and
``param_valid``) moved by the same 1.0 ps. The ring input ``ring_in_valid`` gained 4.2 ps, for a
real reason: the rerouted net ``net4728`` lost a pin and fell from 10.62 to 9.79 fF. This was found
by timing both releases' routed databases in OpenROAD with each run's own SPEF and effective SDC,
which reproduced both slacks exactly, and by swapping the two reference registers between the
layouts (1.1 with 1.0's reference: 0.402819 ns; 1.0 with 1.1's: 0.401870 ns). The added
capacitance appears in the SPEF as grounded capacitance, so the rerouted nets that cause it
(``_1123_``, which now runs on M5 under the trunk, and ``u_ring_node._035_`` and ``_054_``, which
cross ``u_refill_window._0142_``) are named from the wire geometry alone. Since the reference is
chosen on averaged arrivals and the setup check reads the late one, any change of the layout can
move this figure by about 1 ps with no change of the timing inside the block.
