=========================================
rANS latent decoder: integration notes
=========================================

The ``rans_decoder`` block is a hard macro of one flat level on ASAP7, with
49,217 placed cells in release 1.1 (fill, taps and decaps left out) and ten
SRAMs. The chip
places four of them, one for each codec pipeline, on one configuration ring.
These notes tell you what you receive and what the chip must provide around
each copy. The ports and registers are specified in *rANS latent decoder:
ports and registers*, and the floorplan, clock and budgets in *rANS latent
decoder: block plan*. Each release section gives what changed in that
release and its own figures. Releases 2.0 and 2.1 have an outline of their
own, and the sections from *Outline and pins* on give the outline of the
specification. The sections after them give release 1.1's
figures, from its release sign-off run on commit 9f69d4d or from the
project's own checks on the release 1.0 layout where the ECO changed no cell
that they report, unless a section names another release.


Release 1.6
===========

Release 1.6 replaces release 1.5 in the outline of the specification. It has release 1.5's
outline, ports, pin positions, pin layers and SRAM places, which the sign-off holds against
release 1.5's routed DEF, so it drops into release 1.5's place. Its RTL is release 2.1's, and the
layout inside is new. One layout is signed off at 1.6 GHz and at 1.45 GHz.

* The ring and the resets behave as in release 2.1 (section *Release 2.1*). After every core reset
  you write ``FRAME_SYMBOLS`` and CONTROL again, and when you assert both resets you assert
  ``ring_rst_n`` at least four ring periods before you release ``rst_n``.
* Replace the netlist, DEF, GDS, SPEF, SDC, Liberty, LEF, stall report and spare list with release
  1.6's. ``make handoff-1600-handshake`` and ``make handoff-1450-handshake`` write the set of each
  clock, under ``build/handoff-1600-handshake`` and ``build/handoff-1450-handshake``. The SRAM
  derates, the constraints by mode and corner and the Liberty models are as in release 1.5.
* The chains hold 669 flops (chains 0 to 17), 661 (chain 18) and 73 (chain 19), 12,776 in all,
  in a new order. Take the chain definition from release 1.6's ``rans_decoder_scan_chains.txt``.
* The spare list holds 1,179 spare and tie cells in 127 islands.

.. figure:: spare_islands_handshake.png
   :width: 560px
   :alt: Spare islands of release 1.6

   Spare islands of release 1.6 on its placed logic (grey) and SRAMs (blue), drawn by ``make
   GRADE=1600 SPARES=1 POWER=1 SRAM_CORNERS=1 RESET_HANDSHAKE=1 image`` from its routed DEF.


Release 2.1
===========

Release 2.1 replaces release 2.0 in the compact slot. It has release 2.0's outline, ports, pin
positions, pin layers and SRAM places, which the sign-off holds against release 2.0's routed DEF,
so it drops into release 2.0's place. Its RTL differs in the reset handshake of the ring and in
simulation code alone (*rANS latent decoder: block plan*, *Reset handshake and scan checks
(release 2.1)*), and the layout inside is new. One layout is signed off at 1.6 GHz and at 1.45
GHz.

* A write or commit that the ring answers 0x01 is performed also when a core reset begins before
  its answer byte. After every core reset you write ``FRAME_SYMBOLS`` and CONTROL again before you
  restart the stream (section *Ring and bring-up*).
* When you assert both resets, as at power-up and after a scan test, assert ``ring_rst_n`` at
  least four ring periods before you release ``rst_n``. Asserting both together meets this.
* Replace the netlist, DEF, GDS, SPEF, SDC, Liberty, LEF, stall report and spare list with release
  2.1's. ``make handoff-1600-compact21`` and ``make handoff-1450-compact21`` write the set of each
  clock, under ``build/handoff-1600-compact21`` and ``build/handoff-1450-compact21``. The SRAM
  derates, the constraints by mode and corner and the Liberty models are as in release 1.5.
* The chains hold 669 flops (chains 0 to 17), 659 (chain 18) and 73 (chain 19), 12,774 in all,
  as in release 2.0, in a new order. Take the chain definition from release 2.1's
  ``rans_decoder_scan_chains.txt``.
* The spare list holds 1,196 spare and tie cells in 123 islands.


Release 2.0
===========

Release 2.0 is release 1.5's design in a smaller outline, for the slot of the codec cluster that
takes the compact block. It has release 1.5's function, ports, pin sides, pin layers and the
order of the pins along each edge, which the sign-off holds against release 1.5's routed DEF. The
outline and the pin positions are new, so it does not drop into release 1.5's place. Release 2.1
replaces it in the compact slot, and release 1.6 replaces release 1.5. One layout is
signed off at 1.6 GHz and at 1.45 GHz.

.. list-table:: Outline of each release
   :header-rows: 1
   :widths: 28 36 36

   * - Figure
     - Release 2.0
     - Release 1.5
   * - Die
     - 264.60 x 132.30 um (35,006.6 um2)
     - 281.34 x 140.67 um (39,576 um2)
   * - Core
     - (2.16, 2.16) to (262.44, 130.14) um
     - (2.16, 2.16) to (279.18, 138.51) um
   * - Starting utilization
     - 69.8%
     - 61.9% at RTL freeze
   * - ``clk`` pin
     - x = 2.94 um on the south edge
     - x = 2.99 um
   * - ``VDD``, ``VSS`` on M9
     - 12 straps each
     - 13 straps each

* Each pin keeps its edge, layer and distance from its edge, and lies along its edge in proportion
  to the core: a pin at distance d along release 1.5's core side lies at d x 127.98 / 136.35 on
  the west and east edges and at d x 260.28 / 277.02 on the south edge, on its layer's nearest
  track. The 261 stream and parameter pins on the west edge stand 0.50 um apart on average, at
  least 0.192 um (four M4 tracks). Take the positions from release 2.0's DEF or LEF.
* Everything inside is new from placement on. Replace the netlist, DEF, GDS, SPEF, SDC,
  Liberty, LEF, stall report and spare list with release 2.0's. ``make handoff`` writes the set of
  each clock, under ``build/handoff-1600-compact`` and ``build/handoff-1450-compact``.
* The SRAM derates, the constraints by mode and corner and the Liberty models are as in release
  1.5 (section *Release 1.5*).
* The chains hold 669 flops (chains 0 to 17), 659 (chain 18) and 73 (chain 19), 12,774 in all.
  Take the chain definition from release 2.0's ``rans_decoder_scan_chains.txt``.
* The spare list holds 1,190 spare and tie cells in 122 islands.

.. figure:: spare_islands_compact.png
   :width: 560px
   :alt: Spare islands of release 2.0

   Spare islands of release 2.0 on its placed logic (grey) and SRAMs (blue), drawn by ``make
   GRADE=1600 SPARES=1 POWER=1 SRAM_CORNERS=1 COMPACT=1 image`` from its routed DEF.


Release 1.5
===========

Release 1.5 is release 1.4's design laid out again under SRAM timing that is
scaled from the kit's own cells at SS and FF. It has release 1.4's function,
outline, pin sides, pin positions, pin layers and pin order, which the
sign-off holds against release 1.4's routed DEF, and it drops into the same
place. One layout is signed off at 1.6 GHz and at the specification's
1.45 GHz. Release 1.6 replaces it in the same place.

* Everything inside is new from synthesis on. Replace the netlist, DEF, GDS,
  SPEF, SDC, Liberty, LEF, stall report and spare list with release 1.5's.
  ``make handoff`` writes the set of each clock, under
  ``build/handoff-1600-sram-corners`` and ``build/handoff-1450-sram-corners``.
  The two sets hold the same layout and differ in the functional SDC and in
  the figures of their checks.
* The SRAMs have typical views only. The constraints derate them by corner,
  as the table below gives (*rANS latent decoder: block plan*, *Corners and
  derates*): late and early on the SRAM's delay, and on its setup (late
  check) and hold (early check). Your timer holds one derate for every corner
  of a session, so time the block's SRAMs a corner at a time, with that
  corner's row. The block's SDC stops a session of several corners.

  .. list-table:: SRAM derates of release 1.5
     :header-rows: 1
     :widths: 16 21 21 21 21

     * - Corner
       - Delay, late
       - Delay, early
       - Setup
       - Hold
     * - SS
       - 1.70
       - 0.90
       - 1.70
       - 1.70
     * - TT
       - 1.10
       - 0.90
       - 1.10
       - 1.10
     * - FF
       - 1.10
       - 0.63
       - 1.10
       - 1.10

* The hand-off writes one resolved SDC for each mode and corner
  (``rans_decoder_func_ss.sdc`` and so on), each read back a corner at a time
  and held to the sign-off's slack of that mode and corner. Its port budgets
  count from registers at least 0.25 ps past the sign-off's reference, so
  each file reads a few tenths of a ps less slack than the sign-off. Each
  corner's Liberty model is written and timed against flat timing with that
  corner's file. Every port of the block is registered, so no arc of the
  models crosses an SRAM, and the models carry no SRAM derate.
* Take the functional SDC of the clock that your chip runs: 625 ps in the
  1.6 GHz set, 689.65 ps in the 1.45 GHz set. The port budgets are the same
  in both; the scan ports' budget in the functional mode is 0.4 of the
  period.
* The chains hold 669 flops (chains 0 to 17), 661 (chain 18) and 73 (chain
  19), 12,776 in all, two spare flops more than in release 1.4. Take the chain
  definition from release 1.5's ``rans_decoder_scan_chains.txt``.
* The large clock buffers stand at least 5.4 um from the ends of rows that
  end at an SRAM, which halves the static IR drop (0.68% on the worst rail,
  release 1.4: 1.38%).
* The spare list holds 1,169 spare and tie cells in 128 islands.

.. figure:: spare_islands_sram_corners.png
   :width: 560px
   :alt: Spare islands of release 1.5

   Spare islands of release 1.5 on its placed logic (grey) and SRAMs (blue),
   drawn by ``make GRADE=1600 SPARES=1 POWER=1 SRAM_CORNERS=1 image`` from its
   routed DEF: full islands in magenta, the two full islands with a flop on
   the ring clock in cyan, small islands in green, and the clock trunk's
   buffers in yellow.


Release 1.4
===========

Release 1.4 is release 1.3 with each SRAM's clock behind a clock gate, which
cuts the block's power on the workload run from 87.1 mW to 47.3 mW at TT and,
with the block held for lack of parameters, from 50.3 mW to 7.2 mW (the
specification's assumed SRAM power left out). It has release 1.3's function
and drops into release 1.3's place:

* The outline, pin sides, pin positions, pin layers and pin order are release
  1.3's, which the sign-off holds against release 1.3's routed DEF, and the
  LEF abstract has the same pins.
* Everything inside is new from synthesis on. Replace the netlist, DEF, GDS,
  SPEF, SDC, Liberty, LEF, stall report and spare list with release 1.4's,
  which ``make handoff`` writes under ``build/handoff-1600-power``.
* The constraints are release 1.3's, and so is the port timing. Each SRAM
  clock gate is timed like any other clock gate of the block, so the SDC has
  no new line.
* The chains hold 669 flops (chains 0 to 17), 659 (chain 18) and 73 (chain
  19), as in release 1.3, and the 42 spare flops are in them. Take the chain
  definition from release 1.4's ``rans_decoder_scan_chains.txt``.
* The SRAM clock gates open on ``scan_en``, so the SRAMs are clocked in every
  shift cycle as before, and no CDF SRAM is written in shift.
* Insertion delay at SS is 249.2 to 283.6 ps at the registers and 298.9 ps
  at the latest SRAM clock pin, and the mean that the port budgets count from
  is 252.6 ps in the sign-off's clock check (release 1.3: 248.5 ps).
* The static IR drop is 1.38% on the worst rail.
* The spare list (``spare_cells.csv``) holds 1,094 spare and tie cells in
  119 islands, four of them at the core edge in the channels between the CDF
  SRAMs.
* The Liberty views are padded at the inputs where the model would read more
  slack than flat timing (*Timing views against flat timing*). The chip must
  apply the block's cell-delay derates to the model's arcs.


Release 1.3
===========

Release 1.3 is release 1.2 with spare cells in its base layers for
metal-only fixes. It has release 1.2's function and drops into release 1.2's
place:

* The outline, pin sides, pin positions, pin layers and pin order are release
  1.2's, which the sign-off holds against release 1.2's routed DEF. The
  supply pins are the same M9 straps, and the LEF abstract has the same pins.
* Everything inside is new from placement on: cells, Vt, placement, clock
  tree and routing. Replace the netlist, DEF, GDS, SPEF, SDC, Liberty and LEF
  with release 1.3's, which ``make handoff`` writes under
  ``build/handoff-1600-spares``.
* The constraints are release 1.2's: ``constraints/func.sdc`` with
  ``CLK_PERIOD_PS`` at 625, and ``constraints/shift.sdc``.
* The 42 spare flops are scan flops in the chains, so each chain holds two or
  three more flops than in release 1.2 (669 in chains 0 to 17, 659 in chain
  18 and 73 in chain 19). Take the chain definition from release 1.3's
  ``rans_decoder_scan_chains.txt``.
* Insertion delay at SS is 252.5 to 282.6 ps at the registers (release 1.2:
  252.3 to 279.8 ps), and the mean that the port budgets count from is
  248.5 ps in the sign-off's clock check (release 1.2: 249.4 ps).
* Power on the workload run is 87.1 mW at TT as in release 1.2, and the
  static IR drop 1.29% on VDD and 1.23% on VSS.

The hand-off adds ``spare_cells.csv``, the list of the 1,012 spare and tie
cells that a metal fix picks from: for each, its island, the floorplan region
of the island, the instance name, kind and kit cell with its Vt, its place
(lower-left corner and centre, in um) and orientation, and the tie net of
each input. ``make GRADE=1600 SPARES=1 spare-report`` writes the same list
from the project's build, with the counts by kind and region. A fix must
keep the base layers as they are (the same cells in the same places, fill
too), lift only spare pins off their tie nets, and give every input that it
frees a tie or its old driver (*rANS latent decoder: block plan*, *Spare
cells (release 1.3)*, *Metal-only fix*).


Release 1.2
===========

Release 1.2 is the 1.6 GHz grade of release 1.1: the same function, laid out
anew to close at 625 ps at SS. It drops into release 1.1's place:

* The outline, pin sides, pin positions, pin layers and pin order are release
  1.1's, which the sign-off holds against release 1.1's routed DEF. The
  supply pins are the same M9 straps, and the LEF abstract has the same pins.
* Everything inside is new: cells, Vt, placement, clock tree and routing.
  Replace the netlist, DEF, GDS, SPEF, Liberty and LEF with release 1.2's,
  which ``make handoff`` writes under ``build/handoff-1600`` beside release
  1.1's set under ``build/handoff``.
* The core clock's constraints are ``constraints/func_1600.sdc``: 625 ps, and
  the clock-crossing and reset bounds of one core period at 625 ps. The port
  budgets in picoseconds are unchanged. The scan shift mode is unchanged.
* Power on the workload run rises from 79.3 to 87.1 mW at TT, and the static
  IR drop from 1.42% to 1.55% on VDD and from 1.01% to 1.54% on VSS, against
  the specification's 3%.
* Insertion delay at SS is 252.3 to 279.8 ps at the registers (release 1.1:
  250.0 to 279.4 ps), and the mean that the port budgets count from is
  249.4 ps in the sign-off's clock check (release 1.1: 249.5 ps).

The grade's views as released read up to 3.3 ps more slack at SS than its
sign-off (setup +9.38 against +6.32 ps, hold +16.52 against +13.25 ps),
because their resolved SDC counted the port budgets from
``u_config_regs.stage[5][8]`` while the sign-off counted them from
``g_lane[2].u_lane.g_midpoint[22].entry[8]``. Both have the mean arrival
when early and late are averaged, but their late arrivals differ by about
3 ps (*rANS latent decoder: review findings*, RR6). ``make handoff`` from
release 1.3's commit replaces the SDC and Liberty files of releases 1.1 and
1.2 with files that read no more slack than the sign-off (*Views*). Take
those, not the ones written with release 1.2.


Release 1.1
===========

Release 1.1 changes the ring node so that a write or commit answered 0x01 is
always performed (*rANS latent decoder: ports and registers*, Ring, *Packet
length*). It is an ECO on release 1.0's routed layout, so for integration:

* The outline, pins, pin layers, supply pins and LEF abstract are unchanged,
  and so are the clock tree and the insertion delays below.
* The timing views are renewed: the SPEF of each corner is the sign-off's own
  extraction of the ECO layout, and each Liberty is written from it. Replace
  release 1.0's netlist, DEF, GDS, SPEF and Liberty with release 1.1's.
* The ring master may rely on an answer of 0x01. A packet sent with no idle
  cycle after another now comes back unanswered and is sent again.


Outline and pins
================

The die is 281.34 x 140.67 um (39,576 um2), with its origin at the south-west
corner and the long side east-west. The block routes its own signals on M1 to
M7. M8 and M9 carry only its supply mesh.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Pins
     - Edge
     - Layer
     - Note
   * - ``stream_*``, ``param_*``
     - west
     - M4
     -
   * - ``latent_*``
     - east
     - M4
     -
   * - ``clk``
     - south
     - M5
     - at x = 2.99 um, the south-west corner
   * - ``ring_clk``, ``ring_*``, ``rst_n``, ``ring_rst_n``
     - south
     - M5
     -
   * - ``scan_en``, ``scan_in[19]``, ``scan_out[19]``
     - south
     - M5
     - chain 19 is the ring's
   * - ``scan_in[18:0]``
     - west
     - M6
     -
   * - ``scan_out[18:0]``
     - east
     - M6
     -
   * - ``VDD``, ``VSS``
     - over the block
     - M9
     - 13 straps each, 1.6 um wide on a 21.6 um pitch

The abstract covers the whole outline with obstructions on M1 to M9. You
connect the chip's grid to the M9 straps and route no signal over the block.


Views
=====

You build every view from a clean checkout with ``make handoff``, which runs
the flow first where its results are missing. It writes release 1.1's set
under ``build/handoff``, release 1.2's under ``build/handoff-1600`` and
release 1.3's under ``build/handoff-1600-spares``. The files are not kept in
the repository. ``MANIFEST.txt`` in each folder lists each file with its
size, make target and the commit it was made from. Give
``HANDOFF_SOURCE=build/layout HANDOFF_CONFIG=signoff/rans_decoder.toml`` for
release 1.0's set. The files of all three releases were made by ``make
handoff`` at release 1.3's commit 16dce63 (*Release 1.3 runs*, a record of
the project's runs).

.. list-table::
   :header-rows: 1
   :widths: 32 28 20 20

   * - File
     - Content
     - Corner or mode
     - Make target
   * - ``rans_decoder.def``, ``.odb``
     - routed layout (DEF, and the router's database)
     -
     - ``handoff-layout``
   * - ``rans_decoder.gds``
     - routed layout with the kit's cells merged
     -
     - ``handoff-layout``
   * - ``rans_decoder.v``
     - scan-inserted routed netlist
     -
     - ``handoff-netlist``
   * - ``rans_decoder_scan_chains.txt``
     - each chain's ports, length and clock, and its flops in shift order
       with the polarity of each stage
     - ``shift``
     - ``handoff-netlist``
   * - ``rans_decoder_func.sdc``, ``_shift.sdc``
     - constraints of each mode with every port budget resolved, so that no
       helper script is needed to read them
     - ``func``, ``shift``
     - ``handoff-sdc``
   * - ``rans_decoder_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - parasitics of the final layout, as the sign-off extracts them
     - SS, TT, FF
     - ``handoff-spef``
   * - ``rans_decoder_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing model, each written from that corner's SPEF and the resolved
       functional constraints in a session with that corner alone
     - SS, TT, FF, ``func``
     - ``handoff-views``
   * - ``rans_decoder.lef``
     - abstract: outline, pins, obstructions, the M9 supply pins
     -
     - ``handoff-views``
   * - ``stall_report_final.txt``
     - every stall path's arrival and slack at its 270 sinks
     - SS, FF
     - ``handoff-stall``
   * - ``spare_cells.csv`` (release 1.3)
     - every spare and tie cell with its kind, kit cell, place and tie nets
     -
     - ``handoff``

The hand-off SDC files resolve every port budget to a register clock pin, so
that no helper script is needed to read them. The sign-off counts the budgets
of each corner from the register nearest the mean clock arrival at that
corner, which is another register at each corner. ``make handoff`` reads
those registers from the constraints that the sign-off resolved in the run
that extracts the hand-off's parasitics, and counts each budget from one
register that is no earlier (input maximum, output minimum) or no later
(input minimum, output maximum) than the sign-off's at every corner. The
file is then read back without the helper, must time the same endpoints as
the mode's own constraints, and its worst setup and hold slack at SS, TT and
FF must not exceed the sign-off's by more than 0.05 ps, which allows for the
router's timer (it reads release 1.1's worst hold path 0.023 ps above the
sign-off's timer). The timing models are written from the resolved
functional constraints without their driving cells, because the model would
otherwise count the clock port's driver into every arc and hold at the chip
would read too well. Each model is then timed against the flat routed timing
of its ports, and padded where it would read more slack (*Timing views
against flat timing*).

The SPEF files are the sign-off's own extraction. ``make handoff`` runs
``signoff run`` with ``--only parasitics,slack`` on the sign-off configuration
that ``HANDOFF_CONFIG`` names, keeps that run under ``logs/signoff-rc`` and
copies its file of each corner unchanged. The same run gives the sign-off's
slack of each mode and corner, and the constraints that it resolved at each
corner, which the SDC files are held to. When you set ``HANDOFF_SOURCE`` to
another layout, you must set ``HANDOFF_CONFIG`` to the configuration of that
layout. The hand-off stops
if the run extracted another DEF than the one handed off, if a SPEF names a
net that the database does not have, or if a net with loads has no
parasitics at some corner. ASAP7 has one set of extraction rules, so the three
SPEF files are equal.

The timing record of the resolved functional constraints, taken by the
router's timer with all three corners loaded, reads against the sign-off's
figures as follows (``logs/sdc_check_func.log`` in each set, and
``logs/sdc_check_shift.log`` for the shift mode):

Release 1.1:

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Corner
     - Setup, sign-off
     - Setup, hand-off
     - Difference
     - Hold, sign-off
     - Hold, hand-off
     - Difference
   * - SS
     - +19.938 ps
     - +17.565 ps
     - -2.373 ps
     - +16.058 ps
     - +16.081 ps
     - +0.023 ps
   * - TT
     - +111.552 ps
     - +110.059 ps
     - -1.493 ps
     - +9.723 ps
     - +9.725 ps
     - +0.002 ps
   * - FF
     - +153.496 ps
     - +151.152 ps
     - -2.344 ps
     - +4.267 ps
     - +4.275 ps
     - +0.008 ps

Release 1.2:

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Corner
     - Setup, sign-off
     - Setup, hand-off
     - Difference
     - Hold, sign-off
     - Hold, hand-off
     - Difference
   * - SS
     - +6.319 ps
     - +6.317 ps
     - -0.002 ps
     - +13.252 ps
     - +13.245 ps
     - -0.007 ps
   * - TT
     - +72.528 ps
     - +69.882 ps
     - -2.646 ps
     - +12.645 ps
     - +9.931 ps
     - -2.714 ps
   * - FF
     - +104.509 ps
     - +102.059 ps
     - -2.450 ps
     - +7.061 ps
     - +4.776 ps
     - -2.285 ps

Release 1.3:

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Corner
     - Setup, sign-off
     - Setup, hand-off
     - Difference
     - Hold, sign-off
     - Hold, hand-off
     - Difference
   * - SS
     - +10.806 ps
     - +8.892 ps
     - -1.914 ps
     - +18.777 ps
     - +16.004 ps
     - -2.773 ps
   * - TT
     - +71.924 ps
     - +71.808 ps
     - -0.116 ps
     - +10.557 ps
     - +10.494 ps
     - -0.063 ps
   * - FF
     - +105.365 ps
     - +103.412 ps
     - -1.953 ps
     - +6.373 ps
     - +4.991 ps
     - -1.382 ps

Release 1.1's worst setup paths read up to 2.4 ps worse in the router's
timer, which gives one AO33x2 arc on a CDF SRAM's address path 4.9 ps more
delay than the sign-off's timer, and its worst hold path, between two
registers, 0.023 ps better. With the same file and parasitics OpenROAD, whose
timer the sign-off uses, reads release 1.1's functional mode exactly as the
sign-off at SS. In releases 1.2 and 1.3 the one register that serves every
corner lies up to 2.7 ps from the sign-off's reference of some corner, so
those corners read up to 2.8 ps less slack than the sign-off.

Clocks and resets
=================

``clk`` enters at the south-west corner, where the codec cluster's clock spine
ends. ``ring_clk`` (50 MHz) enters on the south edge beside the ring pins and
has no phase relation to ``clk``. The measured insertion delay from each pin
to the registers is:

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Clock
     - Corner
     - Insertion delay
     - Mean, used by the port budgets
   * - ``clk``
     - SS
     - 250.0 to 279.4 ps
     - 249.5 ps
   * - ``clk``
     - FF
     - 166.0 to 187.7 ps
     - 167.6 ps
   * - ``ring_clk``
     - SS
     - 65.8 to 73.9 ps
     - 66.3 ps
   * - ``ring_clk``
     - FF
     - 42.9 to 48.7 ps
     - 43.8 ps

The ranges come from the project's clock report on the final layout, and the
mean from the sign-off's clock check, which counts the clock pins that the
port budgets use. The CDF SRAMs are clocked 26 to 38 ps after the register
mean at SS, by design. You balance the neighbouring engines to these figures.

Both resets may be asserted and released asynchronously. The block
synchronises each one to its own clock. You must keep both clocks running
while either reset is asserted, and hold each reset for at least 160 ns (8
ring clock periods). When you assert both, as at power-up and after a scan
test, assert ``ring_rst_n`` at least four ring periods before you release
``rst_n`` (in releases 2.1 and 1.6, whose ring keeps a request through a core reset).
Asserting both together meets this. A core reset leaves the ring running, so
you can reset one engine without breaking the ring for the other three.


Ring and bring-up
=================

The four blocks form one chain, with each ``ring_out_*`` wired to the next
block's ``ring_in_*``. The master drives the first block and takes the last
block's output. The blocks carry no ID straps. Each one takes the packets
whose ID byte arrives as 0 and forwards every ID decreased by one, so the
block's ID is its position on the chain:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Position after the master
     - ID
     - ID seen by the master on return
   * - first
     - 0
     - 0xFC
   * - second
     - 1
     - 0xFD
   * - third
     - 2
     - 0xFE
   * - fourth
     - 3
     - 0xFF

If you add or remove a block, only the master's IDs change. Each block adds
one ``ring_clk`` cycle of latency. The ring ports have 8 ns of the 20 ns period
outside the block, which covers the wire between two neighbouring blocks
with room to spare. The master sends a block's next packet only after the
previous one came back accepted, and repeats a refused packet first.

A core reset sets ``FRAME_HOLD`` to 1, so no frame starts until software
clears it. The tables survive a core reset but not a power-up. Software
brings a block up in this order:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - After
     - Sequence
   * - power-up
     - Release both resets, write ``FRAME_SYMBOLS``, load every table (16
       staging writes and a commit for each of the 64 halves), then write
       CONTROL with ``FRAME_HOLD`` = 0.
   * - a core reset
     - Write ``FRAME_SYMBOLS``, then CONTROL with ``FRAME_HOLD`` = 0, also
       if a write to them was answered just before the reset, and only then
       restart the stream and parameter sources at a frame boundary. From
       release 2.1 a write or commit answered 0x01 around the reset is
       performed, so you repeat only refused packets. With releases 1.5 and
       2.0, also repeat every write or commit answered in the last three ring
       cycles before the reset was seen, and rewrite the whole staging word
       before the next commit.
   * - a ring reset
     - Nothing in the core changes. Repeat any packet that did not come
       back, since one that ran across the reset is dropped whole.
   * - both resets at once
     - As after a core reset, and repeat every write or commit answered
       from one ring cycle before the resets on, since the ring reset drops a
       request that the core in reset has not taken.

To change a table later, set ``FRAME_HOLD``, wait until STATUS shows
``COMMIT_READY``, load the table and clear ``FRAME_HOLD`` again.


Port timing
===========

Every budget counts from the mean clock arrival at the block's registers, not
from the clock pin. The neighbouring engines are balanced to this block's
insertion delay, so a source that launches on the balanced clock has the
budget as its own share.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Interface
     - Edge
     - Outside budget
     - Mode
   * - ``stream_*``
     - west
     - 310 ps
     - ``func``
   * - ``param_*``
     - west
     - 275 ps
     - ``func``
   * - ``latent_*``
     - east
     - 345 ps
     - ``func``
   * - ``ring_*``
     - south
     - 8 ns
     - ``func``
   * - ``scan_in``, ``scan_out``
     - west, east, south
     - 4 ns
     - ``shift``

In ``func`` the scan ports of chains 0 to 18 have 276 ps and those of chain
19 have 8 ns, and in ``shift`` every functional port has 4 ns.

The block is timed with every input driven by a ``BUFx4_ASAP7_75t_L`` and
every output loaded with 4 fF. You must keep to both. Put a repeater of at
least that strength at each input, and a repeater within about 18 um of each
output pin. Each input pin but the two clocks drives exactly one
``BUFx4_ASAP7_75t_L`` inside the block. A longer wire or a heavier load on an
output needs a fresh timing check of the block.


Scan
====

The block has 20 scan chains of mux-D scan flops, shifted while ``scan_en``
is 1, with both clocks at the tester's shift rate of 100 MHz. In functional
mode ``scan_en`` must be 0. Chains 0 to 17 hold 667 flops each and chain 18
holds 655, all on ``clk``. Chain 19 holds the ring's 71 flops and is clocked by
``ring_clk``, so the tester runs both clocks in phase while shifting. The
scan flops have only an inverted output, and every chain arrives inverted at
its ``scan_out``. ``rans_decoder_scan_chains.txt`` gives the polarity of each
stage.

While ``scan_en`` is 1 every clock gate is open and no CDF SRAM is written.
The CDF SRAMs keep their contents through a shift, but the midpoint flops are
on the chains, so after test you load every table again as after power-up.


Power
=====

The supply nets are ``VDD`` and ``VSS``, and their pins are the vertical M9
straps of the block's grid, with the M8 mesh below them.

On the sustained workload of the testbench (8 latents a cycle, ``func`` mode,
TT corner) the block takes 79.3 mW, of which the ten SRAMs take 68.3 mW as
their Liberty states it and leakage 1.4 mW. The block's static drop, counted
from its M9 pins, is 1.42% of the supply on ``VDD`` and 1.01% on ``VSS``,
within its limit of 3%. The drop of the chip's grid up to those pins comes on
top, so the chip must budget it separately.

The block carries 13,650 decaps (3,098 um2) beside the SRAMs, along the clock
trunk and around the stall sources. The kit's Liberty has no decaps, so their
leakage (about 0.15 uW at TT, from the kit's transistor models) is in no
power figure.


What rests on estimates
=======================

* The SRAMs have typical timing views only. The block times every path into
  or out of them with a 10% derate at every corner, so each slack and each
  timing-model arc through an SRAM is an estimate.
* The SRAMs' power is what their Liberty states, and the drop analysis takes
  their current from it.
* The kit has no layout for the SRAMs. They stand in the GDS as empty cells
  named after their masters (``fakeram7_64x256`` and ``fakeram_256x128``),
  which the chip's final merge must fill. DRC and LVS take them as black boxes
  given by their LEF pins and obstructions.
* DRC runs on a sample of the die's 435 windows of about 9.7 x 9.4 um.
  *Layout review of the signed-off block*, a record of the project's runs,
  section DRC window draws, gives how many draws ran and how many windows no
  draw checked.
* The decaps' leakage is an estimate from the transistor models.


What the chip must provide
==========================

* ``clk`` at the south-west corner pin, balanced as above, and ``ring_clk`` on
  the south edge,
* ``rst_n`` and ``ring_rst_n``, each held for at least 160 ns with both clocks
  running,
* a ring master that keeps the rules of *rANS latent decoder: ports and
  registers*, section Master protocol, and the ring wired through the four
  blocks,
* sources and sinks on the stream, parameter and latent links within their
  budgets, driven and loaded as above,
* both data sources restarted at a frame boundary after a core reset,
* ``scan_en``, ``scan_in`` and ``scan_out`` taken to the test controller, with
  ``scan_en`` at 0 in functional mode,
* the supply at the M9 straps, and no signal routing over the block.


Timing views against flat timing
================================

Each corner's Liberty model is timed against the routed block before the
hand-off is complete. ``make handoff`` times the model as one cell in a
wrapper with the resolved functional constraints, and the routed database with
the same corner's sign-off SPEF and the same constraints, both in the router's
timer. It compares the worst setup and hold slack of every port with a budget.
If any port reads more than 1.0 ps more slack in the model than in flat
timing, the hand-off stops without writing ``MANIFEST.txt``. The 1.0 ps
allows for the rounding and interpolation of the model's tables. The result of
each set is in ``logs/liberty_check.txt``, and ``make
handoff-liberty-check`` runs the same comparison on a finished set without
remaking any file.

As the router writes them, the models read too much hold slack at the inputs
with long nets. A model pin carries the whole input net as one lumped
capacitance, so the driving cell is slower into it than into the real wire,
whose far end the wire's resistance shields. The wire's own delay is already
inside the pin's hold check, and the model counts part of the input delay
twice. In release 1.3 at SS, input pins below 5 fF read -0.60 to +0.54 ps
against flat timing, pins of 10 to 15 fF +1.39 to +7.01 ps, and the five pins
above 15 fF +3.42 to +7.37 ps (``stream_tdata[37]``, 19.7 fF). In all, 161
port checks of release 1.3 exceeded the tolerance, every one a hold check at
an input. In release 1.2 ``stream_tvalid`` also read 1.15 ps (TT) and
1.61 ps (FF) too much setup slack. Its pin is 1.4 fF, and the cause of that
excess was not found.

The hand-off therefore pads the models. After a corner's model is written,
the comparison runs on it, and every input pin that reads more slack in the
model than flat gets the excess plus 0.5 ps added to every value of that
check's constraint tables (``setup_rising`` or ``hold_rising`` and their
falling forms), rounded up to 0.01 ps. Each padded pin then reads at least
0.5 ps less slack than flat timing. The 0.5 ps covers the input slew of the
chip's driver, which the constraints set to zero. With 40 and 80 ps there, no
input of the padded release 1.3 models read more than 0.12 ps above flat
timing at SS. Outputs are not padded. They read at most 0.51 ps more hold
slack than flat timing, inside the tolerance. Each set keeps the models as
written under ``logs/liberty_raw``, and lists every padded pin with its
excess and padding in ``logs/liberty_hold_padding.txt`` and
``logs/liberty_setup_padding.txt``.

.. list-table::
   :header-rows: 1
   :widths: 16 12 18 18 18 18

   * - Release
     - Corner
     - Hold, pins padded
     - Hold, largest padding
     - Setup, pins padded
     - Setup, largest padding
   * - 1.1
     - SS
     - 173
     - 9.53 ps
     - 101
     - 0.99 ps
   * - 1.1
     - TT
     - 157
     - 7.91 ps
     - 106
     - 0.94 ps
   * - 1.1
     - FF
     - 152
     - 6.52 ps
     - 113
     - 0.96 ps
   * - 1.2
     - SS
     - 159
     - 7.28 ps
     - 116
     - 0.97 ps
   * - 1.2
     - TT
     - 154
     - 6.98 ps
     - 115
     - 1.65 ps
   * - 1.2
     - FF
     - 152
     - 5.77 ps
     - 120
     - 2.11 ps
   * - 1.3
     - SS
     - 158
     - 7.87 ps
     - 117
     - 0.97 ps
   * - 1.3
     - TT
     - 153
     - 7.04 ps
     - 117
     - 0.90 ps
   * - 1.3
     - FF
     - 147
     - 5.78 ps
     - 121
     - 0.94 ps
   * - 1.4
     - SS
     - 171
     - 8.16 ps
     - 107
     - 0.98 ps
   * - 1.4
     - TT
     - 161
     - 7.32 ps
     - 109
     - 0.93 ps
   * - 1.4
     - FF
     - 160
     - 6.07 ps
     - 112
     - 0.95 ps

Release 1.3 reads as follows, in ps. Model is each group's worst slack in the
model as the router wrote it, and flat its worst slack in flat timing with the
budgets counted from the clock edge, as the model counts them. Excess is the
most that one port of the group reads above flat timing, before and after the
padding. The reset inputs have no hold check.

SS:

===================  ======  ==========  ==========  =======  =======
Port group           Check   Model       Flat        Excess   Padded
===================  ======  ==========  ==========  =======  =======
``latent_in``        setup   8.466       8.892       -0.426   -0.426
``latent_in``        hold    33.626      34.923      -1.297   -1.297
``latent_out``       setup   3.830       4.627       -0.750   -0.750
``latent_out``       hold    54.817      54.511      +0.465   +0.465
``param_in``         setup   22.836      22.431      +0.448   -0.073
``param_in``         hold    47.350      47.881      +1.849   -0.036
``param_out``        setup   44.263      45.028      -0.765   -0.765
``param_out``        hold    108.580     108.160     +0.420   +0.420
``reset_in``         setup   341.737     342.931     +0.064   -0.506
``ring_in``          setup   11407.523   11407.436   +0.088   -0.041
``ring_in``          hold    37.877      38.038      -0.155   -0.155
``ring_out``         setup   11801.016   11801.423   -0.369   -0.369
``ring_out``         hold    106.820     106.721     +0.102   +0.102
``scan_core_in``     setup   121.187     120.730     +0.457   -0.105
``scan_core_in``     hold    58.609      58.188      +0.827   -0.009
``scan_core_out``    setup   68.727      69.447      -0.720   -0.720
``scan_core_out``    hold    44.333      43.962      +0.500   +0.500
``scan_ring_in``     setup   11864.073   11863.985   +0.088   -0.502
``scan_ring_in``     hold    45.079      45.244      -0.165   -0.165
``scan_ring_out``    setup   11844.185   11844.489   -0.304   -0.304
``scan_ring_out``    hold    90.011      89.907      +0.104   +0.104
``stream_in``        setup   26.533      26.296      +0.466   -0.282
``stream_in``        hold    15.597      16.004      +7.367   -0.259
``stream_out``       setup   47.043      47.952      -0.909   -0.909
``stream_out``       hold    114.106     113.612     +0.494   +0.494
===================  ======  ==========  ==========  =======  =======

TT:

===================  ======  ==========  ==========  =======  =======
Port group           Check   Model       Flat        Excess   Padded
===================  ======  ==========  ==========  =======  =======
``latent_in``        setup   71.275      71.808      -0.533   -0.533
``latent_in``        hold    21.033      21.234      -0.201   -0.201
``latent_out``       setup   72.237      73.041      -0.784   -0.784
``latent_out``       hold    33.676      33.441      +0.367   +0.367
``param_in``         setup   110.209     109.996     +0.367   -0.088
``param_in``         hold    24.008      24.539      +1.988   -0.014
``param_out``        setup   122.734     123.779     -1.045   -1.045
``param_out``        hold    71.568      71.236      +0.332   +0.332
``reset_in``         setup   405.684     406.648     +0.044   -0.506
``ring_in``          setup   11601.285   11601.227   +0.058   -0.065
``ring_in``          hold    19.747      19.865      -0.115   -0.115
``ring_out``         setup   11861.703   11861.962   -0.259   -0.259
``ring_out``         hold    67.765      67.724      +0.043   +0.043
``scan_core_in``     setup   197.063     196.681     +0.382   -0.099
``scan_core_in``     hold    29.848      29.482      +0.904   -0.067
``scan_core_out``    setup   147.922     148.954     -0.779   -0.779
``scan_core_out``    hold    23.779      23.392      +0.404   +0.404
``scan_ring_in``     setup   11901.760   11901.703   +0.057   -0.504
``scan_ring_in``     hold    25.292      25.411      -0.119   -0.119
``scan_ring_out``    setup   11886.834   11887.104   -0.270   -0.270
``scan_ring_out``    hold    57.591      57.549      +0.042   +0.042
``stream_in``        setup   97.869      97.676      +0.395   -0.182
``stream_in``        hold    10.087      10.494      +6.538   -0.305
``stream_out``       setup   115.882     116.937     -1.055   -1.055
``stream_out``       hold    76.296      76.070      +0.226   +0.226
===================  ======  ==========  ==========  =======  =======

FF:

===================  ======  ==========  ==========  =======  =======
Port group           Check   Model       Flat        Excess   Padded
===================  ======  ==========  ==========  =======  =======
``latent_in``        setup   102.940     103.412     -0.472   -0.472
``latent_in``        hold    10.655      10.750      -0.095   -0.095
``latent_out``       setup   111.112     111.778     -0.657   -0.657
``latent_out``       hold    20.510      20.184      +0.424   +0.424
``param_in``         setup   151.095     150.869     +0.407   -0.019
``param_in``         hold    9.065       9.570       +1.764   -0.009
``param_out``        setup   166.421     167.322     -0.901   -0.901
``param_out``        hold    49.131      48.855      +0.276   +0.276
``reset_in``         setup   440.958     441.933     +0.033   -0.507
``ring_in``          setup   11705.910   11705.858   +0.052   -0.047
``ring_in``          hold    10.986      11.085      -0.088   -0.088
``ring_out``         setup   11895.950   11896.180   -0.227   -0.227
``ring_out``         hold    45.317      45.239      +0.082   +0.082
``scan_core_in``     setup   236.136     235.724     +0.414   -0.028
``scan_core_in``     hold    12.596      12.324      +0.728   -0.123
``scan_core_out``    setup   194.025     194.797     -0.671   -0.671
``scan_core_out``    hold    11.670      11.233      +0.437   +0.437
``scan_ring_in``     setup   11921.222   11921.170   +0.052   -0.509
``scan_ring_in``     hold    15.434      15.532      -0.098   -0.098
``scan_ring_out``    setup   11911.014   11911.237   -0.223   -0.223
``scan_ring_out``    hold    38.963      38.883      +0.080   +0.080
``stream_in``        setup   135.287     135.026     +0.431   -0.100
``stream_in``        hold    4.435       4.991       +5.275   -0.320
``stream_out``       setup   155.196     156.067     -0.871   -0.871
``stream_out``       hold    53.205      52.960      +0.245   +0.245
===================  ======  ==========  ==========  =======  =======

The model's delay arcs carry no on-chip variation. The comparison keeps the
constraints' derates (0.95 early and 1.05 late on cell and net delays) in the
wrapper, and only with them does the model match flat timing. Without them,
585 port checks of release 1.3 exceed the tolerance, the outputs by up to
23.7 ps (setup of ``scan_out[17]`` at SS) and the inputs by up to 1.3 ps. You
must therefore apply the block's derates of 0.95 early and 1.05 late to the
model's arcs, as the block's constraints do.

The padding is measured with the ``BUFx4_ASAP7_75t_L`` driver that *Port
timing* requires at every input. A stronger driver loses less to the lumped
capacitance. With ``BUFx12f_ASAP7_75t_L`` the models as written read at most
4.87 ps too much hold slack at SS, and the padded models pass. A weaker driver
loses more, and ``BUFx2_ASAP7_75t_L`` leaves ``stream_tdata[37]`` 1.74 ps
above flat timing after the padding.

The figures come from ``make handoff`` of each set with the padding above
(``logs/liberty_raw/liberty_check_ss.txt`` and its TT and FF files for the
models as written, ``logs/liberty_check.txt`` after the padding). The set of
release 1.4 passed the check in the same way after its padding, with no port
of any corner more than 1.0 ps above flat timing. The slew,
driver and derate figures come from side runs of the same two sessions on
release 1.3's set, with the constraints changed in that one respect.


Make targets
============

You run every step through make from the top of the repository. A stage runs
again only when the content of its inputs changes. The build of each release
is given in *rANS latent decoder: release notes*, *Building a release*.

The test command, which continuous integration runs, is ``make ci``. It runs
the sign-off command's function checks (lock, design, bench, coverage,
mutants) on release 1.0's RTL and on the delivered RTL, release 2.1's, and
``make check-handshake-rtl`` shows that release 1.6's patched RTL is the same.
Then, as two make jobs side by side, it runs the layout flows of releases 2.1
and 1.6 at full size from synthesis through detailed routing to GDS, each with
the floorplan and scan check, the early sign-off on its placed DEF, the layout
gate, the spare-cell report, the SRAM pins' box and the equivalence proofs of
the synthesized and the routed netlist. The layout gate asks for no
unconstrained endpoint, legal macros, every supply pin connected, every net
routed, no router marker, and no negative slack unless ``signoff/pending``
lists it. Releases 1.0 to 1.5, with the release 1.1 ECO stage, left CI at
commit 7a67c32, and release 2.0 at commit 4a4957e, since neither release to
take needs their layouts. ``make signoff`` builds them from a clean checkout,
signs them off and holds them to their released DEFs, and ``make
ci-releases`` and ``make ci-compact`` run their CI part alone. CI last ran
them at commits b0acd65 (releases 1.0 to 1.5) and bec7053 (release 2.0).

``make signoff`` builds every stage of release 1.0 from a clean checkout to
GDS and the views (LEF, Liberty for SS, TT and FF), runs the project's own
checks and the whole sign-off, and checks the release's DEF. It then builds
the release 1.1 ECO on that database, runs its own checks and its whole
sign-off and checks its DEF, then builds the 1.6 GHz grade, runs its own
checks and its whole sign-off and checks its DEF against release 1.2's, and
does the same for releases 1.3 and 1.4 against their DEFs. Last it builds
release 1.5, runs its whole sign-off at 1.6 GHz, its own checks at both
clocks and its whole sign-off at 1.45 GHz, and measures the idle power of
releases 1.3 to 1.5. From release 2.0 on it then builds release 2.0, runs its
whole sign-off and own checks at both clocks and holds its DEF and the pin
list, which took it to 161 minutes in a fresh clone of commit e6d7887 (*Sign-off
runs*, *Release 2.0*). Then it builds release 2.1 and release 1.6, runs each
one's bench on the RTL of the release it replaces, its whole sign-off at both
clocks and its own checks, and holds its DEF. In a fresh clone of commit 8fd4fc0 it took 125 minutes
on eight threads while two DRC draws shared the machine. It signed off all
six releases (release 1.5 at both clocks), gave every figure of release 1.5
equal to its release runs' but for the RTL simulation's run time, and rebuilt
all six DEFs byte for byte (*Sign-off runs*, *Release 1.5*).

``make handoff`` builds the full sets of releases 1.1 to 1.5 that you
receive, under ``build/handoff``, ``build/handoff-1600``,
``build/handoff-1600-spares``, ``build/handoff-1600-power``,
``build/handoff-1600-sram-corners`` and ``build/handoff-1450-sram-corners``,
those of release 2.0 under ``build/handoff-1600-compact`` and
``build/handoff-1450-compact``, of release 2.1 under
``build/handoff-1600-compact21`` and ``build/handoff-1450-compact21``, and of
release 1.6 under ``build/handoff-1600-handshake`` and
``build/handoff-1450-handshake`` (*Views*).

.. list-table:: Other make targets
   :header-rows: 1
   :widths: 40 60

   * - Target
     - Result
   * - ``make synth``, ``place``, ``cts``, ``decap``, ``route``, ``final``,
       ``gds``, ``views``
     - the flow up to that stage, under ``build/``
   * - ``make handoff``
     - routed layout, GDS, scan netlist and chain definition, SDC per mode
       (for release 1.5 per mode and corner, at each clock), SPEF and Liberty
       per corner, LEF, stall report, and the spare list of releases with
       spares
   * - ``make check-floorplan``, ``check-layout``
     - floorplan and scan targets, and the layout gate
   * - ``make clock-report``, ``stall-report``, ``vt-share``,
       ``table-write-report``
     - insertion delay and skew, stall sinks, SLVT share, table-commit paths
       (``REPORT_STAGE=final``)
   * - ``make reset-xcheck``, ``scan-shift``, ``equivalence``
     - four-state reset simulation, shift through every chain with the CDF
       write check, equivalence
   * - ``make mutant-proofs``, ``mutant-proofs-sanity``
     - proofs of the two surviving mutants on the real lane, and their
       counterexample runs (outside CI)
   * - ``make decap-leakage``
     - leakage of the decaps from the kit's transistor models
   * - ``make decap-capacitance``
     - capacitance of the decaps from the same models, beside the switching
       power of the sign-off run named by ``POWER_REPORT``
   * - ``make drc-draws``
     - further DRC draws with other seeds on release 1.0, and the windows
       that none checked (use ``make -j 3``)
   * - ``make eco-synth``, ``eco-layout``, ``eco-gds``
     - release 1.1: synthesis of the patched RTL, the ECO on release 1.0's
       database with its list of changes, the GDS
   * - ``make eco-equivalence``, ``eco-own-checks``, ``eco-signoff``
     - release 1.1: equivalence with the patched RTL, the project's checks,
       the whole sign-off
   * - ``make eco-bench-1.0``
     - the release 1.1 bench on the release 1.0 RTL, where each case in
       which the releases differ must fail
   * - ``make eco-drc-draws``, ``eco-image``
     - release 1.1: DRC draws that reach every window the ECO touched, and
       the picture of the ECO's area
   * - ``make ring-model``, ``check-release-1.0``, ``check-release-1.1``
     - the ring model's packet length cases for both releases, and the
       released DEFs against their records
   * - ``make grade-1600``, ``grade-1600-own-checks``,
       ``grade-1600-signoff``
     - release 1.2: the grade's flow to GDS, its project checks, its whole
       sign-off
   * - ``make grade-1600-spares``, ``grade-1600-spares-own-checks``,
       ``grade-1600-spares-signoff``
     - release 1.3: its flow to GDS, its project checks, its whole sign-off
   * - ``make GRADE=1600 TARGET``, ``make GRADE=1600 SPARES=1 TARGET``
     - any stage or check above on release 1.2, under ``build/grade1600``,
       or on release 1.3, under ``build/grade1600-spares`` (for example
       ``path-classes REPORT_STAGE=final``)
   * - ``make GRADE=1600 SPARES=1 spare-report``, ``spare-power``
     - release 1.3: spares by kind and region, ties, loads and reach, and the
       spare list, and the spares' power at TT (``REPORT_STAGE=final``)
   * - ``make grade-1600-spares-drc-draws``
     - release 1.3: further DRC draws (use ``make -j 2``)
   * - ``make grade-1600-power``, ``grade-1600-power-own-checks``,
       ``grade-1600-power-signoff``
     - release 1.4: its flow to GDS, its project checks, its whole sign-off
   * - ``make GRADE=1600 SPARES=1 POWER=1 TARGET``
     - any stage or check above on release 1.4, under
       ``build/grade1600-power``
   * - ``make sram-gates``, ``sram-gates-broken``
     - release 1.4: the directed tests of the SRAM clock gates, and their
       runs on copies of the RTL without each fix, each of which must fail
   * - ``make sram-activity``
     - SRAM reads and writes on the workload run, counted on a release's RTL
       (``SRAM_ACTIVITY_DESIGN``)
   * - ``make idle-power``
     - power of releases 1.3 and 1.4 held for lack of parameters, on their
       final netlists and sign-off parasitics
   * - ``make grade-1600-power-drc-draws``, ``grade-1600-power-drc-priority``
     - release 1.4: DRC draws with the SRAM gates' windows first, then the
       spare islands and the trunk (use ``make -j 3``), and the ranking of
       the windows
   * - ``make check-release-1.3``, ``check-release-1.4``
     - release 1.3's and release 1.4's rebuilt DEFs against their records
   * - ``make grade-1600-sram-corners``,
       ``grade-1600-sram-corners-own-checks``,
       ``grade-1600-sram-corners-signoff``,
       ``grade-1450-sram-corners-signoff``
     - release 1.5: its flow to GDS, its project checks at both clocks, its
       whole sign-off at 1.6 GHz and at 1.45 GHz
   * - ``make GRADE=1600 SPARES=1 POWER=1 SRAM_CORNERS=1 TARGET``
     - any stage or check above on release 1.5, under
       ``build/grade1600-sram-corners`` (``REPORT_CLK_PERIOD_PS=689.65``
       times a report at 1.45 GHz)
   * - ``make handoff-1600-sram-corners``, ``handoff-1450-sram-corners``
     - release 1.5's hand-off set at 1.6 GHz, and the 1.45 GHz set after it
   * - ``make sram-scaling``, ``check-sram-derates``
     - the SRAM derates derived from the kit's Liberty, and the constraints'
       table held to them
   * - ``make sram-paths``, ``sram-box``, ``sram-retime``
     - SRAM path classes of a layout at SS and FF (``SRAM_SPEF``,
       ``SRAM_DERATES``), its SRAM pins held to the derivation's box, and
       releases 1.0 to 1.4 under both sets of derates
   * - ``make idle-power-1.5``
     - release 1.5's idle power against its limit
   * - ``make grade-1600-sram-corners-drc-draws``
     - release 1.5: further DRC draws that reach every window outside the
       SRAMs (use ``make -j 3``)
   * - ``make handoff-liberty-check``
     - the Liberty views of a hand-off set timed against its flat layout
       (``HANDOFF_DIR``)
   * - ``make check-release-1.2``
     - release 1.2's rebuilt DEF against its record
   * - ``make path-classes``
     - worst setup slack of each path class of the plan
       (``REPORT_STAGE=final``)
   * - ``make image``
     - the layout picture and the decap map (``GRADE=1600`` for release
       1.2's, ``GRADE=1600 SPARES=1`` for release 1.3's, ``GRADE=1600
       SPARES=1 POWER=1`` for release 1.4's and ``GRADE=1600 SPARES=1 POWER=1
       SRAM_CORNERS=1`` for release 1.5's, with the spare map)
   * - ``python3 model/cycle_model.py``
     - the cycle model of the window (outside CI)
   * - ``make grade-1600-sram-corners-hold-trace``
     - hold of release 1.5's worst input-port paths at SS, at FF and in the
       flow's session of both, on the routed layout, after the tree and on
       the global routes (``make -j 3``)
   * - ``make grade-1600-sram-corners-route-replay``
     - the router stage's repair of release 1.5 run again on its input, as
       the stage ran and with the constraints read again on the wires'
       estimate, writing nothing back
   * - ``make hold-buffer-count``
     - hold buffers of releases 1.4 and 1.5 by kind of path, and their placed
       cells by the flow's names, after the tree and in the final layout
   * - ``make compact``
     - release 2.0 to GDS, from its own synthesis
   * - ``make compact-trial``
     - release 2.0's flow through the router's global route and repair, with
       no detailed route
   * - ``make compact-trial-summary``
     - the trial's global routes at both clocks beside release 1.5's, with
       the power at one fixed input activity, and the density on the rows
       (``make row-density DENSITY_STAGE=...`` for one stage)
   * - ``make compact-own-checks``
     - release 2.0's project checks at both clocks and its idle power
   * - ``make compact-signoff``, ``make compact-1450-signoff``
     - release 2.0's whole sign-off at 1.6 GHz with its project checks, and
       at 1.45 GHz
   * - ``make compact-drc-draws``
     - the 25 further DRC draws of release 2.0 and the window map
       (``make -j 3``)
   * - ``make compact-hold-buffers``
     - hold buffers of release 2.0 by kind of path after the tree, on the
       global routes and in the final layout, beside release 1.5's
   * - ``make compact-pin-list``, ``make check-compact-pins``
     - write release 1.5's pin list for release 2.0, and hold the committed
       list to release 1.5's layout
   * - ``make compact-2.1``
     - release 2.1 to GDS, from its own synthesis, with the head gate ECO
       stage after the timing ECO
   * - ``make compact-2.1-bench``
     - the sign-off's bench, coverage and mutants on release 2.1's RTL (in CI)
   * - ``make compact-2.1-bench-2.0``
     - release 2.1's bench on release 2.0's RTL, where exactly the three
       runs that check the new reset rule must fail
   * - ``make ci-compact-2.1``
     - release 2.1's flow and CI gates
   * - ``make compact-2.1-own-checks``
     - release 2.1's project checks at both clocks and its idle power
   * - ``make compact-2.1-signoff``, ``make compact-2.1-1450-signoff``
     - release 2.1's whole sign-off at 1.6 GHz with its project checks, and
       at 1.45 GHz
   * - ``make grade-1600-handshake``
     - release 1.6 to GDS, from its own synthesis with the synthesis budget
       of ``latent_ready``, with the enable split after placement
   * - ``make check-handshake-rtl``
     - release 1.6's patched RTL against release 2.1's (in CI)
   * - ``make grade-1600-handshake-bench``
     - the sign-off's bench, coverage and mutants on release 1.6's copy of
       the RTL
   * - ``make grade-1600-handshake-bench-1.5``
     - release 1.6's bench on release 1.5's RTL, where exactly the three
       runs that check the new reset rule must fail
   * - ``make ci-grade-handshake``
     - release 1.6's flow and CI gates (in CI)
   * - ``make grade-1600-handshake-own-checks``
     - release 1.6's project checks at both clocks, its idle power and the
       SRAM clock gate tests
   * - ``make grade-1600-handshake-signoff``,
       ``make grade-1450-handshake-signoff``
     - release 1.6's whole sign-off at 1.6 GHz with its project checks, and
       at 1.45 GHz
   * - ``make grade-1600-handshake-drc-draws``
     - further DRC draws of release 1.6 with release 1.5's seeds
       (``make -j 3``)
   * - ``make grade-1600-handshake-hold-buffers``
     - hold buffers of release 1.6 by kind of path, beside release 1.5's
   * - ``make handoff-1600-handshake``, ``make handoff-1450-handshake``
     - release 1.6's hand-off set at each clock
   * - ``make check-release-1.5``, ``make check-release-2.0``,
       ``make check-release-2.1``, ``make check-release-1.6``
     - the rebuilt DEFs of releases 1.5, 2.0, 2.1 and 1.6 against the
       released ones


Repository
==========

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Folder
     - Contents
   * - ``rtl/``
     - the RTL, one module per file, and the project's SRAM simulation
       models
   * - ``tb/``
     - the self-checking top-level testbench and its reference model
   * - ``model/``
     - the bit-exact reference model, the cycle model of the window rules and
       the ring model of both releases
   * - ``tests/``
     - bench cases written by the model, the reset and scan checks, the
       equivalence job, the mutant proofs, the directed tests of the SRAM
       clock gates, the idle-power simulation and the SRAM access counters
   * - ``constraints/``
     - one SDC per mode (functional, scan shift). The functional one takes
       the grade's period from ``CLK_PERIOD_PS``, and both take the
       kit-scaled SRAM derates of each corner with ``SRAM_DERATES = kit``
   * - ``flow/``
     - the layout stages, from floorplan to final database, the grade's
       settings and the spare islands
   * - ``scripts/``
     - the project's own checks and reports, the spare-cell report, the
       views, the hand-off set and its reference registers, the ECO's cone
       comparison and change list, the decap leakage and capacitance, the DRC
       window map and the pictures
   * - ``signoff/``
     - the sign-off configurations of releases 1.0 to 1.5 (1.5 at both
       clocks), the settings shared by the releases after 1.1, the locked
       limits and the open items
   * - ``eco/``
     - the release 1.1 ECO (the RTL and bench patches, its make include,
       design description and the released DEFs' checksums) and release
       1.4's RTL patch
   * - ``grade/``
     - the 1.6 GHz grade and releases 1.3 to 1.5: their make include, design
       descriptions and the checksums of releases 1.2 to 1.4's DEFs
   * - ``doc/``
     - the plan, the interface specification, the review table, the
       integration notes, the release notes and the pictures
   * - ``runs/``
     - the run table and the records of the runs that decided something
   * - ``tools/``
     - everything that names the in-house tools, with their versions and
       the step that each one runs
