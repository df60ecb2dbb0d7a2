=========================================
rANS latent decoder: release notes
=========================================

Each release is a commit of the project's main branch. The repository has no
tags, so you name a release by its commit.

.. list-table:: Releases
   :header-rows: 1
   :widths: 10 14 20 56

   * - Release
     - Commit
     - Clock
     - Design
   * - 1.0
     - 42338cd
     - 1.45 GHz
     - the block as specified
   * - 1.1
     - 9f69d4d
     - 1.45 GHz
     - release 1.0 with a functional ECO of the configuration ring (a write answered 0x01 is always performed)
   * - 1.2
     - 5e6b82a
     - 1.6 GHz
     - release 1.1's RTL laid out for the 1.6 GHz grade
   * - 1.3
     - 16dce63
     - 1.6 GHz
     - release 1.2 with spare cells
   * - 1.4
     - 3b38117
     - 1.6 GHz
     - release 1.3 with gated SRAM clocks
   * - 1.5
     - 8fd4fc0
     - 1.6 GHz and 1.45 GHz
     - release 1.4's design, laid out again with the SRAMs timed by derates scaled from the kit
   * - 2.0
     - d03f3d0
     - 1.6 GHz and 1.45 GHz
     - release 1.5's design in a compact 2:1 outline at 70% starting utilization, for the compact slot
   * - 2.1
     - 6cfe638
     - 1.6 GHz and 1.45 GHz
     - release 2.0 with the ring's requests kept through a core reset and the checks stopped in scan shift, in release 2.0's place
   * - 1.6
     - c26103b
     - 1.6 GHz and 1.45 GHz
     - release 2.1's RTL in release 1.5's outline, pins and place

Releases 1.0 and 1.1 were signed off at 1.45 GHz, and releases 1.2 to 1.4 at
1.6 GHz, each under a 10% derate on the SRAMs. Release 1.5 is signed off at
both clocks from one layout, with the SRAMs timed at SS and FF by derates
scaled from the kit's own cells, in the outline of RTL freeze (die 281.34 x
140.67 um, core 277.02 x 136.35 um), which releases 1.0 to 1.5 and 1.6 keep. Release 2.0 is release 1.5's design in a smaller outline (die 264.60 x
132.30 um), signed off at both clocks. Release 2.1 replaces release 2.0 in its
slot, with the same outline and pins, and it is the release to take for the
compact slot. Release 1.6 takes release 2.1's RTL into release 1.5's outline,
pins and place, and it is the release to take at either clock in the outline
of RTL freeze. ``make
signoff`` in a fresh clone of commit e6d7887 rebuilt all seven DEFs of
releases 1.0 to 2.0 byte for byte and signed off all seven (*Sign-off runs*,
a record of the project's runs, *Release 2.0*). The findings of the layout review, of the reviews of releases
1.0 to 1.5 (RR1 to RR16), of the grade's plan (GR1 to GR7), of the spare-cell
plan (SC1 to SC11), of the SRAM clock gate plan (PG1 to PG9), of the SRAM
corner scaling (SD1 to SD18), of the compact outline (CO1 to CO7), of the
reset handshake (RH1 to RH5) and of release 1.6's flow (R16-1 to R16-6) each have
a row with their answer in *rANS latent decoder: review findings*.

Since the freeze the RTL changed five times, each for a stated reason:

* The CDF SRAM write enable is held off in scan shift (layout review LR1).
* The RTL's assertions wait for a reset of 16 cycles. This code lies outside
  synthesis.
* From release 1.1 the ring node acts on every packet that it answers 0x01
  (``eco/rtl.patch``).
* From release 1.4 each SRAM's clock is gated
  (``eco/sram_clock_gates.patch``).
* From release 2.1 the ring keeps a request through a core reset, and the
  assertions stop in scan shift (``eco/reset_and_shift.patch``). Release 1.6
  has the same RTL.

Releases 1.2, 1.3, 1.5 and 2.0 changed no RTL. The RTL changes of releases
1.1, 1.4 and 2.1 are patches in ``eco/``, which make applies to copies of the RTL under
the build folder, so ``rtl/`` holds release 1.0's RTL. Release 1.5's
constraints select the scaled SRAM derates (``SRAM_DERATES = kit``), and its
flow reads SRAM views scaled to each corner.


Building a release
==================

You build every release from the current main branch. A stage runs again
only when the content of its inputs changes. ``make check-release-1.0`` to
``make check-release-1.5``, ``make check-release-2.0``, ``make
check-release-2.1`` and ``make check-release-1.6`` hold the rebuilt DEFs of
releases 1.0 to 2.1 and 1.6 to the released ones.

.. list-table:: Build of each release
   :header-rows: 1
   :widths: 14 30 56

   * - Release
     - Command
     - Result
   * - 1.0
     - ``make gds views``
     - ``build/layout/6_final.*``
   * - 1.1
     - ``make eco-gds eco-layout``
     - ``build/eco/layout/6_final.*``, from release 1.0's database
   * - 1.2
     - ``make grade-1600``
     - ``build/grade1600/layout/6_final.*``, after releases 1.0 and 1.1
   * - 1.3
     - ``make grade-1600-spares``
     - ``build/grade1600-spares/layout/6_final.*``, from release 1.2's
       synthesis and scan-inserted floorplan
   * - 1.4
     - ``make grade-1600-power``
     - ``build/grade1600-power/layout/6_final.*``, after releases 1.0 and
       1.1, which give the pins
   * - 1.5
     - ``make grade-1600-sram-corners``
     - ``build/grade1600-sram-corners/layout/6_final.*``, after releases 1.0
       and 1.1
   * - 2.0
     - ``make compact``
     - ``build/compact/layout/6_final.*``, from its own synthesis, with the
       committed pin list of release 1.5
   * - 2.1
     - ``make compact-2.1``
     - ``build/compact-2.1/layout/6_final.*``, from its own synthesis, with
       the committed pin list of release 1.5
   * - 1.6
     - ``make grade-1600-handshake``
     - ``build/grade1600-handshake/layout/6_final.*``, from its own
       synthesis, with the committed pin list of release 1.5
   * - all nine, signed off
     - ``make signoff``
     - the project's checks and the whole sign-off of each, releases 1.5,
       2.0, 2.1 and 1.6 at both clocks, and the idle power of releases 1.3 to
       2.1 and 1.6
   * - hand-off sets of 1.1 to 2.1 and 1.6
     - ``make handoff``
     - ``build/handoff``, ``build/handoff-1600``,
       ``build/handoff-1600-spares``, ``build/handoff-1600-power``,
       ``build/handoff-1600-sram-corners``,
       ``build/handoff-1450-sram-corners``, ``build/handoff-1600-compact``,
       ``build/handoff-1450-compact``, ``build/handoff-1600-compact21``,
       ``build/handoff-1450-compact21``, ``build/handoff-1600-handshake``,
       ``build/handoff-1450-handshake``

*rANS latent decoder: integration notes*, section *Make targets*, lists every
other target.

Release 1.6
===========

Release 1.6 is release 2.1's RTL (``eco/rtl.patch``, ``eco/sram_clock_gates.patch`` and
``eco/reset_and_shift.patch`` on ``rtl/``) in release 1.5's outline, pins, limits and flow, laid out
from its own synthesis (*rANS latent decoder: block plan*, *Release 2.1's RTL in the
specification's outline (release 1.6)*). It is the layout of commit c26103b, signed off at 1.6 GHz
and at 1.45 GHz from one layout with ``signoff run signoff/rans_decoder_1600_handshake.toml
--release`` and the same command on ``rans_decoder_1450_handshake.toml``. Its outline, ports, pins
and pin order are release 1.5's, which the sign-off holds against release 1.5's DEF, so it drops
into release 1.5's place.

What changes against release 1.5:

* The ring and the RTL's checks behave as in release 2.1 (section *Release 2.1*): a write or
  commit that the ring answers 0x01 is performed also when a core reset begins before its answer
  byte or within its handshake, and the assertions stop in scan shift.
* Synthesis reads ``latent_ready``'s budget counted from the registers' clock, as the layout does
  (``constraints/synth_latent_ready.sdc``), and a stage after placement rebuilds the four clock
  gate enables that ``latent_ready`` reaches as cofactors and a select (``flow/split.tcl``).
* The testbench is release 2.1's. Its bench, coverage and mutants run in CI on release 2.1's RTL,
  which ``make check-handshake-rtl`` holds equal to release 1.6's.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure, sign-off
     - Release 1.5, 1.6 GHz
     - Release 1.6, 1.6 GHz
     - Release 1.6, 1.45 GHz
   * - Setup slack, func, SS / TT / FF
     - +3.7 / +70.3 / +104.8 ps
     - +6.9 / +73.3 / +105.6 ps
     - +71.6 / +137.9 / +170.3 ps
   * - Hold slack, func, SS / TT / FF
     - +21.4 / +14.5 / +8.5 ps
     - +13.8 / +10.1 / +5.2 ps
     - the same
   * - CDF SRAM address, setup at SS (project's count, est.)
     - +20.1 ps
     - +6.0 ps
     - +70.6 ps
   * - Stall, worst of its 280 sinks at SS (project's count, est.)
     - +22.0 ps
     - +30.3 ps
     - +95.0 ps
   * - Scan shift setup, SS
     - +399.9 ps
     - +400.9 ps
     - the same
   * - Power, workload run, TT (est.)
     - 47.55 mW
     - 47.24 mW
     - 43.54 mW
   * - Idle power (project's count, est.)
     - 7.15 mW
     - 7.12 mW
     - not measured
   * - Static IR drop, worst rail (est.)
     - 0.68%
     - 0.91%
     - 0.83%
   * - Cells, synthesized / placed
     - 41,303 / 53,786
     - 41,295 / 52,949
     - the same
   * - SLVT share (project's count)
     - 22.7%
     - 18.2%
     - the same
   * - Clock skew at SS, registers / with SRAMs
     - 34.9 / 50.3 ps
     - 38.3 / 41.6 ps
     - the same
   * - Spare cells
     - 1,026 (1.91%) in 128 islands
     - 1,033 (1.95%) in 127 islands
     - the same

The worst setup path at 1.6 GHz is a CDF SRAM address from the parameter queue's class register,
and the ``latent_ready`` paths into the latent packer keep +5 to +10 ps. The worst hold path at FF
runs from ``stream_tdata[22]`` into the stream input's entry register.

Build release 1.6 with ``make grade-1600-handshake``, which needs no other release. ``make
grade-1600-handshake-signoff`` and ``make grade-1450-handshake-signoff`` run its whole sign-off at
each clock, the first with its project checks, and need release 1.5's layout for the frozen check.
``make check-release-1.6`` holds the rebuilt layout to the released DEF (sha256 ``38bd209d``).
``make handoff-1600-handshake`` and ``make handoff-1450-handshake`` wrote both hand-off sets, and
the Liberty check passed at every corner of each. CI passed in 17 minutes 53 seconds in a fresh
clone of commit 9289cd6, which rebuilt the DEFs of releases 2.1 and 1.6 byte for byte.

.. figure:: decap_1600_handshake.png
   :width: 560px
   :alt: Decap map of release 1.6

   Decaps of release 1.6 (red) beside the SRAMs (blue), with the clock trunk's buffers (yellow)
   and the other cells (grey), drawn by ``make GRADE=1600 SPARES=1 POWER=1 SRAM_CORNERS=1
   RESET_HANDSHAKE=1 image`` from the layout after the decap stage.


Release 2.1
===========

Release 2.1 is release 2.0's design with one RTL patch (``eco/reset_and_shift.patch``), laid out
again in release 2.0's outline with release 2.0's flow and one ECO stage more (*rANS latent
decoder: block plan*, *Reset handshake and scan checks (release 2.1)*). It is the layout of commit
6cfe638, signed off at 1.6 GHz and at 1.45 GHz from one layout: ``signoff run
signoff/rans_decoder_1600_compact21.toml --release`` and ``signoff run
signoff/rans_decoder_1450_compact21.toml --release`` both ended in SIGNOFF PASS with
``signoff/pending`` empty. Its outline, ports, pins and pin order are release 2.0's, which the
sign-off holds against release 2.0's DEF, so it drops into release 2.0's place.

What changes against release 2.0:

* A write or commit that the ring answers 0x01 is performed also when a core reset begins before
  its answer byte or within its handshake: the ring keeps its request up through the core reset,
  and the core takes it in the first cycle after its reset. In release 2.0 such a packet was lost
  when its answer byte came in the first two ring cycles of the reset. The interface
  specification gives the edges (*Resets*) and the reset order when both resets are asserted.
* The RTL's assertions stop from the first cycle with ``scan_en`` at 1 until the next core reset
  of 16 cycles. This code lies outside synthesis.
* The STATUS crossing waiver gives its true reason: the bits cross on separate synchronisers and
  can disagree for one ring cycle, which the specification now states.
* Synthesis changed only the ring's request logic (41,299 cells, release 2.0 41,303), and the
  layout is new from placement on. A new stage after the timing ECO rebuilds the head gate's
  enable, which the router's repair had left four cells deep behind ``latent_ready`` (*Release
  2.1 runs*, *Head gate enable*).
* The testbench of release 1.1 gets ``reset_answers`` and ``shift_resume``
  (``eco/tb_reset_and_shift.patch``). Both fail on release 2.0's RTL, and CI runs the
  sign-off's bench, coverage and mutants on release 2.1's RTL.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure, sign-off
     - Release 2.0, 1.6 GHz
     - Release 2.1, 1.6 GHz
     - Release 2.1, 1.45 GHz
   * - Setup slack, func, SS / TT / FF
     - +9.5 / +75.3 / +105.3 ps
     - +1.3 / +66.7 / +99.8 ps
     - +65.9 / +131.4 / +164.4 ps
   * - Hold slack, func, SS / TT / FF
     - +23.2 / +15.7 / +8.3 ps
     - +25.0 / +14.1 / +7.3 ps
     - the same
   * - CDF SRAM address, setup at SS (project's count, est.)
     - +21.9 ps
     - +4.2 ps
     - +68.9 ps
   * - Stall, worst of its 280 sinks at SS (project's count, est.)
     - +45.7 ps
     - +43.8 ps
     - +108.5 ps
   * - Scan shift setup, SS
     - +430.1 ps
     - +402.6 ps
     - the same
   * - Power, workload run, TT (est.)
     - 47.54 mW
     - 47.68 mW
     - 43.95 mW
   * - Idle power (project's count, est.)
     - 7.37 mW
     - 7.43 mW
     - not measured
   * - Static IR drop, worst rail (est.)
     - 0.78%
     - 0.80%
     - 0.72%
   * - Cells, synthesized / placed
     - 41,303 / 53,285
     - 41,299 / 54,198
     - the same
   * - SLVT share (project's count)
     - 20.8%
     - 18.2%
     - the same
   * - Clock insertion at SS, registers / latest SRAM (project's count)
     - 252.5 to 281.9 / 295.4 ps
     - 263.9 to 292.6 / 309.6 ps
     - the same
   * - Clock skew at SS, registers / with SRAMs
     - 29.4 / 42.9 ps
     - 28.7 / 48.6 ps
     - the same
   * - Spare cells
     - 1,044 (1.96%) in 122 islands
     - 1,049 (1.94%) in 123 islands
     - the same

The five worst setup paths at 1.6 GHz run from ``latent_ready`` into the latent packer (+1.3 to
+5.4 ps), bound as in release 2.0 by clock gates whose clock pin arrives about 100 ps before the
register that the port budgets count from. The margin is thinner than release 2.0's, since the
new placement gave these paths about 8 ps less. The worst hold path at FF runs from a spare flop's
scan output into the next flop of its chain, as in release 2.0.

DRC runs on sampled windows of 76 of the die's 378. The release run's draw and 25 further draws
(``make compact-2.1-drc-draws``, with release 2.0's seeds, which were chosen for release 2.0's
layout) checked 372 windows with no judged marker. The six that no draw reached are c1r8 and c16r6
in the logic, and c1r1, c15r5, c19r12 and c24r9 wholly over SRAMs (*Release 2.1 runs*, *DRC
windows*).

Build release 2.1 with ``make compact-2.1``, which needs no other release. ``make
compact-2.1-signoff`` and ``make compact-2.1-1450-signoff`` run its whole sign-off at each clock,
the first with its project checks, and need release 2.0's layout for the frozen check. ``make
check-release-2.1`` holds the rebuilt layout to the released DEF (sha256 ``af5c2fc5``). CI passed
in 21 minutes 11 seconds in a fresh clone of commit 62fb1df, which rebuilt the DEFs of releases
2.0 and 2.1 byte for byte.

``make handoff-1600-compact21`` wrote the 1.6 GHz set's layout, netlist, SPEF, SDC and Liberty
files on commit 62fb1df, and every SDC read-back passed, but its Liberty check stopped the set
before ``MANIFEST.txt``: the ring outputs (``ring_out_data``, ``ring_out_valid``) and
``scan_out[19]`` read up to 1.13 ps more hold slack in the TT and FF models than in flat timing,
against the check's 1.0 ps (release 2.0: at most 0.10 ps). The tree stage placed the ring clock's
root buffer ``clkbuf_0_ring_clk`` at (97.5, 47.5) um, about 68 um of M6 and M7 from the
``ring_clk`` pin at (119.1, 0), where release 2.0 had it beside the pin. The model carries that
whole net as one capacitance at the clock pin, which delays every ring arc in the model, the same
effect that the hand-off pads at long input nets. It pads inputs only, so the ring outputs stay
over the tolerance. A layout with the root buffer at its pin would close this. The 1.45 GHz set,
which follows the 1.6 GHz one, was not written. Release
2.0's sets stand for the compact slot's views until this is closed, and flat timing with the
netlist and SPEF covers the ring ports in the meantime.

.. figure:: decap_compact21.png
   :width: 560px
   :alt: Decap map of release 2.1

   Decaps of release 2.1 (red) beside the SRAMs (blue), with the clock trunk's buffers (yellow)
   and the other cells (grey), drawn by ``make GRADE=1600 SPARES=1 POWER=1 SRAM_CORNERS=1
   COMPACT=1 RESET_HANDSHAKE=1 image`` from the layout after the decap stage.


Release 2.0
===========

Release 2.0 is release 1.5's design laid out in a 2:1 outline at 70% starting utilization, in
place of the specification's 62%, for the slot of the codec cluster that takes a compact block
(*rANS latent decoder: block plan*, *Compact outline (release 2.0)*). It is the layout of commit
d03f3d0, signed off at 1.6 GHz and at 1.45 GHz from one layout: ``signoff run
signoff/rans_decoder_1600_compact.toml --release`` and ``signoff run
signoff/rans_decoder_1450_compact.toml --release`` both ended in SIGNOFF PASS with
``signoff/pending`` empty. The die is 264.60 x 132.30 um (35,006.6 um2), 11.5% smaller than
release 1.5's. Every target of the specification but the starting utilization is met, and so are
the compact limits (die area <= 35,500 um2, power <= 48.5 mW at 1.6 GHz and <= 44.7 mW at
1.45 GHz).

What changes against release 1.5:

* The outline is sized at 70% from the synthesized cells and the macros (69.8% after rounding to
  whole rows and sites). The macros keep release 1.5's arrangement, placed by query from the new
  core, and the pins keep release 1.5's edges, layers and order, moved along each edge in
  proportion (*rANS latent decoder: integration notes*, *Release 2.0*).
* The synthesis is release 1.5's, repeated from the same inputs, with the same netlist. No RTL or
  constraint changed; the constraints take a kept port reference register only when the layout
  flow names one.
* The tree stage keeps the port budgets' register for every later stage, the router and ECO
  stages widen their margins by its offset from the mean, and a pass after the router's hold
  repair removes hold buffers on paths short of setup (*Hold at the input ports*).
* The decaps are capped at 70% of the rows (1,731 um2, release 1.5: 3,159 um2), and the
  handshake inputs that enable clock gates get an SLVT port buffer.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure, sign-off
     - Release 1.5, 1.6 GHz
     - Release 2.0, 1.6 GHz
     - Release 2.0, 1.45 GHz
   * - Die area
     - 39,576 um2
     - 35,007 um2
     - the same
   * - Setup slack, func, SS / TT / FF
     - +3.7 / +70.3 / +104.8 ps
     - +9.5 / +75.3 / +105.3 ps
     - +74.2 / +139.9 / +170.0 ps
   * - Hold slack, func, SS / TT / FF
     - +21.4 / +14.5 / +8.5 ps
     - +23.2 / +15.7 / +8.3 ps
     - the same
   * - CDF SRAM address, setup at SS (project's count, est.)
     - +20.1 ps
     - +21.9 ps
     - +86.5 ps
   * - Stall to the SRAM pins, setup at SS (project's count, est.)
     - +24.7 ps
     - +68.8 ps
     - +133.4 ps
   * - Scan shift setup, SS
     - +399.9 ps
     - +430.1 ps
     - the same
   * - Power, workload run, TT (est.)
     - 47.55 mW
     - 47.54 mW
     - 43.82 mW
   * - Idle power, held for lack of parameters (project's count, est.)
     - 7.15 mW
     - 7.37 mW
     - not measured
   * - Static IR drop, worst rail (est.)
     - 0.68%
     - 0.78%
     - 0.71%
   * - Cells, synthesized / placed
     - 41,303 / 53,786
     - 41,303 / 53,285
     - the same
   * - SLVT share (project's count)
     - 22.7%
     - 20.8%
     - the same
   * - Clock insertion at SS, registers (project's count)
     - 252.7 to 287.6 ps
     - 252.5 to 281.9 ps
     - the same
   * - Clock skew at SS, registers / with SRAMs
     - 34.9 / 50.3 ps
     - 29.4 / 42.9 ps
     - the same
   * - Hold buffers, all / on input ports (project's count)
     - 3,458 / 949
     - 3,306 / 877
     - the same

The worst setup path at 1.6 GHz runs from ``latent_ready`` to the enable of a latent-packer clock
gate, whose clock pin arrives about 110 ps before the register that the port budget counts from.
The worst hold path at FF runs from a spare flop's scan output into the next flop of its chain.
The power equals release 1.5's within 0.01 mW at 1.6 GHz: the clock tree takes 0.24 mW more
and the logic 0.26 mW less.

DRC runs on sampled windows of 76 of the die's 378. The release run's draw and 25 further draws
(``make compact-drc-draws``), chosen before the draws, checked every one of the 378 windows with
no judged marker, the 80 windows that lie wholly over SRAMs among them (*Release 2.0 runs*, *DRC
windows*).

Release 2.0's open items are those of release 1.5 in *Open and estimated items* below, but for
the items there that name release 1.5's DRC windows, and with the five that it adds.

Build release 2.0 with ``make compact``, which needs no other release. ``make compact-signoff``
runs its whole sign-off at 1.6 GHz with its project checks at both clocks, and ``make
compact-1450-signoff`` its whole sign-off at 1.45 GHz. ``make handoff-1600-compact`` and ``make
handoff-1450-compact`` write its two hand-off sets, which passed their checks on commit 93747d9.
``make check-release-2.0`` holds the rebuilt layout to the released DEF (sha256 ``8ec0562a``).
CI, which runs release 2.0's flow beside releases 1.0, 1.1 and 1.5, took 25 minutes 42 seconds in
a fresh clone, and ``make signoff`` signed off all seven releases and rebuilt every released DEF
byte for byte in 161 minutes, both while other runs shared the machine (*Sign-off runs*, *Release
2.0*).

.. figure:: decap_compact.png
   :width: 560px
   :alt: Decap map of release 2.0

   Decaps of release 2.0 (red) beside the SRAMs (blue), with the clock trunk's buffers (yellow)
   and the other cells (grey), drawn by ``make GRADE=1600 SPARES=1 POWER=1 SRAM_CORNERS=1
   COMPACT=1 image`` from the layout after the decap stage.


Release 1.5
===========

Release 1.5 is release 1.4's design laid out again with its SRAMs timed at SS
and FF by derates that are scaled from the kit's own flops and buffers. It is
the layout of commit 8fd4fc0, and it is signed off at 1.6 GHz and at the
specification's 1.45 GHz from one layout: ``signoff run
signoff/rans_decoder_1600_sram_corners.toml --release`` and ``signoff run
signoff/rans_decoder_1450_sram_corners.toml --release`` both ended in SIGNOFF
PASS with ``signoff/pending`` empty. It has release 1.4's function, RTL,
testbench, outline and pins, and drops into the same place. Release 1.6
replaces it.

What changes against release 1.4:

* The SRAM derates at SS are 1.70 on the SRAM's delay and on its setup and
  hold, and at FF 0.63 on the early delay, in place of 10% at every corner
  (*rANS latent decoder: block plan*, *Corners and derates*). The constraints
  select them with ``SRAM_DERATES = kit``, a corner at a time, and the flow
  reads SRAM views scaled to each corner in its sessions of two corners.
* The block is synthesized under the SS row and laid out again with release
  1.4's floorplan, pins, grid and spare-cell plan. The flow repairs setup to
  10 ps, limits every SRAM input to 110 ps of slew, and moves the large clock
  buffers out of the rail ends beside the SRAMs, which halves the static IR
  drop (review finding RR11).
* No RTL changed: the flow's repair closed every SRAM path (*Release 1.5
  runs*).
* The hand-off writes the set of each clock, with one resolved SDC for each
  mode and corner.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure, sign-off
     - Release 1.4 (10% SRAM derates)
     - Release 1.5, 1.6 GHz
     - Release 1.5, 1.45 GHz
   * - Setup slack, func, SS / TT / FF
     - +6.5 / +74.0 / +105.0 ps
     - +3.7 / +70.3 / +104.8 ps
     - +68.3 / +135.0 / +169.4 ps
   * - Hold slack, func, SS / TT / FF
     - +21.6 / +15.0 / +7.7 ps
     - +21.4 / +14.5 / +8.5 ps
     - +21.4 / +14.5 / +8.5 ps
   * - CDF SRAM address, setup at SS (project's count, kit-scaled)
     - -17.2 ps
     - +20.1 ps
     - +84.7 ps
   * - Stall to the SRAM pins, setup at SS (project's count, kit-scaled)
     - +19.5 ps
     - +24.7 ps
     - +89.3 ps
   * - Scan shift setup, SS
     - +390.1 ps
     - +399.9 ps
     - +399.9 ps
   * - Power, workload run, TT
     - 47.27 mW
     - 47.55 mW
     - 43.82 mW
   * - Idle power, held for lack of parameters (project's count)
     - 7.17 mW
     - 7.15 mW
     - not measured
   * - Static IR drop, worst rail
     - 1.38%
     - 0.68%
     - 0.62%
   * - Cells, synthesized / placed
     - 41,708 / 50,039
     - 41,303 / 53,786
     - the same
   * - SLVT share (project's count)
     - 19.3%
     - 22.7%
     - the same
   * - Clock skew at SS, registers / with SRAMs
     - 34.3 / 49.7 ps
     - 34.9 / 50.3 ps
     - the same
   * - Stall worst slack, SS
     - +41.1 ps
     - +22.0 ps
     - +86.7 ps

Release 1.4's SRAM rows come from ``make sram-retime`` on its released
layout. Release 1.5 has 3,747 more placed cells than release 1.4 by the
flow's cell names (fill, decaps, taps and end caps left out): 3,651 more
rebuffering cells and 618 more remapped gates from setup repair, 258 more
slew buffers, 151 more hold buffers and 75 more spare and tie cells, against
996 fewer cells of the synthesized logic (``make hold-buffer-count``,
*Release 1.5 runs*, *Hold at the input ports*).

DRC runs on sampled windows of 87 of the die's 435. On release 1.5 the
release run's draw and 35 further draws (``make
grade-1600-sram-corners-drc-draws``), chosen before the draws, checked every
one of the 435 windows with no judged marker, the 42 windows that lie wholly
over SRAMs and carry routed wires among them (*Release 1.5 runs*, *DRC
windows*).

What is open or estimated in release 1.5 is listed in *Open and estimated
items* below.

Build release 1.5 with ``make grade-1600-sram-corners``, which first builds
releases 1.0 and 1.1 for the pins. ``make grade-1600-sram-corners-signoff``
runs its whole sign-off at 1.6 GHz with its project checks at both clocks,
and ``make grade-1450-sram-corners-signoff`` its whole sign-off at 1.45 GHz.
``make handoff-1600-sram-corners`` and ``make handoff-1450-sram-corners``
write its two hand-off sets. ``make signoff`` signs off all six, release 1.5
at both clocks, and ``make check-release-1.4`` holds the rebuilt release 1.4
to its released DEF. CI took 23 minutes 37 seconds and ``make signoff`` 125
minutes in fresh clones of commit 8fd4fc0, with DRC draws sharing the machine
(*Sign-off runs*, *Release 1.5*).

.. figure:: decap_1600_sram_corners.png
   :width: 560px
   :alt: Decap map of release 1.5

   Decaps of release 1.5 (red) beside the SRAMs (blue), with the clock
   trunk's buffers (yellow) and the other cells (grey), drawn by ``make
   GRADE=1600 SPARES=1 POWER=1 SRAM_CORNERS=1 image`` from the layout after
   the decap stage. *rANS latent decoder: integration notes*, *Release 1.5*,
   shows the map of its spare islands, and the layout picture is on the
   block's front page.


Release 1.4
===========

Release 1.4 is release 1.3 with each SRAM's clock behind a clock gate,
enabled only in the cycles in which that macro is read or written. It is the
layout of commit 3b38117. It has release 1.3's function, testbench, limits,
outline and pins, and drops into the same place. Its whole sign-off run,
``signoff run signoff/rans_decoder_1600_power.toml --release``, ended in
SIGNOFF PASS with ``signoff/pending`` empty.

What changes against release 1.3:

* Each CDF SRAM is clocked only for a commit's write or for a symbol step's
  read, and each stream buffer only for a write or a read at a new address,
  through a clock gate (ICG with test enable) in its wrapper. The change is
  ``eco/sram_clock_gates.patch``, which make applies after the release 1.1
  patch to a copy of the RTL (*rANS latent decoder: block plan*, *Gated SRAM
  clocks (release 1.4)*).
* Power on the workload run falls from 87.13 mW to 47.27 mW, and with the
  block held for lack of parameters from 50.30 mW to 7.17 mW (``make
  idle-power``, the specification's assumed SRAM power left out).
* The block is synthesized again and laid out with release 1.3's scripts and
  settings, with three changes to where the spare islands go: input ports
  count as logic, the common kinds stand within 14 um, and each channel
  between two CDF SRAMs has an island at the core edge (*Release 1.4 runs*).
* Directed tests of the gates' hazards (``make sram-gates``) run as an extra
  bench of the release's sign-off, and each was seen to fail on a copy of the
  RTL without its fix (``make sram-gates-broken``).
* The hand-off's Liberty views are timed against the flat routed timing of
  their ports, and padded where they would read more slack (review finding
  RR8). The DRC draws go to the windows of the SRAM clock gates first, then
  the spare islands and the clock trunk (RR9).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure, sign-off
     - Release 1.3
     - Release 1.4
   * - Setup slack, func, SS / TT / FF
     - +10.8 / +71.9 / +105.4 ps
     - +6.5 / +74.0 / +105.0 ps
   * - Hold slack, func, SS / TT / FF
     - +18.8 / +10.6 / +6.4 ps
     - +21.6 / +15.0 / +7.7 ps
   * - Scan shift setup, SS
     - +409.5 ps
     - +390.1 ps
   * - Power, workload run, TT
     - 87.13 mW
     - 47.27 mW
   * - SRAMs in that power (assumed part 30.90 mW)
     - 75.28 mW
     - 35.42 mW
   * - Idle power, held for lack of parameters (project's count)
     - 50.30 mW
     - 7.17 mW
   * - Clock power, leakage, TT
     - 5.79 mW, 1.43 mW
     - 5.66 mW, 1.46 mW
   * - Static IR drop, worst rail
     - 1.29%
     - 1.38%
   * - Cells, synthesized / placed
     - 41,210 / 48,730
     - 41,708 / 50,039
   * - SLVT share (project's count)
     - 15.2%
     - 19.3%
   * - Clock skew at SS, registers / with SRAMs
     - 30.2 / 51.7 ps
     - 34.3 / 49.7 ps
   * - Stall worst slack, SS
     - +29.3 ps
     - +41.1 ps

Open or estimated in release 1.4:

* Paths through the SRAMs, the power and the IR drop rest on the kit's
  typical-only SRAM views and are estimates. The SRAMs are black boxes in DRC
  and LVS.
* DRC runs on sampled windows. The release run's draw and 28 further draws,
  the windows of the SRAM clock gates first, then the spare islands and the
  clock trunk, checked every window outside the SRAMs (396 of 435 in all) with
  no judged marker. Window c16r6, over stream buffer 1 and under the trunk's
  M6 and M7 wires, was drawn by no run.
* A mutant of a gate enable that only opens a gate too often changes no
  output, so the sign-off's testbench cannot catch it. The directed top that
  watches the SRAM clock pins catches each such change that was tried, but
  it is not a sign-off bench.
* A metal-only fix is still planned, not tried, and the same two mutants as
  in the earlier releases survive. There is no metal fill, and a ring write
  answered 0x01 can still be lost to a reset that begins within its
  handshake.

Build release 1.4 with ``make grade-1600-power``, which first builds releases
1.0 and 1.1 for the pins. ``make signoff`` signs off all five, and ``make
check-release-1.3`` holds the rebuilt release 1.3 to its released DEF.

.. figure:: layout_1600_power.png
   :width: 600px
   :alt: Routed layout of release 1.4

   Routed layout of release 1.4, drawn by ``make GRADE=1600 SPARES=1 POWER=1
   image`` from its routed DEF.

.. figure:: spare_islands_power.png
   :width: 560px
   :alt: Spare islands of release 1.4

   Spare islands of release 1.4 on its placed logic (grey) and SRAMs
   (blue), drawn by the same command: full islands in magenta, those with a
   flop on the ring clock in cyan, small islands in green and the clock
   trunk's buffers in yellow.

SRAM timing under the kit's scaling. Timed with the SRAM derates that release
1.5 derives from the kit's own cells (*rANS latent decoder: block plan*,
*Corners and derates*), on its released layout and sign-off parasitics,
release 1.4 misses setup at SS on the CDF SRAM address by 17.2 ps (+12.8 ps
under the 10%), and keeps +4.0 ps on the stream buffer address and +19.5 ps on
the stall to the SRAM pins. Hold holds, the least +13.5 ps at FF. Its
write-data nets reach 430 ps of slew at SS, past the SRAM tables' last point,
so their timing is extrapolated. Take release 1.6 in its place.


Release 1.3
===========

Release 1.3 is release 1.2, the 1.6 GHz grade, with spare cells in its base
layers, so that a logic fix found after the base layers are made can be made
in the metal layers alone. It is the layout of commit 16dce63. It has
release 1.2's function, RTL, testbench, limits, outline and pins, and drops
into the same place. Its whole sign-off run,
``signoff run signoff/rans_decoder_1600_spares.toml --release``, ended in
SIGNOFF PASS with ``signoff/pending`` empty.

What changes against release 1.2:

* 890 spare cells and 122 tie-low cells stand in 105 islands (40 full, 65
  small) on a 28 um grid over the logic: SLVT inverters, NAND2, NOR2, AOI22,
  OAI22 and AO22 (the multiplexer), LVT buffers and tie-high cells, and 42 LVT
  scan flops on the clock tree, two of them on ``ring_clk`` beside the ring
  node. Every logic cell has a spare of each kind within 31.3 um, and an
  inverter, NAND2, NOR2, AOI22 and OAI22 within 16.3 um (*rANS latent decoder:
  block plan*, *Spare cells (release 1.3)*). Every spare input is tied low in
  its island, every combinational spare output is unloaded, and the spare
  flops are stitched into the 20 scan chains.
* The layout is new from placement on, from release 1.2's synthesis and
  scan-inserted floorplan. The sign-off's frozen check holds the outline, pin
  sides, pin positions and pin order against release 1.2's routed DEF.
* ``make spare-report`` counts the spares by kind and region, checks their
  ties, loads and reach against the plan, and writes the spare list that the
  hand-off carries (``spare_cells.csv``).
* The functional constraints are one file for both clock periods (review
  finding RR7), and the hand-off's resolved SDC counts every port budget from
  a register that reads no more slack than the sign-off's reference at any
  corner, with the Liberty views written from it (RR6). The views of releases
  1.1 and 1.2 are renewed the same way.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure, sign-off
     - Release 1.2
     - Release 1.3
   * - Setup slack, func, SS / TT / FF
     - +6.3 / +72.5 / +104.5 ps
     - +10.8 / +71.9 / +105.4 ps
   * - Hold slack, func, SS / TT / FF
     - +13.3 / +12.6 / +7.1 ps
     - +18.8 / +10.6 / +6.4 ps
   * - Scan shift setup, SS
     - +389.8 ps
     - +409.5 ps
   * - Power, workload run, TT
     - 87.06 mW
     - 87.13 mW
   * - Clock power, leakage, TT
     - 5.55 mW, 1.48 mW
     - 5.79 mW, 1.43 mW
   * - Spare cells' own power, TT (project's count)
     - none
     - 0.099 mW, 92.7 uW of it in the spare flops' clocks, leakage 6.4 uW
   * - Static IR drop, VDD / VSS
     - 1.55% / 1.54%
     - 1.29% / 1.23%
   * - Cells, synthesized / placed
     - 41,210 / 48,695
     - 41,210 / 48,730
   * - SLVT share (project's count)
     - 22.5%
     - 15.2%
   * - Clock skew at SS, registers / with SRAMs
     - 27.5 / 53.9 ps
     - 30.2 / 51.7 ps
   * - Stall worst slack, SS
     - +34.9 ps
     - +29.3 ps

Open or estimated in release 1.3:

* Paths through the SRAMs, the power and the IR drop rest on the kit's
  typical-only SRAM views and are estimates. The SRAMs are black boxes in DRC
  and LVS.
* DRC runs on sampled windows. The whole run's draw and 23 further draws
  checked 379 of the 435 windows with no judged marker, 130 of the 131 with
  spare cells and 37 of the 38 on the clock trunk among them. Eight windows
  outside the SRAMs were drawn by no run (one on the trunk, one with spare
  cells), since the sign-off chooses each draw's windows (*Release 1.3
  runs*).
* A metal-only fix is planned, not yet tried on this layout: no fix stage and
  no configuration for one exist. A fix through a spare costs about 30 ps plus
  1.8 ps for each um of detour, which 97.5% of the endpoints can take within
  the plan's distances.
* The hand-off's timing record is taken by the router's timer, which reads
  release 1.1's worst hold path 0.023 ps above the sign-off. The check of the
  resolved SDC allows 0.05 ps for that. The Liberty views are written from the
  checked SDC but are not themselves timed against the sign-off.
* The same two mutants as in releases 1.1 and 1.2 survive, and the project's
  proofs show both equal to the real lane at its outputs. There is no metal
  fill, and a ring write answered 0x01 can still be lost to a reset that
  begins within its handshake.

Build release 1.3 with ``make grade-1600-spares``, which first builds releases
1.0, 1.1 and 1.2. ``make signoff`` signs off all four, and
``make check-release-1.2`` holds the rebuilt grade to release 1.2's DEF.

.. figure:: layout_1600_spares.png
   :width: 600px
   :alt: Routed layout of release 1.3

   Routed layout of release 1.3, drawn by ``make GRADE=1600 SPARES=1 image``
   from its routed DEF.

.. figure:: spare_islands.png
   :width: 560px
   :alt: Spare islands of release 1.3

   Spare islands of release 1.3, drawn by the same command in the colours of
   release 1.4's map.

SRAM timing under the kit's scaling. Under release 1.5's SRAM derates,
release 1.3 misses setup at SS on the CDF SRAM address by 16.8 ps, and keeps
+15.6 ps on the stream buffer enable. Hold holds, the least +12.2 ps at FF.
Take release 1.6 in its place.


Release 1.2
===========

Release 1.2 is the 1.6 GHz grade of release 1.1, the layout of commit
5e6b82a. It has release 1.1's function, RTL and testbench, and closes
at 625 ps at SS in release 1.1's outline and pins, so that it drops into the
same place of the codec cluster. Every other limit of the specification
stands as written, with the SRAM power assumed for the IR drop scaled by
1.6 / 1.45. The grade's whole sign-off run,
``signoff run signoff/rans_decoder_1600.toml --release``, ended in SIGNOFF PASS
with ``signoff/pending`` empty.

What changes against release 1.1:

* The block is laid out anew from synthesis at 625 ps (41,210 cells). Macro
  places, the power grid and the clock tree are built as in release 1.1; cell
  sizes, Vt and placement are the grade's own. No RTL change was needed.
* The outline, pin sides, pin positions, pin layers and pin order are release
  1.1's, which the sign-off's frozen check holds against release 1.1's routed
  DEF.
* SLVT cells are 22.5% of the placed cells (release 1.1: 13.3%), chosen path
  by path by synthesis and timing repair.
* The design repair of the flow also times the scan enable tree, whose slew
  the sign-off found over the limit in the first runs.
* DRC: the whole run's draw and seventeen further draws checked all 357
  windows outside the SRAMs with no marker (review finding RR4). The shift
  slack move of release 1.1 is traced to the choice of the port budgets'
  reference register (RR5).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure, sign-off
     - Release 1.1
     - Release 1.2
   * - Clock at SS
     - 689.65 ps
     - 625 ps
   * - Setup slack, func, SS / TT / FF
     - +19.9 / +111.6 / +153.5 ps
     - +6.3 / +72.5 / +104.5 ps
   * - Hold slack, func, SS / TT / FF
     - +16.1 / +9.7 / +4.3 ps
     - +13.3 / +12.6 / +7.1 ps
   * - Power, workload run, TT
     - 79.3 mW (SRAMs 68.3)
     - 87.1 mW (SRAMs 75.3)
   * - Leakage, TT
     - 1.42 mW
     - 1.48 mW
   * - Static IR drop, VDD / VSS
     - 1.42% / 1.01%
     - 1.55% / 1.54%
   * - Cells, synthesized / placed
     - 42,119 / 49,217
     - 41,210 / 48,695
   * - SLVT share (project's count)
     - 13.3%
     - 22.5%
   * - Latents per cycle, workload run
     - 8
     - 8

Open or estimated in release 1.2:

* Paths through the SRAMs, the power and the IR drop rest on the kit's
  typical-only SRAM views and are estimates. The SRAMs are black boxes in DRC
  and LVS.
* The setup slack at SS is +6.3 ps, on a port path from ``latent_ready``.
* As released, the hand-off timing models read up to 3.3 ps more slack at SS
  than the sign-off, because their resolved SDC counted the port budgets from
  another register of the mean clock arrival. ``make handoff`` from release
  1.3's commit writes them anew without that fault (RR6).
* The decaps' capacitance was measured on release 1.1 only.
* The same two mutants as in release 1.1 survive, and the project's proofs
  show both equal to the real lane at its outputs.
* There is no metal fill, and a ring write answered 0x01 can still be lost to
  a reset that begins within its handshake, as in release 1.1.

Build release 1.2 with ``make grade-1600``, which first builds releases 1.0
and 1.1, since the grade takes its pins from release 1.1's DEF. ``make
signoff`` signs off all three. Releases 1.0 and 1.1 rebuild from the same
commit to their released DEFs (``make check-release-1.0`` and ``make
check-release-1.1``).

.. figure:: layout_1600.png
   :width: 600px
   :alt: Routed layout of release 1.2

   Routed layout of release 1.2, drawn by ``make GRADE=1600 image`` from its
   routed DEF.

SRAM timing under the kit's scaling. Under release 1.5's SRAM derates,
release 1.2 misses setup at SS on the CDF SRAM address by 10.8 ps and on a
stream buffer enable by 0.8 ps. Hold holds, the least +13.5 ps at FF. Take
release 1.5 in its place.


Release 1.1
===========

Release 1.1 is the layout of commit 9f69d4d. It is release 1.0 with one
functional change of the configuration ring, made as an ECO on release 1.0's
routed database: a write or commit that the ring answers 0x01 is always
performed, also when more bytes follow its answer byte, and a packet sent with
no idle cycle after another comes back unanswered (*rANS latent decoder: ports
and registers*, Ring, *Packet length*). In release 1.0 such a write or commit
was answered 0x01 and dropped. The whole sign-off run of the ECO layout,
``signoff run signoff/rans_decoder_eco.toml --release``, ended in SIGNOFF PASS
with ``signoff/pending`` empty.

What changes against release 1.0:

* ``ring_node`` raises its request in the cycle after every accepted answer
  byte (``eco/rtl.patch``). The bench adds the 24 cases of the packet length
  table (``eco/tb.patch``), and the seven in which the releases differ fail on
  the release 1.0 RTL.
* The layout adds 4 gates and removes 2 in the ring node, and routes 16 nets
  again. No other cell is added, removed, resized or moved, and ports, pins,
  outline and the clock tree are unchanged, which the sign-off's frozen check
  holds against release 1.0's routed DEF.
* Every figure of the table below is as in release 1.0, but the cell counts
  and the worst shift setup, 0.9 ps lower.
* The hand-off SPEF is the sign-off's own extraction, and the timing models
  are written from it (review finding RR1). The timing views are renewed; the
  LEF, pins and outline are unchanged.
* The decaps' capacitance is given (review finding RR3), and DRC draws on the
  ECO layout reach every window that the ECO touched (RR2).

Build release 1.1 with ``make eco-gds eco-layout``, which first builds release
1.0 if it is not built, and sign both off with ``make signoff``. Release 1.0
still rebuilds from the same commit with ``make gds views``, to the DEF of its
release run (``make check-release-1.0``).

.. figure:: eco.png
   :width: 350px
   :alt: Area of the release 1.1 ECO

   The ECO's area of release 1.1 (x 115 to 165 um, y 0 to 75 um), drawn by
   ``make eco-image``. The nets that release 1.1 routed again (yellow) run in
   the hub column between the two stream buffers, from the ring node's
   request flop down to the ring pins on the south edge.

SRAM timing under the kit's scaling. Under release 1.5's SRAM derates,
release 1.1 misses setup at SS on the CDF SRAM address by 12.4 ps at
1.45 GHz. Hold holds, the least +17.6 ps at FF. Its write-data nets reach
419 ps of slew at SS, past the SRAM tables' last point. At 1.45 GHz take
release 1.5, which is signed off at that clock too.


Release 1.0
===========

Release 1.0 is the layout that ``make`` builds from commit 42338cd. The
whole sign-off run of that layout, ``signoff run
signoff/rans_decoder.toml --release``, ended in SIGNOFF PASS with
``signoff/pending`` empty, and ``make signoff`` in a fresh clone of the same
commit rebuilt the layout from nothing and passed again with every figure
equal to the recorded one. Later commits leave ``rtl/`` as it is and add
the later releases beside release 1.0, which still rebuilds to the DEF of its
release run (``make check-release-1.0``).

The release holds:

* the RTL of every unit at full size, ``LANES`` = 8, with the project's SRAM
  simulation models,
* the self-checking testbench (12 runs) and the bit-exact reference model,
* the constraints of the functional and the scan shift mode,
* the layout flow from synthesis to GDS and the hand-off views
  (``make handoff``), listed with their targets in *rANS latent decoder:
  integration notes*,
* the sign-off configuration with the locked limits,
* the project's own checks (floorplan and scan, layout gate, clock, stall
  and Vt reports, four-state reset check, scan shift with the CDF write check,
  equivalence, mutant proofs, decap leakage, DRC draws).

SRAM timing under the kit's scaling. Release 1.0's SRAM paths read as release
1.1's: setup at SS on the CDF SRAM address misses by 12.4 ps under release
1.5's SRAM derates.

.. figure:: layout.png
   :width: 600px
   :alt: Routed layout of release 1.0

   Routed layout of release 1.0, which release 1.1 shares at this scale,
   drawn by ``make image`` with the macros and the clock tree alone.

.. figure:: decap.png
   :width: 560px
   :alt: Decap map of release 1.0

   Decaps of release 1.0 (red), SRAMs (blue) and the clock trunk's buffers
   (yellow), drawn by ``make image``.


Targets and measured figures
============================

Every figure comes from the release sign-off run of release 1.1, recorded in
``runs/signoff.csv`` beside release 1.0's, or, where marked, from the
project's own checks on the release 1.0 layout, where the ECO changed no
cell that they report. Where the two releases differ, both are given.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Target
     - Limit
     - Measured
   * - Clock at SS (0.63 V, 100 C)
     - 689.65 ps (1.45 GHz)
     - met
   * - Setup slack, ``func``, SS
     - 0 or more
     - +19.9 ps
   * - Hold slack, ``func``, FF
     - 0 or more
     - +4.3 ps
   * - Scan shift setup and hold
     - 0 or more
     - +401.9 ps and +4.3 ps (1.0: +402.8 ps)
   * - Clock insertion delay, SS
     - 380 ps at most
     - 250.0 to 279.4 ps (own clock report)
   * - Clock skew
     - 60 ps at most
     - 27.2 ps
   * - Clock-pin slew at TT
     - 60 ps at most
     - 38.9 ps
   * - 13.3% share of cells
     - 28% at most
     - 13.3% (own Vt report)
   * - Static 1.42% on VDD, 1.01% on VSS drop per rail
     - 3% at most
     - 1.42% on VDD, 1.01% on VSS
   * - Die area
     - 39,580 um2 at most
     - 39,576 um2 (281.34 x 140.67 um)
   * - Sustained throughput
     - 8 latents a cycle
     - 8.00 (run ``workload``)
   * - Stall paths
     - no negative slack
     - +37.6 ps at SS, +330.6 ps at FF (own stall report)
   * - Power, sustained workload, ``func``, TT
     - none
     - 79.3 mW, of which the SRAMs 68.3 mW and leakage 1.4 mW
   * - Size
     - 42,155 cells planned at the first synthesis (the specification's estimate: about 80,000 placed; ceiling 85,000)
     - 1.1: 42,119 synthesized, 49,217 placed; 1.0: 42,123 and 49,215
   * - ECO, cells added and nets rerouted
     - 4 and 16 at most (goals of the patch)
     - 4 added (2 removed), 16 nets


Open and estimated items
========================

The items below stand for releases 2.1 and 1.6, the releases to take, which
have the same RTL. The first ones hold for release 1.6 alone, then those for
release 2.1, then those for both and for releases 2.0 and 2.1, and the items
that hold only for earlier releases follow the common ones.

* Release 1.6's worst setup at 1.6 GHz is +6.9 ps, on a CDF SRAM address
  through the scaled SRAM timing, and its ``latent_ready`` paths keep +5 to
  +10 ps. Those paths close only with the synthesis budget of
  ``latent_ready`` and the enable split, which no other release has, and a
  new layout can move them either side of zero as release 2.1's did.
* The synthesis budget of ``latent_ready`` is written as 466 ps, the
  functional budget (345 ps) plus synthesis's tree estimate for this netlist
  (121 ps). A change of either needs the file changed by hand. The enable
  split handles the clock gates that ``latent_ready`` reaches, and leaves the
  port's paths into registers to the repairs.
* Release 1.6's hold at FF is +5.2 ps, against release 1.5's +8.5 ps, on a
  ``stream_tdata`` input into the stream input's entry register.
* DRC runs on sampled windows. On release 1.6 the release run's draw and 35
  further draws (``make grade-1600-handshake-drc-draws``, release 1.5's
  seeds) checked 425 of the 435 windows with no judged marker. Eight windows
  in the logic (c0r8, c1r0, c1r9, c7r6, c11r7, c16r3, c21r9, c22r1) and two
  wholly over SRAMs (c20r1, c21r13) were not reached (*Release 1.6 runs*,
  *DRC windows*).
* Release 2.1's worst setup at 1.6 GHz is +1.3 ps, on ``latent_ready`` paths
  into the latent packer. It is met, but a change of placement can move it
  either side of zero, as release 2.1's own first layout showed (-9.1 ps on
  the head gate before its ECO stage). The ECO stage checks the cells it
  expects on the routed layout and stops when they differ, so a layout with
  another structure needs its own fix.
* A write or commit answered 0x01 is still lost when a ring reset and a core
  reset meet: the ring reset clears the request at most one ring cycle after
  it takes effect, and a core in reset before then may not have taken it
  (review finding RH2). The master that asserts the ring reset sends it
  again. No test covers this case.
* When both resets are asserted, ``ring_rst_n`` must be asserted at least
  four ring periods before ``rst_n`` is released, or the core can perform
  whatever the ring's request flop held at power-up or after a shift (RH3).
  The benches assert both together and no test breaks the order.
* A read of STATUS while its bits change can return a mix of old and new
  bits for one ring cycle (RH4), which the specification lists. A write to
  CONTROL or ``FRAME_SYMBOLS`` answered around a core reset can leave its
  value or the reset value (RH1), so the master writes both again after
  every core reset.
* Releases 1.5 and 2.0 keep the faults that releases 2.1 and 1.6 mend: a
  write or commit answered in the first two ring cycles of a core reset is
  lost, and the RTL's checks fire in scan shift (simulation only). Take
  release 1.6 in place of release 1.5 and release 2.1 in place of release
  2.0.
* Releases 2.0 and 2.1 start at 70% utilization (69.8% after rounding), not
  at the specification's 62% (*Clocks, modes, floorplan*). That is the
  derivative's purpose, and its locked limits state it. Every other target
  of the specification is met.
* The router's hold repair still overshoots by whole buffers. Release 2.1
  ends with 4,236 hold buffers, 1,051 of them on input ports, against
  release 2.0's 3,306 and 877 (``make compact-2.1-hold-buffers``). Keeping
  the port budgets' register took release 2.0's input ports from 949 hold
  buffers to 877,
  but the router's stage adds about 1,540 hold buffers, and the trim after it
  reaches only paths under 30 ps of setup (4 buffers). The second cause of
  review finding RR16 stays open (*Release 2.0 runs*, *Hold at the input
  ports*).
* The register that the flow keeps for the port budgets is not the
  sign-off's. In release 2.0 it arrives 3.9 ps before the registers' mean at
  SS and 2.4 ps before it at FF, and the sign-off counts from the register
  nearest the mean at each corner. The flow adds those offsets to its setup
  margin, so the flow's port slacks are the sign-off's within them. In
  release 2.1 the flow's register arrives 7.5 ps before the sign-off's at SS,
  and the flow read the ``latent_ready`` paths about 5 ps better than the
  sign-off.
* DRC runs on sampled windows. On release 2.1 the release run's draw and
  25 further draws (``make compact-2.1-drc-draws``) checked 372 of the 378
  windows with no judged marker, and six were not reached, four of them
  wholly over SRAMs. On release 2.0
  the release run's draw and 25 further draws (``make compact-drc-draws``),
  chosen before the draws, checked all 378 windows with no judged marker,
  the 80 that lie wholly over SRAMs among them. The check sees the wires routed over an SRAM and its LEF
  pins, not the SRAM's own layout.
* The SRAM derivation's box of data slews was widened from 4 ps to 3.5 ps,
  since release 2.0's CDF address pins reach 3.72 ps at FF. Both edges lie
  below the kit's first table point (5 ps) and clamp to it, so every derate
  stayed as it was.

* The SRAMs have typical timing views only. Release 1.5 scales them to SS and
  FF through the kit's flops and buffers, which stand in for the SRAM's
  periphery, so every slack through an SRAM stays an estimate, and so do the
  SRAMs' power and the static IR drop. The scaling leaves the SRAM's output
  transition at its typical value (*rANS latent decoder: block plan*, *SRAM
  timing at the corners (release 1.5)*).
* Releases 1.0 to 1.4 keep their constraints and their released layouts.
  Under the scaled SRAM timing each misses setup at SS on the CDF SRAM
  address (the note on SRAM timing in each release's section), release 1.1
  at 1.45 GHz by 12.4 ps and releases 1.2 to 1.4 at 1.6 GHz by 10.8 to
  17.2 ps, so take release 1.6 at either clock.
* The kit has no layout for the SRAMs. The GDS holds them as empty cells, and
  DRC and LVS take them as black boxes at their LEF pins.
* DRC runs on sampled windows. On release 1.5 the release run's draw and 35
  further draws (``make grade-1600-sram-corners-drc-draws``), chosen before
  the draws, checked all 435 windows with no judged marker. The 42 windows
  that lie wholly over SRAMs were reached by the last eleven draws. The check
  sees the wires routed over an SRAM and its LEF pins, not the SRAM's own
  layout. The windows that no draw checked on the earlier releases are given
  below and in each release's section.
* Release 1.5's worst setup at 1.6 GHz (+3.7 ps) is on the parameter input
  ports, through hold buffers that the router stage's repair added. At
  sign-off ``param_data[54]`` keeps +34.7 ps of hold at FF, against the
  flow's 5 ps margin. That stage counts the port budgets from a register that
  it chooses before any parasitics exist, which reads the ports' hold at FF
  about 10 ps tighter than the sign-off does, and its hold repair overshoots
  by whole buffers. Timing both corners in one session is not the cause, and
  the sign-off times the ports against the hold that the constraints state.
  The ``latent_ready`` paths at +5.0 ps carry no hold buffers and are bound by
  the latent packer's clock gates. The next layout keeps the tree stage's
  register and removes surplus hold buffers after the router's repair
  (*rANS latent decoder: block plan*, *Hold at the input ports*, and *Release
  1.5 runs*, *Hold at the input ports*).
* A mutant of an SRAM gate enable that only opens a gate too often changes no
  output, so the sign-off's testbench and its extra bench of directed tests
  cannot catch it, and the sign-off does not try survivors on a design of
  this size. The directed top ``sram_clock_tb``, which watches the SRAM clock
  pins, caught every such change that was tried (``make
  sram-gates-broken``), but it is not a sign-off bench.
* Two mutants survive the sign-off's own draw (the Booth sign term of lane 6,
  the midpoint gate enable of lane 3), because its proofs of them end
  undecided on the whole design. ``make mutant-proofs`` proves both
  equal to the real lane at its outputs (*Mutant survivors of the first whole
  sign-off*). The same two survive in releases 1.1 to 1.5.
* The hand-off's Liberty views read up to 9.5 ps too much hold slack at input
  ports with long nets as written, because a model pin lumps its whole net.
  The hand-off pads those checks and stops if any port then reads more than
  1.0 ps more slack than flat timing (*rANS latent decoder: integration
  notes*, *Timing views against flat timing*). The chip must apply the
  block's cell-delay derates to the models' arcs, and time the block's SRAMs
  a corner at a time with the corner's derates.
* The hand-off's resolved SDC is checked in the router's timer, which reads
  release 1.1's worst hold path 0.023 ps and release 1.5's worst hold path at
  SS 0.052 ps above the sign-off, both between two registers. The check
  allows 0.1 ps. Release 1.5's files count their port budgets from registers
  at least 0.25 ps past the sign-off's reference, so they read a few tenths
  of a ps less slack than the sign-off at the ports.
* A metal-only fix through the spares is planned (*rANS latent decoder: block
  plan*, *Spare cells (release 1.3)*) but has not been tried on the layout,
  because the project has no fix stage or configuration for one yet. A fix
  through one spare costs about 30 ps plus 1.8 ps for each um of detour, and
  97.5% of release 1.2's endpoints had the slack for the plan's distances.
* The power figures are the sign-off's, on the activity of the bench's
  ``workload`` run at each clock. They leave out glitches, and they leave out
  the decaps' leakage because the kit's Liberty has no decaps. Most of the
  workload run is the table load over the ring, during which the lanes are
  idle.
* The decaps hold 36.6 pF at TT by the kit's transistor models in release 1.1
  (``make decap-capacitance``). Those models read an inverter's input 1.9
  times below the kit's Liberty, so the figure is likely low by up to that
  factor. The decaps of releases 1.2 to 1.5 were not measured.
* In releases up to 2.0 a ring write or commit answered 0x01 can be lost to
  a ring or core reset that begins within its handshake, or to a core reset
  that begins up to two ring cycles before its answer byte. Releases 2.1 and
  1.6 leave only the case of both resets above.
* The clock trunk uses a double-spacing rule. The plan asked for double
  width, which ASAP7's M6 and M7 do not allow (no width between 32 and
  160 nm).
* There is no metal fill.
* The joint reset from a random start at time 0 runs in the four-state
  simulator only. The sign-off's bench runs start the block from a random
  state with the ring reset alone, then with the core reset alone.
* The block has fewer cells than the specification's estimate of about 80,000
  placed cells. ``LANES`` is at its maximum of 8, and no logic was added to
  reach a size.

Items of the earlier releases:

* Releases 1.0 to 1.4 time the SRAMs with a 10% derate at every corner, so in
  them every slack through an SRAM, the SRAMs' power and the static drop
  (1.42% on VDD and 1.01% on VSS in release 1.1) are estimates.
* On release 1.0, twelve draws checked 280 of the die's 435 DRC windows with
  no marker. 155 were not checked, 60 of them wholly inside an SRAM
  (*Layout review of the signed-off block*, a record of the project's runs).
  On release 1.1, seven draws checked every window that holds an ECO cell or
  a wire routed again, with no marker. Over both releases 309 windows were
  checked and 126 were not, 53 of them wholly inside an SRAM and 73 not
  (*Release 1.1 functional ECO*). On release 1.3 eight windows outside the
  SRAMs were drawn by no run (*Release 1.3 runs*). Release 1.4's section
  names the window that no run drew on it.
* The decaps' leakage of releases 1.0 and 1.1, which no power figure holds,
  is 0.15 uW at TT by the project's estimate from the transistor models.
* The hand-off SPEF of release 1.1 is the sign-off's extraction. Its timing
  models are written by the router's timer, which reads setup up to 2.4 ps
  below the sign-off. Release 1.0's SPEF came from the router's extractor.
* Release 1.0's ring node answers a too-long packet as accepted before it
  knows the length and then drops it. Release 1.1 performs it.
