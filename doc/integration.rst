=========================================
rANS latent decoder: integration notes
=========================================

The ``rans_decoder`` block is a hard macro of one flat level, about 80,000
placed cells and ten SRAMs on ASAP7. The chip places four of them, one for
each codec pipeline, on one configuration ring. These notes tell you what you
receive and what the chip must provide around each copy. The ports and
registers are specified in *rANS latent decoder: ports and registers*, and the
floorplan, clock and budgets in *rANS latent decoder: block plan*.


Views
=====

You build the views from a clean checkout with ``make gds views``. They are
written under ``build/layout``:

.. list-table::
   :header-rows: 1
   :widths: 15 35 50

   * - View
     - File
     - Content
   * - GDS
     - ``6_final.gds``
     - the routed layout with the kit's cells merged
   * - LEF
     - ``views/rans_decoder.lef``
     - the abstract: outline, pins on their edges and layers, M9 supply
       straps, obstructions on the layers the block uses
   * - Liberty
     - ``views/rans_decoder_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - one timing view for each corner, each written in a session of its own
       from the final parasitics
   * - Netlist
     - ``6_final.v``
     - the scan-inserted routed netlist
   * - SPEF
     - ``6_final.spef``
     - the parasitics extracted from the final layout
   * - SDC
     - ``6_final.sdc``
     - the block's functional constraints as the layout was closed with them

The timing views are written from the functional constraints without their
driving cells, because the timing model would otherwise count the clock port's
driver into every arc, and hold at the chip would read too well.

The kit has no layout for its SRAMs, so they stand in the GDS as empty cells
named after their masters (``fakeram7_64x256`` and ``fakeram_256x128``). The
chip's final merge must fill them. The SRAMs also have only a typical timing
view, which the block times with a 10% derate, so every Liberty figure whose
path passes through an SRAM is an estimate.


Clocks and resets
=================

``clk`` enters at the pin on the southwest corner, where the codec cluster's
clock spine ends. The insertion delay from that pin to the registers is at
most 380 ps and aims at 320 ps, and you balance the neighbouring engines to
the figure that the Liberty view gives. ``ring_clk`` (50 MHz) enters on the
south edge beside the ring pins and has no phase relation to ``clk``.

Both resets may be asserted and released asynchronously. The block
synchronises each one to its own clock. You must keep both clocks running
while either reset is asserted, and hold each reset for at least 160 ns (8
ring clock periods). A core reset leaves the ring running, so you can reset
one engine without breaking the ring for the other three.

In ``shift`` both clocks run at 100 MHz and ``scan_en`` is held at 1.


Ring
====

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
with room to spare.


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


Power
=====

The supply nets are ``VDD`` and ``VSS``, and their pins are the vertical M9
straps of the block's grid, 1.6 um wide on a 21.6 um pitch, with the M8 mesh
below them. M8 and M9 carry only power, so you connect the chip's grid to the
M9 straps and route no signal over the block on M8 or M9. The block uses M1 to
M7 for its own signals.

The block's static drop is at most 3% of the supply on each rail, counted from
its M9 pins. The drop of the chip's grid up to those pins comes on top, so
the chip must budget it separately. The ten SRAMs take about 28 mW, and the
logic power is measured on the sustained workload run.


What the chip must provide
==========================

* ``clk`` at the southwest corner pin, balanced as above, and ``ring_clk`` on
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
* the supply at the M9 straps, and no signal routing on M8 or M9 over the
  block.
