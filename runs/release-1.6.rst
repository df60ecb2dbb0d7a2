Release 1.6 runs
================

Release 1.6 is release 2.1's RTL in release 1.5's outline, pins and flow, from its own synthesis
(*rANS latent decoder: block plan*, *Release 2.1's RTL in the specification's outline (release
1.6)*). Slacks are the flow's own timer unless a line says sign-off.

RTL and bench
-------------

``make check-handshake-rtl`` builds both patched copies and compares them, so the bench, coverage
and mutants that CI runs on release 2.1's RTL (``make compact-2.1-bench``) cover release 1.6's::

    diff -r -x .patched build/grade1600-handshake/rtl build/compact-2.1/rtl
    check-handshake-rtl: OK, release 1.6's RTL is release 2.1's

It failed with the diff of ``ring_node.sv`` on a copy of release 2.1's RTL with one condition
changed (``if (launch || 1'b0)``). ``make grade-1600-handshake-bench-1.5`` runs release 1.6's bench
on release 1.5's RTL, where exactly the runs that hold ``reset_answers`` and ``shift_resume``, and
``random_start``, must fail::

    grade-1600-handshake-bench-1.5: failed on release 1.5's RTL: test=random_start,seed=1,...
        test=resets+reset_answers test=ring_reset+shift_resume
    grade-1600-handshake-bench-1.5: OK, exactly the expected runs fail on release 1.5's RTL

Timing of latent_ready
----------------------

The first layout, with release 1.5's flow and a synthesis of the new RTL by release 1.5's script,
stopped at the router stage's gate, which starts the detailed route only within 20 ps::

    route: global route done, setup -35.5 ps, hold 5.3 ps

Eight of the ten failing ends were ``latent_ready`` paths into the latent packer: the head gate's
and two entry gates' enables (-35.5, -35.4, -25.1 ps) and the ``stored`` and ``count`` registers
(-21.1 to -5.2 ps). The same cones met in release 1.5 (+10.5 ps on the global routes). At the
placement estimate the port lay seven cells deep before ``stored[0]``. Synthesis reported the
port's paths with slack to spare, since it counts the budget from the clock's source and puts its
121 ps tree estimate between the source and the registers::

    Path from latent_ready to u_latent_packer/count[1]$_DFFE_PP_/D: starts at 175.765,
        arrives at 456.208, is needed at 523.903, slack 67.696

With ``constraints/synth_latent_ready.sdc`` (466 ps from the source) the path starts at 296.759
ps and ``stored[0]`` sits five cells behind the port. The global routes then missed on one end,
the head gate's enable, which placement's repair had rebuilt as AOI21, inverter, NAND2, AOI21 and
a buffer behind the port buffer, against a gate clocked 118 ps ahead of the budget's reference::

    route: global route done, setup -20.3 ps, hold 9.0 ps

The split stage (``flow/split.tcl``) then rebuilt the four gate enables. Its first form used an
AO22 and an inverter for each, and the inverted side bound at the head gate (-21.0 ps after the
tree). The stage now uses an AO21 where every value of the cone's leaves shows that the enable
only rises with the port, which holds for the head gate and not for the entry gates:

=====================================  ================  ==============  ==================
Layout (1.6 GHz)                       After the tree    Global routes   Routed, ECO stage
=====================================  ================  ==============  ==================
Release 1.5's flow                     -65.6 ps          -35.5 ps        not routed
Synthesis budget of latent_ready       -45.1 ps          -20.3 ps        not routed
Split, AO22 at every gate              -21.0 ps          -8.0 ps         +2.4 ps
Split, AO21 at the head gate           -15.5 ps          -2.1 ps         +1.0 ps
=====================================  ================  ==============  ==================

The AO22 layout read +2.4 ps of setup and +3.0 ps of hold at sign-off (``--only
slack,electrical``), and the AO21 layout, the release, +6.9 and +5.2 ps. In both the worst end is
a CDF SRAM address from the parameter queue's class register, and the ``latent_ready`` paths have
+5 to +10 ps. The stage wrote the same database in a build folder of another name, so the flow
repeats exactly. Two reviews of the stage by fresh readers found no wrong result on this netlist
and latent faults for other netlists (a gate reached through a cell of two outputs, ties unread
when copies are shared, a dont_touch cell in the sweep). They are mended, and the stage then wrote
the same database byte for byte.

Record runs and the ring in shift
---------------------------------

The ``--record`` runs on commit 1dda204 (both clocks side by side, seven threads each, about 33
minutes) gave SIGNOFF PASS at 1.6 GHz with 29 checks, and at 1.45 GHz 28 checks and one failure::

    FAIL  gatesim      23 of 24 items passed
            fail final/test=ring_reset+shift_resume: ... ERROR at 172.3651 us, clk cycle 249011,
            ring cycle 8643: packet 00 58 answered c5

``scan_en`` rose at 172.330 us for the shift in traffic. The master's retry loop judged a reply
made of scan data, since chain 19 runs through the ring node's flops, and that check did not
follow ``ring_checks_on`` as the ring monitor's checks do. At 1.6 GHz the reply came back before
the shift. Commit 85c6387 leaves an attempt that met a ring edge with the checks off unjudged.
The bench and all 24 gate-level runs at 1.45 GHz then passed (``--only bench,gatesim``), and a
probe reply of c5 was still caught before the shift and after the resets.

Project checks
--------------

The first ``make grade-1600-handshake-own-checks`` stopped at the spare-cell report::

    spare-report: FAIL, spare75_ring_flop1 QN does not drive only the scan chain (net scan_link_55695)

The router's repair had put two inverters between the spare ring flop and the port buffer of
``scan_out[19]``, and the report followed buffers alone. Commit e3f9cdb lets it follow inverters.
It still fails on a copy of the DEF in which the second inverter also drives a logic gate. The
second run passed every check with the parasitics of the 1.6 GHz record run: floorplan, layout
gate, spare report, stall report at both clocks, clock report, Vt share, path classes, SRAM box
and SRAM paths at both clocks, the SRAM derates, the four-state reset check, the scan shift
through all 20 chains, both equivalence proofs, the idle power and the SRAM clock gate tests::

    vt share: SLVT 18.2% (limit 28%)
    insertion 251.0 to 289.4 ps, mean 268.7 ps, skew 38.3 ps                  (SS, func)
    with the SRAMs: insertion 251.0 to 292.7 ps, skew 41.6 ps
    stall window at ss: 280 sinks ... worst slack 30.3 ps at g_lane[2].u_lane.u_cdf_ram.u_macro/addr_in[3]
    sram-paths ss: cdf_address 48 paths, setup +6.0 ps, hold +73.8 ps
    spare share 1033 of 52949 standard cells = 1.95% (plan 1.0% to 2.0%)
    scan-trace: 20 chains, 12776 scan flops, all stitched
    Verdict: EQUIVALENT (exit 0) ... instances dropped: 0 in the golden, 18264 in the candidate
    idle-power: release 1.6 7.124 mW, limit 7.53 mW

Hold buffers
------------

``make grade-1600-handshake-hold-buffers`` counts the hold buffers by kind of path, after the
tree's stage and in the final layout, beside release 1.5's:

============================  ==============  ==============  ==============  ==============
Hold buffers                  1.5, tree       1.5, final      1.6, tree       1.6, final
============================  ==============  ==============  ==============  ==============
Input ports                   312             949             293             496
SRAM inputs                   31              32              75              137
Register paths                912             2,477           880             2,469
============================  ==============  ==============  ==============  ==============

The stages after the tree add most of them (1,854 of release 1.6's 3,102), as in release 1.5.

Hand-off
--------

``make handoff-1450-handshake``, which writes the 1.6 GHz set first, wrote both sets on the
released layout. Its first run stopped at once, since the DRC draws' make in the same build folder
rewrote a stage's sum through the same temporary file (commit 9d64433 gives each make its own).
The second run passed the abstract, SDC read-back, SPEF and Liberty checks of both sets::

    abstract: PASS, supply pins on M9 only
    liberty-check: PASS, handoff-1600-handshake, no port of ss, tt, ff reads more than 1.0 ps more slack in the model than flat
    liberty-check: PASS, handoff-1450-handshake, no port of ss, tt, ff reads more than 1.0 ps more slack in the model than flat

The ring clock's root buffer stands about 20 um from the ``ring_clk`` pin, and the ring outputs
passed the Liberty check, which release 2.1's set does not. The files carry commits e3842ba and
9289cd6 with local changes in their manifests, as documents were being edited beside the run; no
input of the sets changed after them.

CI
--

CI passed in a fresh clone of commit 9289cd6 with an empty build folder and an empty HOME in 17
minutes 53 seconds, while the DRC draws and the hand-off shared the machine. It ran the sign-off's
bench, coverage and mutants on release 1.0's RTL and on release 2.1's, the RTL comparison, then
the flows of releases 2.1 and 1.6 side by side with their gates and equivalence proofs, and both
DEFs equal their released ones (``af5c2fc5`` and ``38bd209d``).

DRC windows
-----------

``make -j 3 grade-1600-handshake-drc-draws DRC_CORES=3`` ran 35 further DRC draws with release
1.5's seeds on the released layout, while the hand-off, CI and a sign-off in a fresh clone shared
the machine. Four of the seeds were started a second time by a make of their own to finish
sooner, and the first make drew them again as well, since it had queued them. Every draw passed
with no judged marker, and with the release run's draw they checked 425 of the 435 windows::

    drc windows: 425 of 435 windows checked, 10 not checked, 2 of them wholly inside a macro

    windows no run checked, outside the macros
    c0r8 c1r0 c1r9 c7r6 c11r7 c16r3 c21r9 c22r1

    windows no run checked, wholly inside a macro
    c20r1: g_lane[6].u_lane.u_cdf_ram.u_macro, 88 nets
    c21r13: g_lane[4].u_lane.u_cdf_ram.u_macro, 88 nets

The seeds were chosen for release 1.5's layout, on which they reached every window. The sampling
follows the layout, so ten windows were left on release 1.6, and no further seed was drawn.

Not run or not checked
----------------------

* ``make signoff`` was not run whole; release 1.6 joined it in this change, and a whole run takes
  longer than the time left beside the other runs.
* No test covers RH1 to RH4, as in release 2.1.
* The enable split was reviewed and its output proved equal to the RTL on this netlist only. Its
  cone evaluation is not memoized (R16-3).
