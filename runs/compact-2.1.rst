Release 2.1 runs
================

Release 2.1 is release 2.0's design with the release 2.1 RTL patch (*rANS latent decoder: block
plan*, *Reset handshake and scan checks (release 2.1)*), laid out from its own synthesis with
release 2.0's flow in release 2.0's outline. Slacks are the flow's own timer unless a line says
sign-off. Synthesis changed the ring's request logic alone. Placement starts from a netlist of
another order, so every later stage gives a new layout.

Bench on both RTLs
------------------

``make compact-2.1-bench`` runs the sign-off's bench, coverage and mutants on release 2.1's RTL
and testbench (five minutes while a layout ran beside it)::

    PASS  bench        16 of 16 items passed, 74 s
    PASS  coverage     3 of 3 items passed, 78 s
            note: lines: 96.2% by the design's own bench alone, which is what binds at a release
            note: branches: 96.6% by the design's own bench alone, which is what binds at a release
    PASS  mutants      2 of 2 items passed, 275 s

The bench may hold twelve runs, so the new tests run behind ``resets`` and ``ring_reset`` in the
same simulation (``+test=resets+reset_answers``, ``+test=ring_reset+shift_resume``). The first
try put them in a bench of their own beside the sram gates bench, whose runs the bench check does
not run, so they were joined to the main runs instead. ``make compact-2.1-bench-2.0`` runs the
same bench on release 2.0's RTL, and passes only if exactly the runs that check the new rule fail
there::

    fail run/test=ring_reset+shift_resume: %Error: lane.sv:548: Assertion failed in
         rans_decoder_tb.dut.g_lane[1].u_lane
    fail run/test=resets+reset_answers: BENCH FAIL: 13 errors in test resets+reset_answers, after:
         ... core reset at once after a FRAME_HOLD = 0 write: STATUS 0101, expected 0001
    fail run/test=random_start,...: ... core reset 3 ring edges into a write: byte 3 of the
         packet in the first ring cycle came back 05, expected 01
    compact-2.1-bench-2.0: OK, exactly the expected runs fail on release 2.0's RTL

Its gate was seen to fail on release 2.1's own bench log, which has no failing run. Its first
version judged a run by the last line of its log, which the simulator ends with its own report,
and so read every run as failed; it now reads the sign-off's ``fail run/`` lines.

The sweep of ``reset_answers`` in the simulator, with ``rst_n`` falling 6 to 13.5 ns after a ring
edge and held for 160 ns (so E1' is E9), at 689.65 ps and at 625 ps:

=========  ===========  ======================  ==================================  =================
Answer at  After fall   Answer, 2.0 and 2.1     Effect, release 2.0                  Effect, 2.1
=========  ===========  ======================  ==================================  =================
E-2        -46 ns       0x01                    performed before the reset           the same
E-1        -29.5 ns     0x01                    performed before the reset only      performed again
                                                                                     after the reset
E0         -13 ns       0x01                    not performed (all three kinds)      performed
E1         +11.5 ns     0x01                    not performed (all three kinds)      performed
E2         +28 ns       0x01                    not performed (all three kinds)      performed
E3 to E10  52 to 192    0x02                    unchanged, then sent again           the same
E11 to 13  208 to 250   0x01                    performed                            the same
=========  ===========  ======================  ==================================  =================

The sweep did not reach a commit first accepted at E4', a change of ``rst_n`` inside the
synchroniser's window, or the ring reset's remaining loss (review finding RH2), and no test breaks
the order of the two resets (RH3).

Head gate enable
----------------

``make compact-2.1`` reached the GDS with 0 router markers. Its ECO stage read setup -4.5 ps on
the routed layout and ended at -4.3 ps on one endpoint, which its repair could not mend. The
sign-off's timing (``--only timing``) read::

    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.00908 ns (at least 0), latent_ready to
            u_latent_packer.u_head_gate.u_cell/ENA; 1 of 28224 endpoints miss

The path, at SS::

    latent_ready (in)                                      0.6370
    input8746/Y (BUFx6f_ASAP7_75t_SL)                      0.6601
    rebuffer819/Y (INVx8_ASAP7_75t_SL)                     0.6763
    u_latent_packer._0458_/Y (OA331x2_ASAP7_75t_SL)        0.7133
    remap13634/Y (AO31x2_ASAP7_75t_SL)                     0.7480
    u_latent_packer.u_head_gate.u_cell/ENA                 0.7518   required 0.7427

The RTL computes the head gate's enable from registers for both values of the pop and selects by
``latent_ready``, since that input arrives late. In release 2.0 the router's repair had rebuilt it
as one AO21 after the port buffer (+32.3 ps on the flow's parasitics). Here it left the AO31,
whose first input is ``latent_ready`` through two inverters, and whose third input is an OA331 that
reads the inverted ``latent_ready`` again. The gate's clock pin arrives 104 ps before the
register that the port budget counts from, so the enable has about 120 ps after the port for
its logic, and four cells took 122.

The ECO stage ``5_head`` (``flow/head_enable_eco.tcl``) runs on the routed layout after the timing
ECO, checks the structure it expects and stops otherwise. With ``latent_ready`` at 1 the OA331's
inverted input is 0, so a copy of the OA331 with that input tied to its neighbour's net gives the
AO31 the same term without ``latent_ready``, and the AO31 reads ``latent_ready`` from the port
buffer. The logic is the same, which the layout's equivalence proof confirms.

The first version fed the AO31 straight from the port buffer's net. The head gate then read +34.4
ps on the flow's parasitics, but the net grew from 8.6 to 13.6 fF with the 30 um down to the gate,
and the other paths from ``latent_ready`` slowed by about 6 ps. The sign-off's timing read -4.1
ps on ``u_latent_packer.g_entry[0].u_entry_gate.u_cell/ENA`` (5 endpoints), and its parasitics
check failed on the new net, whose name equalled its new cell's (``eco_head_enable_term``, one
name space in a Verilog module). The second version names the cell and its net apart and drives
the AO31 from a ``BUFx4f_ASAP7_75t_SL`` placed at the first inverter, so the port buffer's net
gains one pin close by.

=======================================  ===============  ===============  ===============
Setup at SS, 1.6 GHz                     Before the ECO   First version    Second version
=======================================  ===============  ===============  ===============
Head gate enable, sign-off               -9.1 ps          met              met
Head gate enable, flow                   -5.2 ps          +34.4 ps         +17.4 ps
Worst ``latent_ready`` path, sign-off    -9.1 ps          -4.1 ps          +1.3 ps
Whole layout, sign-off                   -9.1 ps          -4.1 ps          +1.3 ps
Hold at FF, sign-off                                                       +7.3 ps
=======================================  ===============  ===============  ===============

The flow's timer reads the ``latent_ready`` paths about 5 ps better than the sign-off, because the
register that the flow keeps for the port budgets arrives 7.5 ps before the sign-off's
(``u_refill_window.beat[117]``, 282.5 ps at SS). The five worst endpoints of the layout are all
``latent_ready`` paths into the latent packer, at +1.3 to +5.4 ps at sign-off. CI's gates then
passed on the layout: floorplan, early sign-off on the placement, layout gate, spare report, SRAM
box and both equivalence proofs.

Record runs and the ring in shift
---------------------------------

The first whole runs with ``--record`` (commit 7a67c32, both clocks side by side at seven
threads each, about 27 minutes) passed 28 checks each and failed the gate-level simulation on
one run of the routed netlist::

    FAIL  gatesim      23 of 24 items passed
            fail final/test=ring_reset+shift_resume: fails from seed1, seed2, seed3, ones:
            BENCH FAIL: 5 errors in test ring_reset+shift_resume, after: ERROR at 159.8924 us,
            clk cycle 255667, ring cycle 7996: ring_out_data ff while ring_out_valid is 0

The routed netlist has the scan chains, and chain 19 runs through the ring node's flops, so the
shift put scan data on ``ring_out_data`` while ``ring_out_valid`` was 0. The RTL has no chains,
so no RTL run could show it. The testbench judged the core's outputs only from the next core
reset after a shift, but the ring's outputs all along. Commit 4ff51f0 drops the ring checks in
any ring cycle with ``scan_en`` at 1 and takes them up again once the ring reset has acted. The
bench and all 24 gate-level runs then passed (``--only bench,gatesim``). The failed runs' figures
equal those of the record runs that followed on the same layout (setup +1.3 and +65.9 ps, power
47.68 and 43.95 mW).

Project checks
--------------

``make compact-2.1-own-checks`` passed on the layout of commit 7a67c32 with the parasitics of the
first record run (10 minutes): floorplan, layout gate, spare report, stall report at both clocks,
clock report, Vt share, path classes, SRAM box and SRAM paths at both clocks, the SRAM derates,
the four-state reset check, the scan shift through all 20 chains, both equivalence proofs and the
idle power::

    vt share: SLVT 18.2% (limit 28%)
    insertion 263.9 to 292.6 ps, mean 276.1 ps, skew 28.7 ps                  (SS, func)
    with the SRAMs: insertion 261.0 to 309.6 ps, skew 48.6 ps
    stall worst slack 43.8 ps at u_stream_buffer.g_buffer[0].u_ram.u_macro/addr_in[6]   (SS)
    sram-paths ss: cdf_address 48 paths, setup +4.2 ps, hold +67.4 ps
    sram-paths ff: stream_address 16 paths, hold +17.2 ps (the least at an SRAM input)
    spare share 1049 of 54198 standard cells = 1.94% (plan 1.0% to 2.0%)
    idle power 7.428 mW (limit 7.53 mW)

The CDF address keeps +4.2 ps at SS against release 2.0's +21.9 ps (estimates through the scaled
SRAM views).

Release runs
------------

The ``--record`` runs on commit 4ff51f0's testbench passed 29 checks each, and the ``--release``
runs on commit 6cfe638 passed 30 each at both clocks, with the figures of the table in *Sign-off
runs*, *Release 2.1*.

DRC windows
-----------

``make -j 3 compact-2.1-drc-draws`` ran 25 further DRC draws with release 2.0's seeds on the
released layout, in 124 minutes, while a ``make signoff`` run shared the machine for the first
25 of them. Every draw passed with no judged marker. With the release run's draw
they checked 372 of the 378 windows::

    drc windows: 372 of 378 windows checked, 6 not checked, 4 of them wholly inside a macro

    windows no run checked, outside the macros (column, row: x and y range in um)
    c1r8: x 9.8 to 19.6, y 75.6 to 85.1
    c16r6: x 156.8 to 166.6, y 56.7 to 66.2

    windows no run checked, wholly inside a macro
    c1r1: g_lane[2].u_lane.u_cdf_ram.u_macro, 8 nets
    c15r5: u_stream_buffer.g_buffer[1].u_ram.u_macro, 35 nets, 3 clock nets
    c19r12: g_lane[4].u_lane.u_cdf_ram.u_macro, 83 nets, 1 clock net
    c24r9: g_lane[5].u_lane.u_cdf_ram.u_macro, 13 nets

The seeds were chosen for release 2.0's layout, on which they reached every window; the sampling
follows the layout, so on release 2.1 six windows were left. No further seed was drawn.

Not run or not checked
----------------------

* No test sweeps the fall of ``rst_n`` across a handshake that the core has already performed
  (RH1), a ring reset with a core reset around its request (RH2), the two resets in the wrong
  order (RH3) or a STATUS read across a change (RH4).
* The router's repair was not replayed on release 2.1's layout. ``make compact-2.1-hold-buffers``
  counted its hold buffers: 607 on input ports after the tree's stage, 997 on the global routes
  and 1,051 in the final layout (release 2.0: 454, 877 at the end), and 4,236 in all against
  release 2.0's 3,306.
* Six DRC windows were not reached by any draw (next section).

Hand-off at 1.6 GHz
-------------------

``make handoff-1600-compact21`` on commit 62fb1df wrote every file of the set, and each SDC
read-back passed (setup at SS 1.195 ps in the resolved SDC against the sign-off's 1.274). Its
Liberty check then stopped the set::

    liberty-pad: ff, 96 outputs read up to 1.129 ps more hold slack than flat, left to the check
    liberty-check: FAIL, ff, ring_out_data[7] (ring_out) reads hold slack 48.706 ps in the model,
        1.128 ps above the flat timing (51.001, 47.578 with the budgets on the clock edge)
    liberty-check: FAIL, handoff-1600-compact21, 20 port checks read more slack in the model
        than flat, or could not be compared

The 20 checks are the hold of ``ring_out_data``, ``ring_out_valid`` and ``scan_out[19]`` at TT and
FF. In release 2.0 these read at most 0.10 ps over flat timing. The ring clock's root buffer
stands at (97.5, 47.5) um in release 2.1, 68 um of M6 and M7 from the ``ring_clk`` pin, against
2.2 um in release 2.0. The model lumps that net at its clock pin, which delays every ring arc in
the model, the effect that the hand-off already pads at long input nets; outputs are not padded.
No fix was tried on the released layout, and the 1.45 GHz set was not written.
