=================================
rANS latent decoder: block plan
=================================

The ``rans_decoder`` block decodes the latent tensor of the learned-image
codec. It takes one compressed stream and one parameter set per symbol step,
runs eight rANS lanes in lockstep and returns eight int8 latents per cycle.
The chip carries four of these blocks, one for each codec pipeline.

The block is hardened on ASAP7 as one flat level of cells and ten SRAM
macros, and it must close at 1.45 GHz (689.65 ps) at the SS corner (0.63 V,
100 C). With ``LANES`` at its maximum of 8 it synthesizes to 42,123 cells and
places 49,215, fill, taps and decaps left out. The specification estimated
about 80,000 placed cells, and this plan estimated 65,000 synthesized. Because the block is one level, its own timing is the flat
timing, and no timing view of a lower level enters it.

The targets come from the specification (Ittiri-RANS: block implementation
specification, sections Clocks, modes, floorplan and Targets). The ports,
registers, stream format and every ordering rule are given in
*rANS latent decoder: ports and registers*. This plan gives the structure and
the budgets that you need to build and check the layout.


Names
=====

The locked limits use these names, so they must not change.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Name
   * - Level, top module
     - ``rans_decoder``
   * - Core clock and reset
     - ``clk`` (689.65 ps), ``rst_n``
   * - Ring clock and reset
     - ``ring_clk`` (20 ns, asynchronous to ``clk``), ``ring_rst_n``
   * - Modes
     - ``func``, and ``shift`` (both clocks at 10 ns, ``scan_en`` held at 1)
   * - Sizing parameter
     - ``LANES``, planned 8, allowed 5 to 8
   * - CDF table SRAM, one a lane
     - ``fakeram7_64x256``
   * - Stream buffer SRAM, two
     - ``fakeram_256x128``


Units
=====

.. list-table::
   :header-rows: 1
   :widths: 22 53 25

   * - Unit
     - Function
     - Place
   * - ``stream_in``
     - AXI4-Stream input FIFO of two entries with a registered ready, and the
       ping-pong write side
     - west edge, then hub
   * - ``stream_buffer``
     - two ``fakeram_256x128`` with the read side, a beat count and a
       last-beat mark for each buffer
     - hub
   * - ``refill_window``
     - 16-word (256-bit) window, 128-bit beat register, prefix count in lane
       order, word index for each lane, window stall source
     - hub
   * - ``param_queue``
     - four-entry parameter FIFO, one-cycle delivery to the lanes, parameter
       stall source
     - hub
   * - ``frame_control``
     - frame length latched at frame start, state load, symbol count, final
       state check, tail discard, ``FRAME_HOLD``
     - hub
   * - ``stall_control``
     - the trees of the three stall source registers and the OR of them in
       every lane
     - hub and lanes
   * - ``lane`` (``LANES`` copies)
     - midpoint flops, CDF SRAM, ten-stage state loop, latent arithmetic
     - two rows of lanes
   * - ``latent_packer``
     - four-entry output FIFO and the output stall source on its west side
     - east edge
   * - ``ring_node``
     - ring pass-through, packet decode, answer byte, request and acknowledge
       handshake to the core
     - south edge, middle
   * - ``config_regs``
     - core-side registers, 256-bit staging word, commit to every lane
     - hub
   * - Wrappers
     - ``cdf_ram``, ``stream_ram``, ``clock_gate`` (ICG with test enable),
       ``sync_cell``, ``reset_sync``
     - with their users


Lane loop
=========

Every lane holds ten rANS states in a ring of ten pipeline stages, so a state
comes back to P0 exactly ten cycles after it left. All lanes work on the same
state slot in the same cycle. The loop therefore has a budget of ten cycles,
one stage a cycle, and this is fixed by the stream format, which interleaves
exactly ten states per lane.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - P0
     - slot is ``state[15:0]``. The slot is compared with all 32 midpoints
       (flops), and the class selects one result as half, so the class only
       drives a one-bit select. {class, half} is the SRAM address.
   * - P1
     - SRAM read. The class's midpoint (the upper bound of symbol 15) is
       looked up and registered into P2. During a stall the SRAM reads the
       registered P1 address again, so its output still belongs to the P1
       state when the stall ends.
   * - P2
     - The word register, held with the pipeline, feeds sixteen compares of
       slot >= bound[j]. The symbol is 16 x half + the last j that holds, and
       the lower and upper bounds are selected.
   * - P3
     - freq = upper - lower (17 bits) and offset = slot - lower. The radix-4
       Booth digits of ``state[31:16]`` are recoded and registered.
   * - P4
     - nine partial products of freq x (state >> 16), compressed to carry-save
       rows.
   * - P5
     - final add of the product and the offset.
   * - P6
     - The refill request (new state < 2^16) is registered and sent to the hub.
   * - P7
     - In the hub, the requests are counted in lane order and each lane gets a
       word index, registered with the window.
   * - P8
     - The lane selects its word from the broadcast window (16 to 1) and
       registers it.
   * - P9
     - state = refill ? {state[15:0], word} : state, back to P0.

A state refills at most one word a symbol, because the new state is at least
freq, which is at least 1. Bounds never decrease and bound[0] = 0, so a symbol
of zero frequency is never chosen. The mean travels with its state to the
latent register, and the latent is (symbol - 16) + round(mean), rounded half
away from zero. That sum lies in [-80, 79], so the int8 saturation stays in the
RTL but never acts.

Each step at P0 is one of four kinds, which travel with the state: a load
step (no decode, a refill request forced to 1, no latent), a symbol step
(decode and latent), a bubble (the state passes unchanged) and, outside frames
only, an idle step, which carries no state and clocks no lane register. The
latent is registered at the P3 to P4 edge. Loads and bubbles pass their state
through P4 and P5 in the offset field with every Booth digit 0.

Every lane has 44 clock gates: eleven for its stage groups (the 256-bit P2
word has its own, enabled only for symbol steps), one for the step kinds and
requests, and one for each of the 32 midpoint entries.


Window, refill and stall
========================

The window is a circular store of sixteen 16-bit words that is broadcast to
every lane. Behind it a 128-bit beat register holds the next beat read from a
stream buffer. Each cycle P7 reserves as many words as there are requests,
oldest first, counting the words in the window and those of a beat that lands
at the end of the same cycle. Slots reserved by P8 are freed only at an edge
where P8 advances, and a beat lands only at an edge where at least eight slots
are free after that release. The stream buffer reads the same address every
cycle until the beat register takes the beat, and only then moves on, because
the SRAM output is undefined after an idle edge. With these rules P7 always
finds eight words when the input does not throttle.

Beats land eight words at a time into one half of the window, and the window
is emptied at every frame end. Slot ``s`` therefore only ever receives word
``s`` mod 8 of a beat, and the landing needs no rotation.

The stall has three sources, each a single register at its source:

* the window stall (``refill_window``), raised when fewer than eight words are
  available (unreserved window words plus a full beat register) while a frame
  loads, decodes or drains and its last beat has not yet been read,
* the parameter stall (``param_queue``), raised when the queue is empty while
  the frame still has symbol steps to issue,
* the output stall (``latent_packer``), raised when the output FIFO has one free
  entry or less.

The parameter stall is limited to symbol steps to avoid freezing the state
load and the drain of a frame, which take no parameters. An empty queue at the
end of a frame would otherwise hold the pipeline forever and the block would
never become idle. The window stall is limited to a running frame for the same
reason, because between frames the window is empty until the next stream
arrives, and the last latents and final checks of a frame must still leave the
pipeline.

The output FIFO has four entries and raises its stall at three. One latent can
still be on its way from the lanes when the stall rises, so the count never
passes four.

Each source register drives its own buffered tree, and every lane ORs the three
in its own enable logic. On the next edge the stall holds every lane pipeline
register and clock gate and switches each CDF SRAM to its P1 address. It does
not hold the sides that clear it: the stream input, the stream buffer read and
the beat register keep running, the parameter queue keeps accepting and the
output FIFO keeps draining. With input and output never throttling, no stall
occurs inside a frame.


Frames, tables and the ring
===========================

A frame is one compressed stream, ending with the beat that carries
``stream_tlast``, together with ``FRAME_SYMBOLS`` parameter sets. The write
side fills a stream buffer until it holds 256 beats or a last beat, then hands
it to the read side and fills the other one, so every frame starts at the
beginning of a buffer. A frame starts when ``FRAME_HOLD`` is 0, the block is
idle and the frame's first buffer has been handed over.

``frame_control`` then steps through these phases:

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Phase
     - Steps
     - Work
   * - LOAD
     - 20
     - The 10 x ``LANES`` initial states enter through the refill path in two
       passes of the state ring, high words first. No parameter is taken and
       no latent is sent.
   * - SYMBOL
     - ``FRAME_SYMBOLS``
     - one parameter set and one latent beat a step, skipped when
       ``FRAME_SYMBOLS`` is 0
   * - DRAIN
     - 10
     - bubble steps, in which every state is checked against 2^16
   * - FLUSH
     - 2 or more
     - idle steps until the last checks have left the pipeline
   * - DISCARD
     -
     - the unread rest of the stream is dropped up to the last beat, and the
       window is emptied

A mismatch at the check, or a refill that finds no word left after the last
beat, sets the sticky ``FRAME_ERROR``. The frame length is latched at
frame start, so a write to ``FRAME_SYMBOLS`` takes effect at the next frame.

``FRAME_HOLD`` resets to 1, so after a core reset no frame starts until you
have written ``FRAME_SYMBOLS`` (and, after power-up, the tables) and cleared
``FRAME_HOLD``. The parameter link has no frame marker, so after a core reset
both sources must restart at a frame boundary.

A table is loaded into a 256-bit staging word, sixteen bounds at a time, and a
commit writes the staging word to address {class, half} of every lane's SRAM
in one cycle. A commit for half 1 also loads the class's midpoint flops in
every lane. The commit's SRAM write does not depend on the stall. A commit is
accepted only while the synchronised, registered ``COMMIT_READY`` status
(``FRAME_HOLD`` = 1 and idle) is set, so a commit can never meet a running
frame, and only a later ring write can start one.

The ring runs at 50 MHz, one byte wide, with one register stage in every block,
and the chip chains four blocks on it. The four blocks are identical, so none
has an ID of its own. The first byte of each packet is a hop count instead. A
block takes a packet whose ID arrives as 0 and forwards every packet with the
ID decreased by one, so the master reaches the n-th block after it with ID n,
counting from 0, and no extra port is needed. Each packet for the block is
marked accepted or refused in its last byte as it passes. The master repeats a
refused packet before anything else, and it sends a block's next packet only
after the previous one came back accepted. This keeps the order of the writes,
so a commit can never overtake a staging write that was refused.


Clocks and resets
=================

``clk`` runs at 1.45 GHz in ``func``. ``ring_clk`` runs at 50 MHz and is
asynchronous to it. In ``shift`` both run at 100 MHz. Both resets are asserted
asynchronously by the cluster and synchronised inside the block by
``reset_sync``. All flops use a synchronous reset, and only control state is
reset. Signals between the domains cross through ``sync_cell`` two-flop
synchronisers, and the handshake holds its data stable while the request is
high. The reset lengths and what a reset of one domain alone does are given in
*rANS latent decoder: ports and registers*, section Resets.

Every pipeline register group sits behind a ``clock_gate`` (the kit's
``ICGx1_ASAP7_75t_SL``), enabled by the stage's valid bit and disabled by the
stall. The gates sit at the leaf level, each driving its registers directly or
through one buffer, so that a gate sees its clock close to its registers'
clock.


Test
====

The block has full scan in 20 chains. The scan flops (SDFH, which have only
QN, so the chains invert) are swapped in after the floorplan and stitched by
location after the first global placement:

* chain ``c`` from 0 to 18 takes the ``c``-th horizontal band of the core
  domain's flops, counted from the south, in order from west to east, with
  its input on the west edge and its output on the east edge at the band's
  height,
* chain 19 takes the ring domain's flops from west to east, with both ends on
  the south edge.

The first stage of every synchroniser, whose input comes from the other
domain or from a reset port, stays a plain flop on no chain, so that it feeds
only its second stage.

``scan_en`` is the test enable of every clock gate and, after insertion, the
select of every scan mux. It enters on the south edge and is buffered as a
tree. The scan ports stand in the RTL with ``scan_out`` tied low until
insertion.


Floorplan
=========

Area
----

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Estimate
     - Derivation
   * - Synthesized cells
     - 65,000
     - lanes about 85%
   * - Cell area with scan
     - about 9,000 um2
     -
   * - CDF macros
     - 12,449 um2
     - 8 x 33.25 x 46.8 um
   * - Stream buffer macros
     - 2,809 um2
     - 2 x 16.72 x 84 um
   * - Cells and macros
     - 24,258 um2
     -
   * - Core at 62%
     - 39,126 um2
     - 24,258 / 0.62
   * - Core outline, 2:1
     - about 280 x 140 um
     - sqrt(39,126 / 2) = 139.9 um

The macro sizes are those of the kit's LEF views. The outline in this table is
an estimate only. The die outline was set at the first synthesis, so that the
synthesized cells (each flop counted at the size of its scan twin) and the
macros fill 62% of the core. The first synthesis gave 42,155 cells (the lanes
87% of them), fewer than the estimate, with about 8,900 um2 of cell area at
placement. The lane count is already at the top of its range (8), so the
block keeps this size.

RTL freeze
----------

The RTL is frozen, and the outline below is frozen with it. From here on an
RTL change needs a reason from a report, a review or a failing test. The
outline is the one that the starting utilization of 62% gave at the first
synthesis.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Die outline
     - 281.34 x 140.67 um (39,576 um2), origin at (0, 0)
   * - Core outline
     - (2.16, 2.16) to (279.18, 138.51) um, 277.02 x 136.35 um (37,772 um2)
   * - Starting utilization
     - 61.9% at the floorplan (cells at scan size and macros over the core)

One RTL change has been made since the freeze, for the layout review's finding
LR1: every CDF SRAM write enable is held off while ``scan_en`` is high.

The starting utilization counts no decaps. After the clock tree, decaps are
placed beside the SRAMs, along the clock trunk and around the stall sources
and their clock gates, which takes the cells, taps and macros from 63.9% to
72.1% of the core. Fillers then fill every gap left after routing.

Placement
---------

The die is a 2:1 rectangle with the long side east-west, laid out along the
data flow. From west to east it holds the input registers, the west half of the
lanes, the hub, the east half of the lanes and the output packer. The core sits
2.16 um inside the die on every side, on whole rows (0.27 um) and sites
(0.054 um).

The hub column in the middle holds the two stream buffers, with an 18 um
channel between them. Buffer 0 is mirrored (MY) west of the channel and
buffer 1 unmirrored east of it, so both pin edges face the channel, which
contains the window, the queues, frame control and configuration. Lanes 0 to 3
lie west of the hub and lanes 4 to 7 east of it, in two rows of two on each
side:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Lane
     - Half
     - Row
     - Macro position
   * - 0, 2
     - west
     - north, south
     - at the west core edge
   * - 1, 3
     - west
     - north, south
     - with equal gaps to the outer macro and the hub
   * - 4, 6
     - east
     - north, south
     - with equal gaps to the outer macro and the hub
   * - 5, 7
     - east
     - north, south
     - at the east core edge

Every CDF macro is placed flush with the north or south core edge and faces
its pin edge (a vertical edge with M4 pins) towards the hub. The window, the
parameters and the latents draw each lane's logic towards the hub, so the
logic then lies between its own macro and the next macro or the hub. The
north row uses the orientations R0 and MY, the south row MX and R180, so the
read data end of every pin edge faces the centre line. Every macro has a 2 um
halo and its pins on the M4 tracks. Two macro rows take 2 x 46.8 = 93.6 um of
the estimated 140 um height, which leaves about 46 um along the centre line for
the window bus and the lane logic between the macros.

Parameters reach the lanes through a delivery register for each lane in the
hub, because that path is outside the state loop. Lane results go straight to
the output FIFO, since lane 0 lies about 280 um from it (about 140 ps), and an
extra register stage there would need a lower FIFO threshold, which would stall
a never-throttled output.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 22 48 15 15

   * - Edge
     - Ports
     - Count
     - Layer
   * - west
     - ``stream_*``, ``param_*``
     - 261
     - M4
   * - west
     - ``scan_in[18:0]``, one at the middle of each chain's band
     - 19
     - M6
   * - east
     - ``latent_*``
     - 66
     - M4
   * - east
     - ``scan_out[18:0]``, one at the middle of each chain's band
     - 19
     - M6
   * - south, middle
     - ``ring_*`` within 12 um of the centre, ``ring_clk`` and
       ``ring_rst_n`` just west of them
     - 20
     - M5
   * - south, east of the ring
     - ``scan_en``, ``scan_in[19]``, ``scan_out[19]``
     - 3
     - M5
   * - south, at the southwest corner
     - ``clk`` (3 um from the corner), ``rst_n`` (4 um)
     - 2
     - M5

The west edge carries 261 data pins on M4 along about 140 um, one every
0.54 um, which is about eleven M4 tracks a pin. The scan pins use M6 to leave
the M4 tracks to the data. The data pins are ordered along their edge by a
first placement of the cells, so that each pin lies near the logic it serves.

Layers and power grid
---------------------

Signals use M1 to M7, and the router uses M2 to M7 (M4 to M7 for the clock).
M8 and M9 carry only power. Well taps are placed every 25 um.

.. list-table::
   :header-rows: 1
   :widths: 15 20 20 20 25

   * - Layer
     - Direction
     - Width
     - Pitch
     - Use
   * - M1
     - rails
     - 0.018 um
     - one row
     - cell rails
   * - M2
     - rails
     - 0.018 um
     - one row
     - doubles the M1 rails
   * - M5
     - vertical
     - 0.12 um
     - 5.4 um
     - straps
   * - M6
     - horizontal
     - 0.288 um
     - 5.4 um
     - straps
   * - M7
     - vertical
     - 0.544 um
     - 10.8 um
     - straps
   * - M8
     - horizontal
     - 1.6 um
     - 21.6 um
     - mesh
   * - M9
     - vertical
     - 1.6 um
     - 21.6 um
     - mesh and block pins
   * - M5 over SRAMs
     - vertical
     - 0.12 um
     - 2.7 um
     - ties each SRAM's M4 supply pins

The straps connect over stacked vias. The rails are doubled on M2 because a
lone V1 of a stack to M5 has no M2 end-cap, and a signal V1 beside it then
breaks the V1 corner spacing rule, which the router does not check. The supply
nets are ``VDD`` and ``VSS``.
The block's supply pins are the M9 straps, which are also the feed points of
the drop analysis.


Clock plan
==========

The clock pin sits at the southwest corner, where the codec cluster's spine
ends. A trunk of ``BUFx16f_ASAP7_75t_SL`` buffers, one every 105 um or less,
runs north along the west edge to the centre line and then east along it to
the hub centre. It is routed on M6 and M7 with double spacing. The width stays
single, because those layers allow no width between 32 and 160 nm. The trunk
buffers are fixed, and the tree builder grows a balanced tree from the hub tap,
with the gated branches balanced against each other, a skew goal of 40 ps and
a slew limit of 60 ps. The upper levels of the tree use M6 and M7 as well.

The SRAM clock pins are taken off the clock net before the tree is built,
because the builder would otherwise give them a tree of their own that reaches
them far ahead of the registers. Each one is then hung on the register tree
near its nearest clock gate, through buffers that bring it to the registers'
mean arrival. The CDF SRAMs are set 30 ps later than that mean, which gives
the stall path to their address pins 30 ps more (see Timing plan), and costs
the same from the 429.65 ps of P1.

The trunk, the tree buffers and the clock gates are SLVT, about 1,500 cells.
An LVT tree reaches the northeast corner (about 420 um of wire) in about
355 ps with derate, too close to the cap. The insertion delay budget is:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Value
     - Margin to cap
   * - Insertion delay cap (specification)
     - 380 ps
     -
   * - LVT estimate to the northeast corner
     - 349 to 357 ps
     - 23 to 31 ps
   * - Target after the first SLVT tree
     - 320 ps
     - 60 ps
   * - Skew between registers
     - at most 60 ps
     -

The LVT estimate counts three BUFx16f over 210 um to the hub, a three-level
tree to the northeast corner and a leaf gate with 20 flops, before detours and
balancing. The 60 ps margin of the SLVT target is meant for those. The
registers at the ports are kept near the mean clock arrival, because the port
budgets count from it.


Timing plan
===========

Corners and derates
-------------------

Setup and hold are checked at SS with 5% OCV derate, and hold also at FF. The
clock uncertainty is 20 ps for setup and 8 ps for hold. The SRAMs have only a
typical view, so releases 1.0 to 1.4 give them a 10% derate at every corner
(clock to output 240 ps, setup and hold 55 ps). Well-repeated wire costs about
0.5 ps/um at SS. LVT is the default Vt, SLVT is used only where a path needs
it, and RVT where leakage can be saved. SLVT is limited to 28% of the cells by
the specification.

The 10% has no derivation. From release 1.5 on, the SRAMs' timing at SS and FF
is scaled from the kit's own cells, as below. TT keeps the 10%, since the view
is the SRAM's own typical one.

SRAM scaling from the kit (release 1.5)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make sram-scaling`` (``scripts/sram_scaling.py``) reads the kit's Liberty at
SS, TT and FF for the flops DFFHQNx1, x2 and x3 and the buffers BUFx2, BUFx4
and BUFx6f, each in the four flavours LVT, RVT, SLVT and SRAM. It compares
each corner with TT over a box of operating conditions that covers the SRAM
pins: clock slew 15 to 45 ps, data slew 3.5 to 120 ps, read-data load 0.5 to
8 fF. The grid of the box is the kit's own table points inside it plus its
edges, interpolated bilinearly. An edge outside a table (0.5 fF, below the
tables' 0.72 fF) is clamped to the table's first point, never extrapolated.
The data slew's lower edge was 4 ps until release 2.0, whose CDF address pins
reach 3.72 ps at FF. Both edges lie below the tables' first point (5 ps) and
clamp to it, so the wider box left every fit and derate as it was.
The buffers are read over clock and data slews (15 to 120 ps).

* Clock to output takes the ratio at every grid point of the flops' CLK to QN,
  rise and fall, and of the buffers' delay, which stands for the SRAM's decoder
  and drivers.
* Setup and hold of a flop are differences of internal delays, and their
  tables run from about -15 to +40 ps. A ratio at one point near zero can take
  any value. Each table therefore gets one scale, the least-squares fit of its
  corner values to its typical ones over the grid (sum of TT times corner over
  sum of TT squared). A table whose typical values have an RMS under 10 ps over
  the grid gives no fit.
* A check is never scaled by less than the clock to output of its corner,
  because the SRAM's setup and hold are delays of its own periphery.

Each kind takes its worst ratio over the cells, flavours and tables. The late
derate is the greatest ratio times 1.05 and the early one the least ratio
times 0.95, both rounded outward to 0.01. No derate is weaker than the 10% of
releases 1.0 to 1.4: late delay at least 1.10, early delay at most 0.90,
setup and hold checks at least 1.10.

.. list-table:: SRAM derates, from ``make sram-scaling``
   :header-rows: 1
   :widths: 18 22 12 12 12 12

   * - Arc
     - Ratio to TT, SS / FF
     - SS derate
     - FF derate
     - SS value (ps)
     - FF value (ps)
   * - Clock to output, late
     - 1.617 / 0.843
     - 1.70
     - 1.10 (floor)
     - 371
     - 240
   * - Clock to output, early
     - 1.211 / 0.668
     - 0.90 (ceiling)
     - 0.63
     - 196
     - 137
   * - Setup (late check)
     - 1.617 (fit 1.589) / 0.843 (fit 0.815)
     - 1.70
     - 1.10 (floor)
     - 85
     - 55
   * - Hold (early check)
     - 1.617 (fit 1.468) / 0.874
     - 1.70
     - 1.10 (floor)
     - 85
     - 55

At TT every value stays at 240/196 ps and 55 ps. The greatest clock-to-output
ratio at SS, and the least at FF, is DFFHQNx3 in the SRAM flavour at 15 ps
clock slew and 8 fF. The greatest setup fit at SS is DFFHQNx1 (RVT, rise, RMS
13.3 ps), and the greatest hold fit DFFHQNx1 (SRAM flavour, fall, RMS
19.6 ps). Both lie under the clock-to-output ratio, which therefore sets the
SS checks. The fits move little with the RMS floor. Between 8 and 12 ps the
greatest setup fit at SS stays 1.589, and the hold fit stays 1.468 from 6 to
14 ps. Only a floor of 6 ps lifts the setup fit above the clock-to-output
ratio, to 1.688, which would give a setup of 89 ps in place of 85.

An earlier form of this method took the check ratios point by point, above a
10 ps floor on the typical value, over LVT to SLVT alone. It gave setup 102 ps
and hold 96 ps at SS. The worst points had typical values just above the
floor, and a floor of 8 or 11 ps moved the setup from 89.5 to 104.5 ps, so that
form was dropped. It also left out the kit's SRAM flavour, which sets the
clock to output (371 ps, against 351 without it).

The scaling leaves the SRAM's output transition at its typical table (about
9 ps at the read loads of at most 8 fF). A 1.6 times slower edge at SS would
add about 2 ps in the first cell, and the read paths keep over 80 ps at SS in
every release (section *SRAM timing at the corners (release 1.5)*). The
scaling rests on cells of the kit that stand in for the SRAM, so every slack
through an SRAM pin stays an estimate.

The box was first set at 8 ps and 6 fF. Release 1.5's layout has an address
pin driven at 4.5 ps at FF and read loads up to 5.9 fF, so the box was
widened to 4 ps and 8 fF, which leaves every derate as it was. Both released
layouts timed for the plan (releases 1.1 and 1.4, sign-off parasitics,
SS/TT/FF, ``make sram-box``) lie inside the box, with two exceptions in each.
Write data
reaches 419 ps (1.1) and 430 ps (1.4) at SS on 72 fF nets that fan out to four
CDF SRAMs. The SRAM views carry a ``default_max_transition`` of 227 ps, but the
timer applies that default to output pins only, so no limit held these nets,
and their timing lies beyond the SRAM tables' last slew (227 ps). Release 1.5's
flow gives every SRAM input a limit of 110 ps, and ``make sram-box`` holds its
layout to the box at every corner.

The constraints (``func.sdc`` and ``shift.sdc``) carry the table as
``sram_kit_derates``, held to the script's output by ``make
check-sram-derates``. ``SRAM_DERATES = kit`` selects it, and releases 1.0 to
1.4 run without it, so their constraints time exactly as before. The sign-off
asks for at least 10% on an instance with only a typical view and takes a
larger derate (*signoff help limits*, ``typical_view_derate_percent``). The
timer holds one derate for all the corners of a session, so:

* A session of one corner takes that corner's row. This covers each of the
  sign-off's sessions (``SIGNOFF_CORNER`` of SS, TT or FF), every project
  report (``REPORT_CORNER``), each hand-off view (``VIEW_CORNER``) and
  synthesis, which times SS alone (``SRAM_DERATE_CORNER``). A corner name
  without a row stops the constraints with an error.
* The layout flow times SS and FF in one session. It reads SRAM views scaled
  to each corner (``scripts/sram_views.py``, copies in the build folder,
  rounded outward to 1 fs) and keeps the 10% on top. The scaling makes the
  binding side of each arc exact: at SS the late clock to output (371 ps),
  setup (85 ps) and hold (85 ps); at FF the early clock to output (137 ps),
  setup and hold (55 ps). The other two sides read 303 ps (SS early, against
  196) and 168 ps (FF late, against 240) in the flow. They bound only hold
  through the read data at SS and setup at FF, which keep over 90 ps in every
  release, and the sign-off times them exactly. The scaled copies never reach
  the sign-off, whose configurations name the kit's views.
* A session of several corners without the scaled views stops with an error.

State loop
----------

The loop is ten stages of one period each, 10 x 689.65 = 6,896.5 ps, and may
not take an eleventh cycle, because the stream interleaves exactly ten states.
Each stage has the period less the 20 ps setup uncertainty, 669.65 ps, for its
register's clock to output, its logic and wire, and the next register's setup.
P1 is the tightest in kind, because the SRAM's clock to output takes 240 ps of
it, which leaves 429.65 ps for the 256-bit word's wire to the P2 register and
its setup. The multiply is split over P3 (Booth recode), P4 (partial products
and carry-save) and P5 (final add) so that no stage holds more than one of
those steps.

Refill wires
------------

The P6 request runs about 160 um from a lane to the hub, and the P7 window and
word indices run about 160 um back to every lane. At 0.5 ps/um each wire costs
about 80 ps. Both paths must keep at least 250 ps of slack. With 84 ps of clock
to output, that leaves 669.65 - 84 - 80 - 250 = 255.65 ps for the prefix
count in P7, or for the 16-to-1 select in P8, and the register's setup.

Stall path
----------

The stall from the east output FIFO to the far-west clock gates (about
375 um) is the tightest path in the block. Its budget, counted on an ideal LVT
layout:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Segment
     - ps
   * - Clock arrival at the east FIFO register
     - 187
   * - Clock to QN
     - 84
   * - 140 um to the hub
     - 71
   * - OR3
     - 58
   * - 210 um to the far-west lane
     - 135
   * - Fanout
     - 46
   * - Clock gate enable
     - 20
   * - Arrival with derates
     - 633
   * - Required at a clock gate whose clock arrives 97 ps early
     - 712
   * - Slack
     - 79

That slack is too small to hold through placement, so every source register
drives its own tree with SLVT repeaters along planned routes, every lane ORs the
three stalls locally, the output stall register sits on the packer's west side,
and the clock gates sit at the leaf level, which removes most of the 97 ps
early gate clock. The stall report (worst slack and arrival spread at every
stall sink, at SS and FF) tracks the path from the first placement on.

The CDF SRAM address select is a stall sink too, and the tightest one. In the
netlist of a lane alone, the stall reaches ``addr_in`` through three gates in
about 225 ps, and the SRAM needs 55 ps of setup. Counted from the clock edge
at the source register, the stall needs 84 ps of clock to output and 206 ps of
wire on the route above, 305 ps with derate. That leaves
669.65 - 305 - 225 - 55 = 84.65 ps, from which the skew between the FIFO
register's clock and the far-west SRAM's clock (at most 60 ps) must still
come. Only about 25 ps would therefore be sure, so the CDF SRAM clocks are
placed 30 ps after the registers' mean arrival, and the stall report includes
the SRAM address pins among its sinks.

Exceptions
----------

The exceptions are few, and each has its reason beside it in the constraints:

* The staging word is held stable for a cycle before and after each commit, so
  its path to the SRAM write data pins gets a one-cycle hold multicycle,
  backed by a testbench assertion. Other SRAM inputs are fixed for hold with
  buffers.
* Paths between ``clk`` and ``ring_clk`` end at a synchroniser or at request
  fields that the handshake holds stable for a ring cycle before the request
  rises. Each direction gets a maximum delay of one core period (689.65 ps)
  without clock latency and no hold check.
* ``rst_n`` and ``ring_rst_n`` enter only through their synchronisers and get
  the same maximum delay without a hold check.
* ``scan_en`` is held at 0 by case analysis in ``func``.


Ports
=====

Port budgets count from the mean clock arrival at the registers, because the
neighbouring engines are balanced to this block's insertion delay. The budget
is the time the outside takes, and the block has the rest of the period less
the setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 30 14 18 18 20

   * - Interface
     - Edge
     - Outside
     - Inside
     - Mode
   * - Stream (``stream_*``)
     - west
     - 310 ps
     - 359.65 ps
     - ``func``
   * - Parameters (``param_*``)
     - west
     - 275 ps
     - 394.65 ps
     - ``func``
   * - Latents (``latent_*``)
     - east
     - 345 ps
     - 324.65 ps
     - ``func``
   * - Ring (``ring_*``)
     - south
     - 8 ns
     - 11.98 ns
     - ``func``
   * - Scan (``scan_in``, ``scan_out``)
     - west, east, south
     - 4 ns
     - 5.98 ns
     - ``shift``

A budget applies to every signal of its interface in the direction that it
flows, so ``latent_ready`` is an input with 345 ps and ``stream_tready`` an
output with 310 ps. The minimum delay outside is 0 on every port.

The scan inputs of the flops are timed in both modes, so every port has a
budget in both. In ``func`` the scan ports of chains 0 to 18 keep the shift
mode's share of the period, 40% or 276 ps, and those of chain 19 the ring's
8 ns. In ``shift`` every functional port has 4 ns of the 10 ns period.

Every input is driven by ``BUFx4_ASAP7_75t_L``, which stands for the
boundary repeater of the neighbouring block. Every output is loaded with 4 fF.
That is about 20 um of M4 and M5 wire to that repeater at roughly 0.15 fF/um
(3 fF), plus one ``BUFx4_ASAP7_75t_L`` input (0.53 fF at SS and 0.60 fF at
FF), rounded up. The platform's placement estimate for M4 and M5 is higher,
0.17 to 0.19 fF/um, and at that figure 4 fF covers about 18 um of wire.

Every port but the two clocks is buffered at its pin. Each input drives a single
``BUFx4_ASAP7_75t_L``, which is kept through every later timing repair, so the
load that a neighbour sees at an input pin stays that of one buffer input.
``scan_en`` gets a buffer tree of its own.


Power and IR drop
=================

The specification allows a static drop of 3% of the supply on each rail,
counted from the M9 block pins. That is 21 mV at the 0.7 V typical supply and
18.9 mV at 0.63 V. The SRAM power assumed by the specification is:

.. list-table::
   :header-rows: 1
   :widths: 35 15 20 30

   * - Macro
     - Count
     - Power
     - Density
   * - ``fakeram7_64x256``
     - 8
     - 2.5 mW each
     - 1.6 W/mm2
   * - ``fakeram_256x128``
     - 2
     - 4 mW each
     - 2.8 W/mm2
   * - All macros
     - 10
     - 28 mW
     -

The stream buffers are the densest load. Every SRAM therefore gets M5 straps
over it at 2.7 um, half the pitch of the core straps, which tie its M4 supply
pins to the grid above. At 0.7 V the ten macros draw about 40 mA. The logic
power comes from the sustained workload run, which also drives the drop
analysis, so the drop is known only once the block is routed.


1.6 GHz grade
=============

The grade is release 1.1's function closed at 1.6 GHz (625 ps) at SS, in
release 1.1's outline (281.34 x 140.67 um) and with its pins in the same
places and order. Every other limit of the specification stands as written:
the port budgets in picoseconds, 20 ps setup and 8 ps hold uncertainty, 5%
OCV, insertion delay at most 380 ps, skew at most 60 ps, SLVT at most 28% of
the cells, a static drop of at most 3% per rail, and eight latents a cycle.
The SRAM power assumed for the drop scales with the clock, to 2.76 mW a CDF
macro and 4.41 mW a stream buffer. Inside the outline the layout is new:
macro places, Vt, power grid, clock tree and placement may all change.

Starting point
--------------

The budgets below come from release 1.1's routed layout, timed at SS with the
flow's own extraction by ``scripts/path_classes.tcl``, which gives the worst
setup slack of each path class at 689.65 ps. At 625 ps every register path
loses 64.65 ps of slack, and so does every port path, because the port
budgets are fixed in picoseconds. A class needs the change in the last
column, in ps, to close at 625 ps.

.. list-table::
   :header-rows: 1
   :widths: 22 42 12 12

   * - Class
     - Worst path in release 1.1
     - Slack at 689.65
     - Slack at 625
   * - P0 to the SRAM address
     - ``p0_state`` through the midpoint select to ``addr_in``
     - +10.6
     - -54.1
   * - P1 SRAM read
     - ``rd_out`` to ``p2_word``
     - +337.9
     - +273.3
   * - P1 class to ``p2_top``
     - ``p1_class`` through the midpoint select to ``p2_top``
     - +41.6
     - -23.1
   * - P2 compares
     - ``p2_state`` through the sixteen compares to ``p3_upper``
     - +46.2
     - -18.5
   * - P3 Booth recode
     - ``p3_kind`` to ``p4_offset``
     - +64.6
     - -0.1
   * - P4 multiply
     - ``p4_one`` through the partial products and five full adders to ``p5_sum``
     - +16.8
     - -47.9
   * - P5 sum
     - ``p5_offset`` through the final adder to ``p6_state``
     - +19.3
     - -45.4
   * - P6 request to the P7 prefix count
     - ``p7_request`` of lane 1 to ``release_half`` in the hub
     - +33.0
     - -31.7
   * - P8 window select
     - ``word_zero`` to ``p9_word``
     - +103.3
     - +38.7
   * - P9 state
     - ``p9_request`` to ``p0_state``
     - +175.7
     - +111.1
   * - Stall
     - ``stall_param`` to ``reserved`` in the window
     - +37.4
     - -27.3
   * - CDF SRAM write enable and data
     - ``table_write`` to ``we_in``, ``stage`` to ``wd_in``
     - +119.2
     - +54.6
   * - Input ports
     - ``latent_ready`` to the output FIFO's ``stored`` count
     - +28.6
     - -36.1
   * - Output ports
     - core reset to ``stream_tready``
     - +68.8
     - +4.2
   * - Stream buffer inputs
     - ``entry_read_slot`` to the stream SRAM's ``wd_in``
     - +71.4
     - +6.8

The worst paths of P4 and P5 run through RVT full adders of 65 to 82 ps each.
Release 1.1 has 13.3% SLVT cells, most of them in the clock tree and the
stall trees, so up to 14.7% of the cells, about 7,200, can still change to
SLVT. The SRAM address path holds a 39 ps hold buffer, placed by hold repair
on the shared last gates of the path.

Changes by class
----------------

Synthesis runs with the grade's constraints, at 625 ps, and at its highest
effort, so that every cone is built for the shorter period before layout
starts. The rest of the flow is release 1.1's, with the grade's settings.
Timing repair then chooses cell size and Vt path by path.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Class
     - Change
   * - P0 to the SRAM address
     - The CDF SRAM clock stays 30 ps after the register mean, as in release
       1.1. A later SRAM clock would give the address more time, but it puts
       the SRAM clock pins more than 60 ps after the earliest registers and
       needs more hold delay on the same pins, which repair places partly on
       gates that the long path shares. The address is closed by synthesis
       at 625 ps and by repair.
   * - P1 class, P2 compares, P3 recode
     - Synthesis at 625 ps, then size and Vt by timing repair.
   * - P4 multiply, P5 sum
     - Synthesis at 625 ps, which maps the full adders for the shorter
       period, then size and Vt by timing repair. The multiply of each lane
       stays packed beside its own registers.
   * - P6 request, P7 prefix count
     - The worst request comes from a lane next to the hub, so the time goes
       in the prefix count and release logic, not in the wire. Synthesis at
       625 ps and repair of those cones; no change to the wires.
   * - Stall
     - The stall trees keep their SLVT repeaters, and the stall report is
       read after every placement and route.
   * - Input and output ports
     - The port registers and the logic behind ``latent_ready`` are built
       for 625 ps by synthesis and repaired with the rest. The output packer
       stays against the east edge.
   * - Hold
     - Hold is repaired at FF and SS after every setup repair, since faster
       cells shorten the early paths as well.
   * - Scan enable tree
     - ``scan_en`` is held at 0 in the functional mode, so the timer sees no
       transition below its port buffer. Design repair after the clock tree
       and on the global routes lifts that case analysis, so that the tree's
       slew is repaired like any net's.

The clock tree is release 1.1's: SLVT trunk, tree buffers and clock gates,
insertion delay 250 to 279 ps against the cap of 380 ps. The skew limit of
60 ps is applied to every clock pin of the core clock, the SRAMs' included:
release 1.1 reads 51.8 ps on that count. The stall and the window reach every
lane in one cycle as before.

The pins are not placed again. The grade's pin stage places every signal pin
where release 1.1's routed DEF has it, on the same layer and with the same
shape, and stops if one differs.

SLVT share
----------

SLVT goes only where synthesis or timing repair finds a path short of time,
never as a swap of a whole unit. Every run reports the share, counted over
the placed cells without fillers, taps and decaps. The cap of 28% leaves room
for about 7,200 more SLVT cells than release 1.1 has. LVT is not capped, and
repair tries the cheaper step first.

RTL
---

The grade starts from release 1.1's RTL unchanged. The RTL changes only for a
class that a placed or routed path report shows the layout cannot close, as a
patch of the grade applied after release 1.1's patch. The lane loop stays ten
stages and the stall stays registered once at its source. A change that moves
a register or a stage boundary must pass the locked testbench unchanged, and
an assertion or a proof covers it. No change is planned ahead of the first
path reports.

Power and IR drop
-----------------

Switching power grows with the clock, by 1.6 / 1.45, and leakage with the
SLVT share. Release 1.1 takes 79.3 mW on the workload run, so the grade
should take about 90 mW. The drop was 1.42% and 1.01% on the two rails. At
the grade's power it should stay under 2%, against the limit of 3%.

Runs
----

The grade is judged at placement and at global route. Detailed routing starts
only when placed timing is within 5% of the period (31 ps) and global routing
has no overflow. The last misses are fixed on the routed database by the ECO
stage.


Spare cells (release 1.3)
=========================

Release 1.3 is release 1.2, the 1.6 GHz grade, with spare cells designed into
its base layers, so that a logic fix found after the base layers are made can
be made in the metal layers alone. Its function, RTL, testbench, limits,
outline and pins are release 1.2's. Inside the outline the layout is new.

Starting point
--------------

Release 1.2's synthesized netlist and its floorplan, macro places, pins, taps,
power grid and scan insertion are all that release 1.3 needs before
placement, since none of them depends on the spares. Release 1.3 therefore
starts from release 1.2's scan-inserted floorplan, and its own flow begins at
placement. Synthesis is release 1.2's, so the equivalence proofs and the
sign-off's ``equiv`` check compare release 1.3's routed netlist with release
1.2's synthesized netlist and RTL.

Release 1.2's routed layout, timed at SS with its own extraction, has 28,292
timed endpoints. Their setup slack at 625 ps is spread as follows (one SS
session over every endpoint of the grade's release layout):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Setup slack at SS
     - Endpoints
     - With at least this slack
   * - under 20 ps
     - 29
     - 100%
   * - 20 to 50 ps
     - 332
     - 99.9%
   * - 50 to 75 ps
     - 352
     - 98.7%
   * - 75 to 100 ps
     - 931
     - 97.5%
   * - 100 to 150 ps
     - 1,899
     - 94.2%
   * - 150 ps or more
     - 24,749
     - 87.5%

Cost of a fix
-------------

A fix that passes through a spare gate costs its path the gate's delay and
the detour of its wires. With the spare at a Manhattan distance D from the
logic it joins, the fix adds about 2D of wire, out to the island and back. A
metal-only fix cannot resize the driver ahead of the spare, so the cost is
taken with the slowest drivers that the flow uses (no fractional drive
strengths are allowed): a flop's output at 5.9 ps/fF at SS, whose slew at
4 fF slows the spare itself to about 26 ps. From the kit's SS Liberty, the
flow's wire values (0.173 fF/um, 32 ohm/um) and the 5% OCV:

* a fix through one SLVT inverter, NAND2, NOR2, AOI22 or OAI22 costs about
  30 ps plus 1.8 ps for each um of D;
* a fix through the SLVT AO22 multiplexer costs about 35 ps (its slowest arc
  is 29 ps) plus 1.8 ps for each um of D.

At the plan's distances below (19 um for the kinds in every island, 33 um
for those in full islands only) that is about 64 ps and 95 ps. 97.5% of the
endpoints have 75 ps or more, and 94.2% have 100 ps or more. A fix through
several spares in series, such as release 1.1's below, costs each gate's
delay, and fits where the path has the slack for it. A path that has not
is a case for a base-layer change.

Mix
---

A logic fix in this design is most likely a gate on a control term, as in
release 1.1's ECO: that fix took two inverters, an AND3 and an AO21 on the
ring node's request flop. Built from spares it takes two inverters, the AND3
as NOR2(NAND2(a, b), NOT c) with a third inverter, and the AO21 as an AO22
with B1 and B2 joined, all from one full island. The path from c through an
inverter, the NOR2 and the AO22 costs about 61 ps of gate delay, which the
ring domain's 20 ns period holds easily. A register on a path, or a one-bit
flag added to a state machine, takes a flop, and a register with an enable
takes the flop, the AO22 as a multiplexer and two inverters (the select, and
QN back to Q). Each island therefore holds:

.. list-table::
   :header-rows: 1
   :widths: 16 24 12 12 36

   * - Kind
     - Kit cell
     - Full island
     - Small island
     - Use
   * - inverter
     - ``INVx2_ASAP7_75t_SL``
     - 3
     - 1
     - polarity, the multiplexer's select
   * - buffer
     - ``BUFx2_ASAP7_75t_L``
     - 1
     - 0
     - hold delay, a repeater on a longer new wire
   * - NAND2
     - ``NAND2x1_ASAP7_75t_SL``
     - 1
     - 1
     - gating a control term
   * - NOR2
     - ``NOR2x1_ASAP7_75t_SL``
     - 1
     - 1
     - gating a control term
   * - AOI22
     - ``AOI22x1_ASAP7_75t_SL``
     - 1
     - 1
     - two-term condition, or AOI21 with two inputs joined
   * - OAI22
     - ``OAI22x1_ASAP7_75t_SL``
     - 1
     - 1
     - two-term condition, or OAI21 with two inputs joined
   * - multiplexer
     - ``AO22x1_ASAP7_75t_SL``
     - 1
     - 0
     - two-input multiplexer with an inverter on the select (the kit has
       no MUX2 cell), or AO21 with two inputs joined
   * - flop
     - ``SDFHx1_ASAP7_75t_L``
     - 1
     - 0
     - a register on a path, scanned like the design's own
   * - tie high
     - ``TIEHIx1_ASAP7_75t_L``
     - 1
     - 0
     - a constant 1 for a fix, unloaded until then
   * - tie low
     - ``TIELOx1_ASAP7_75t_L``
     - 1 or 2
     - 1 or 2
     - holds the island's spare inputs, at most 24 pins each

An island whose 28 x 28 um square around its point held logic cells on 30%
or more of its area at global placement gets one more inverter, NAND2 and
NOR2, the most used kinds, so that the count follows the logic's density.
The spares do not count in that share. The two full islands nearest the ring
node hold a second flop, clocked by ``ring_clk``, so that a fix in the ring
domain needs no new crossing.

Vt
--

The combinational spares are SLVT, the fastest flavour, so that a fix
through one of them closes within the costs derived above. The buffer is
LVT, since it serves mostly as hold delay, where a slower cell is wanted.
The flops are LVT like the design's registers, so that their clock-to-output
and hold match. The ties are LVT, since they leak nothing and switch nothing.
About 700 SLVT spares raise the SLVT share by about 1.2 points against
release 1.2's 22.5%, inside the cap of 28%.

Placement
---------

Small islands stand on a square grid of 28 um pitch over the core, its edges
included, and full islands at the centres of the grid's squares. In
Manhattan distance, which the router's wires follow, every point of the core
then lies within 14 um of an island and within 28 um of a full island. An
island point that falls on an SRAM is dropped, and a point on the core's
edge is pulled inside it. Then, while some logic cell lies more than 15 um
from an island or more than 29 um from a full island at global placement, an
island of the missing kind is added at the free place nearest that cell.
Cells that global placement left over an SRAM are not counted, since
legalization moves them out. The islands are thus as dense as the grid
wherever there is logic, and follow the logic into the channels beside the
SRAMs. The lanes' datapath, the hub, the output packer, the ring node and
the configuration registers all lie under the grid.

Each island is one row of cells centred on its point, with a tie-low cell at
each end, at most 6.5 um long. Its spares can thus stand up to 3 um from the
point, and legalization can move them by about one more um. The figures that
the spare-cell report holds, as the largest Manhattan distance from any
logic cell's centre to the centre of the nearest spare of each kind, are:

* inverter, NAND2, NOR2, AOI22 and OAI22 (every island): at most 19 um;
* buffer, multiplexer, flop and tie high (full islands only): at most 33 um.

The spares are created after global placement and before the scan chains
are stitched, so that the spare flops join the chains by location. The
legalizer then moves the logic aside, and after legalization every spare,
the flops included, is marked FIRM, so that the legalization after the tree,
hold repair and decap insertion keeps the islands where they are.

Ties, outputs and protection
----------------------------

* Every input of an island's spares is tied to one of the island's
  ``TIELOx1`` cells, on a net of its own with at most 24 pins, all within
  the island's row. A full island has 21 such pins, and one with the extra
  cells 26, so it gets a second tie. The flops' clock, scan enable and scan
  input pins are the exception, below.
* Every output of a combinational spare and of the tie high is left
  unloaded. A spare flop's output drives only the next scan input of its
  chain.
* The combinational spares, the ties and the tie nets are dont_touch, so
  that design repair, timing repair and hold repair neither size, buffer nor
  remove them. The flops are left free, since the tree builder stops on a
  dont_touch sink. They have no timed path in the functional mode (D
  constant), so repair has nothing to change on them, and the spare-cell
  report checks their kit cell. Filler and decap insertion fill only free
  sites, and the spares are placed cells.
* The spare-cell report checks all of this on the final layout, and that no
  input pin of any cell is left unconnected.

Clocking and scan
-----------------

The spare flops are on the clock tree: their clock pins join the ungated
``clk`` net (``ring_clk`` for the two ring flops) before the tree is built,
so the tree builder balances them with the registers, and a fix that uses
one needs no clock wiring. About 42 flops join 12,740 registers (0.3% more
sinks), or about 0.02 mW of clock power, and the clock report measures skew
and insertion delay with the spares among the sinks. The spare flops are
scan flops: scan enable on ``scan_en``, D tied low, and stitched by location
into the chains of their clock like the design's own flops. The chain count
stays 20, each chain grows by two or three flops, and a register added by a
fix is scanned. The scan shift test runs through the spares.

Count and utilization
---------------------

The 28 um grid, with the islands added for reach, gives about 40 full and 65
small islands. With the extra inverter, NAND2 and NOR2 in the dense islands
and the two ring flops, that is about 890 spares and 120 tie-low cells, or
1.8% of the placed cells. The count follows from the distances, and the
distances from the slack that a fix can spend. A 24 um grid would give
1,210 spares, 2.4%, for about 7 ps less on each fix. The spares take about
85 um2, 0.2 points of utilization in the fixed outline (release 1.2: 64.0%
in the sign-off).

Leakage at TT is 4 to 10 nW an SLVT spare with its inputs low, about 7 uW in
all, against release 1.2's 1.48 mW.

Metal-only fix
--------------

A fix is a stage of its own on release 1.3's routed database, like release
1.1's ECO. It lifts the chosen spare pins off their tie nets, joins them to
the logic, and disconnects the logic pins that the fix replaces. Every pin
that the fix frees goes to its island's tie-low or tie-high cell, or back to
its old driver, so that no input is left floating. It then destroys the
wires of every net whose pins changed, the tie nets included, and routes
them again (incremental global route, then detailed route). It adds,
removes, moves and resizes no cell, swaps no Vt, and leaves the fillers,
decaps and supply wiring as they are. Its sign-off configuration has a
``[frozen]`` table against release 1.3's routed DEF that keeps
``base_layers`` (the same cells in the same places, fill too), ``ports``,
``pins``, ``pin_order`` and ``outline``. Only signal wires and vias on M1 to
M7 may change.

Runs
----

Release 1.3 is judged at placement and at global route like release 1.2, and
its SLVT share is given for every run with the spares counted. Detailed
routing starts only with no overflow and placed timing within 31 ps.

Gated SRAM clocks (release 1.4)
===============================

Release 1.4 is release 1.3 with a clock gate in front of each SRAM's clock
pin, enabled only in the cycles in which that macro must be read or written.
Its function, testbench, limits, outline, pins, power grid and spare-cell
plan are release 1.3's. The RTL change is a patch applied after the release
1.1 patch to a copy of the RTL, so the RTL of releases 1.0 to 1.3 stays as
released. Release 1.4 has its own synthesis, and is laid out at 625 ps with
release 1.3's flow from the floorplan on.

Where the power goes
--------------------

Release 1.3 takes 87.13 mW on the testbench's ``workload`` run at TT (its
release sign-off run). The ten SRAMs take 75.28 mW of it. The sign-off adds
the power that the specification assumes for each macro, and the kit's SRAM
Liberty adds its own: an energy of 1.345 pJ on each rising and each falling
edge of ``clk``, with no condition on ``ce_in``, so a macro draws
1.345 pJ x 2 x 1.6 GHz = 4.304 mW whenever its clock runs, whether it is
selected or not. Its other pins add under 0.01 mW.

.. list-table:: SRAM power of release 1.3 (sign-off ``power/instances.tsv``, TT, ``workload`` run)
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Instance
     - Liberty, dynamic
     - Liberty, leakage
     - Assumed
     - Total
   * - ``g_lane[0..7].u_lane.u_cdf_ram.u_macro`` (each)
     - 4.310 to 4.312 mW
     - 0.129 mW
     - 2.76 mW
     - 7.20 mW
   * - ``u_stream_buffer.g_buffer[0].u_ram.u_macro``
     - 4.305 mW
     - 0.129 mW
     - 4.41 mW
     - 8.84 mW
   * - ``u_stream_buffer.g_buffer[1].u_ram.u_macro``
     - 4.305 mW
     - 0.129 mW
     - 4.41 mW
     - 8.84 mW
   * - All ten
     - 43.09 mW
     - 1.29 mW
     - 30.90 mW
     - 75.28 mW

The ``workload`` run lasts 70,143 cycles (43.84 us at 625 ps). Most of it is
the table load over the ring, which runs at 50 MHz and carries the 32
classes' tables in 206 packets (63,180 cycles). The lanes have nothing to
decode then. The four frames of 1,500 symbols take 6,398 cycles at 8.00
latents per cycle. Counted on release 1.3's RTL in that run (``make
sram-activity``, which binds counters into every lane and into the stream
buffer):

.. list-table:: SRAM accesses in the ``workload`` run (70,143 cycles)
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - Macro
     - Written
     - Read
     - Read at a new address
     - Cycles with no access
   * - Each CDF SRAM
     - 64
     - 6,000 (symbol steps)
     - 6,000
     - 64,079 (91.4%)
   * - Stream buffer 0
     - 1,024
     - 3,667
     - 1,024
     - 65,452 (93.3%)
   * - Stream buffer 1
     - 617
     - 2,323
     - 617
     - 67,203 (95.8%)

The lanes are held by the stall in none of these cycles: the run never
throttles the stream or the output, and the table load happens between
frames, where no step is issued. A CDF SRAM is nevertheless read in every
cycle in release 1.3, because its ``ce_in`` is tied high and its clock is
``clk``. A stream buffer is selected only for a write or a read, but it reads
the beat at its pointer again in every cycle until the window takes it
(2,643 and 1,706 such reads), and its clock runs throughout.

Gate enables
------------

Each SRAM gets a ``clock_gate`` (ICG with test enable) inside its wrapper,
``cdf_ram`` or ``stream_ram``, with ``scan_en`` on the test enable. The
macro's ``ce_in`` and ``we_in`` stay as they are, and so does every address
mux.

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - Macro
     - Gate enable
     - Edges in the ``workload`` run
   * - CDF SRAM of a lane
     - ``table_write | (advance & step_kind == SYMBOL)``
     - 6,064
   * - Stream buffer ``b``
     - ``ram_write[b] | (ram_read[b] & ~(read_done[b] & ~step))``
     - 2,048 and 1,234

``step_kind`` is the step entering P0's registers at the edge, the lane's
input from the parameter queue, and ``advance`` is the lane's own
``~stall``. The CDF SRAM's read at an edge is used only if that step is a
symbol step, since the P2 word register opens only for a symbol step in P1
(the state load and drain steps never use the word). A commit's write is the
other reason to clock it. Under a stall the gate is closed, and the macro
keeps the word that it read for P1's step. Release 1.3 reads P1's own entry
again instead, which gives the same word. The stall select of the address
mux now matters only for a commit, which overrides it.

In the stream buffer, ``step`` is the cycle's own step (the window's
``beat_take``, or a discard), and the address presented at an edge is the
look-ahead one: the next address when ``step`` is high, else the pointer.
The pointer moves at the same edge. ``read_done[b]`` is the read request of
buffer ``b`` at the previous edge, registered on ``clk`` and reset. When it
is high and ``step`` is low, the address presented is the one requested at
the previous edge, since the pointer then moved to that address or stayed on
it. By induction over the edges that were skipped, the macro's output then
holds that address's word, so the read is left out. A buffer that is handed
to the read side is never written, so the held word stays valid. A
simulation assertion holds that every offered beat comes from the last
clocked read of the pointer's own address, and another that the window never
takes an unknown beat.

Expected power
--------------

With the macros' Liberty power in proportion to their clocked edges, the
``workload`` run gives 2.98 mW for the eight CDF SRAMs and 0.20 mW for the
two stream buffers, in place of 43.09 mW. The ten gates and the buffers in
front of the SRAM clock pins add about 0.05 mW. Release 1.4 should therefore
read about 87.13 - 39.91 + 0.05 = 47.3 mW on the ``workload`` run, against
the release's goal of 84.1 mW, which its sign-off configuration holds. Most
of the saving comes from the table load, in which the lanes are idle. In the
frames alone the CDF SRAMs are clocked in 94% of the cycles, so there the
gates save about 2 mW on them, and the stream buffers' share of clocked
cycles falls from all to about a quarter.

Idle is measured with the block held for lack of parameters in the middle of
a frame: ``stall_param`` is high, every lane is held, the window and the
beat register are full, and the stream input is held off by a full buffer,
so no SRAM is read or written. Release 1.3 then still clocks all ten macros
(43.0 mW) besides the ungated part of the tree and the leakage, about
49 mW in all without the assumed SRAM power. Release 1.4 clocks none, for
about 6 mW (the macros' leakage of 1.29 mW, the ungated tree and the logic's
leakage). The project measures both releases the same way (``make
idle-power``): the final netlist runs the idle case in the simulator, and
the sign-off's power engine reads its activity with the release's extracted
parasitics at TT. The assumed SRAM power is left out of both figures. The
measurement fails if the activity covers under 95% of the pins or misses any
SRAM clock pin, because the engine would otherwise give a gated clock the
clock's rate scaled by an estimated enable.

Hazards
-------

Table write while the lanes are held
  A commit is accepted only while the decoder is idle, and a frame ends with
  ten drain steps, so P1 never holds a symbol step during a commit. The
  output stall holds the drain, so the decoder is never idle while the lanes
  are held, and a commit sent then is refused until they move. The
  commit's edge is clocked (``table_write`` is in the enable). Afterwards
  the macro keeps whatever the write edge left on its output (unknown, in
  the simulation model), where release 1.3 would read P1's entry again and
  return the new data. Neither word is used, because the next clocked read
  comes with the next symbol step. Simulation assertions hold that no commit
  comes while P1 holds a symbol step, that the word loaded into P2 comes from
  the last clocked edge, which read P1's own entry and did not write, and
  that it is known.

Hold that begins or ends in any stage of the loop
  The gate's enable takes ``advance`` from the lane's own ``stall_control``,
  like the register groups' gates, so the stall closes the SRAM gate on the
  same edge as it holds the P1 registers. On the edge that ends the stall,
  P2's word register takes the held word and the gate opens for the step in
  P0, if it is a symbol step. What changes the gate's behaviour is the kind
  of step in P0 and P1 at the first and the last held edge: the last load
  step in P1 with the first symbol step in P0, two symbol steps, and the
  last symbol step in P1 with the first drain step in P0. Directed tests
  start and end holds of one to three cycles and longer at each of the ten
  slots of the loop and at those boundaries, from each of the three stall
  sources, and compare every latent with the reference model. The output
  stall cannot hold the lanes for a single cycle in a frame, so its holds
  start at two cycles.

Stall fan-out
  The stall now also reaches the eight CDF SRAM gates, one in each lane,
  beside the lane's twelve group gates, and through the window's
  ``beat_take`` the two stream buffer gates. The stall report covers every
  endpoint behind each stall source, so it times the new enables at SS and
  FF, and it fails unless every CDF SRAM gate is among each source's sinks.

Enable timing
  Each gate's enable is timed to the gate's clock pin at 625 ps, with
  setup at SS and hold at FF, as every other gate is. The CDF enable is the
  stall's path to the lane's gates with one more OR for ``table_write``.
  The gate is placed with the logic that drives it, and a buffer at the
  SRAM's clock pin drives the pin.

Scan shift and resets
  ``scan_en`` opens every gate in shift, and the CDF write stays held off by
  ``scan_en`` in ``cdf_ram``. The scan shift test checks that no CDF SRAM is
  written in shift. During a core reset the CDF enable is low (no commit,
  no symbol step) and the stream buffer's is low (no read, no write). The
  ring reset does not reach the gates. The four-state reset check runs with
  the new enables among the signals that must be known after reset, and the
  directed tests run each reset alone, both together, in mid-frame, and a
  commit and a frame as the first accesses after each.

SRAM output while its clock is stopped
  With no edge, the macro's output holds. The project's simulation models
  change their output only on an edge, and give an unknown output after an
  edge that does not read. The kit's behavioural model also acts only on an
  edge. The Liberty has no arc from any pin but ``clk`` to ``rd_out``, so
  timing is unchanged. An unknown output now comes after power-up until the
  first read, after a commit's write edge until the next symbol step, and in
  scan shift, where every gate is open. The assertions above hold that no
  register takes such a word in functional operation.

Clock tree
  The gate takes the SRAM's place on the tree. Its clock input is taken off
  the net before the tree is built and hung on the register tree after it,
  as the SRAM clock pin was in release 1.3, and the arrival is tuned at the
  SRAM pin through the gate and its pin buffer, to the registers' mean
  arrival (the CDF SRAMs later by the release's CDF clock offset). An ICGx1
  alone would drive a 25 fF SRAM clock pin at about 200 ps of slew, hence
  the pin buffer. The clock report measures each SRAM pin's arrival through
  the gate, and its limits stand: skew at most 60 ps with the SRAM clock
  pins, and insertion delay at most 380 ps at the latest SRAM.

Checks of the gating
  A second directed top looks inside the block: with the block idle, held
  for lack of parameters or in reset, no SRAM clock pin toggles, and in scan
  shift every SRAM clock pin toggles in every cycle with no CDF write. It is
  the test that sees an enable that opens too often, such as one without
  ``advance`` or without the stream buffer's skip, which no latent compare
  can see.

Spare cells
-----------

Release 1.4 keeps release 1.3's spare-cell plan, its mix, grid, ties,
clocking and bounds, with three changes to where the islands go. The first
layout of release 1.4 missed the spare-cell report's bounds at three cells
that did not exist, or stood elsewhere, when the islands were placed: an
input port's buffer, which the clock tree step puts back beside the pin
(33.4 to 37.2 um from the full-island kinds, against 33 um), a leaf buffer of
the clock tree (19.1 to 20.4 um from the common kinds, against 19 um), and
output buffers pushed to the foot of the channel between two CDF SRAMs. So
each input port counts as a logic cell when the islands are placed, the
common kinds are placed within 14 um instead of 15 um, and a small island
stands at the core edge in each channel between two SRAMs. Release 1.3's
layout does not change, since these apply from release 1.4 on.


SRAM timing at the corners (release 1.5)
========================================

Releases 1.0 to 1.4 under the kit's scaling
-------------------------------------------

``make sram-retime`` times the routed layout of each release through its SRAM
pins at SS and FF (``scripts/sram_paths.tcl``, the flow's timer, one corner a
session). Each release is timed twice, under the 10% and under the table
above. The parasitics are those that the sign-off extracted from each
released DEF: for 1.1 to 1.4 the hand-off's copies, whose DEF the hand-off
checks, and for 1.0 a sign-off extraction of its own
(``signoff run ... --only parasitics``). Releases 1.0 and 1.1 read alike to
0.5 ps, because the ECO of release 1.1 touched no SRAM path. The classes are:

* address, enables (``we_in``, ``ce_in``), write data and read data, each for
  the CDF SRAMs and for the stream buffers;
* the enables of the SRAM clock gates (release 1.4);
* the stall, from its three source registers to every SRAM address and enable
  pin and SRAM clock gate.

All these slacks are estimates, since the SRAM timing is scaled through the
kit's cells.

.. list-table:: Worst slack (ps), 10% derates -> kit-scaled derates, ``make sram-retime``
   :header-rows: 1
   :widths: 10 20 17 17 17 17

   * - Release
     - Class
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - 1.0, 1.1
     - CDF address
     - 17.6 -> **-12.4**
     - 282.1 -> 282.1
     - 103.2 -> 73.2
     - 17.6 -> 17.6
   * - 1.0, 1.1
     - stall
     - 56.4 -> 26.4
     - 334.1 -> 334.1
     - 120.5 -> 90.5
     - 28.4 -> 28.4
   * - 1.0, 1.1
     - CDF read data
     - 335.6 -> 204.8
     - 372.0 -> 372.0
     - 173.6 -> 173.6
     - 176.4 -> 117.6
   * - 1.2
     - CDF address
     - 19.2 -> **-10.8**
     - 252.9 -> 252.9
     - 108.9 -> 78.9
     - 15.0 -> 15.0
   * - 1.2
     - stream enable
     - 29.2 -> **-0.8**
     - 262.3 -> 262.3
     - 98.3 -> 68.3
     - 20.2 -> 20.2
   * - 1.2
     - stall
     - 43.6 -> 13.6
     - 278.5 -> 278.5
     - 114.9 -> 84.9
     - 22.5 -> 22.5
   * - 1.3
     - CDF address
     - 13.2 -> **-16.8**
     - 245.5 -> 245.5
     - 106.5 -> 76.5
     - 22.1 -> 22.1
   * - 1.3
     - stream write data
     - 67.7 -> 37.7
     - 298.4 -> 298.4
     - 105.4 -> 75.4
     - 12.2 -> 12.2
   * - 1.4
     - CDF address
     - 12.8 -> **-17.2**
     - 228.1 -> 228.1
     - 95.1 -> 65.1
     - 17.4 -> 17.4
   * - 1.4
     - stream address
     - 34.0 -> 4.0
     - 260.0 -> 260.0
     - 96.6 -> 66.6
     - 22.2 -> 22.2
   * - 1.4
     - stall
     - 43.8 -> 19.5
     - 269.6 -> 269.6
     - 121.1 -> 91.1
     - 33.8 -> 33.8
   * - 1.4
     - stream read data
     - 213.4 -> 82.6
     - 292.9 -> 292.9
     - 185.4 -> 185.4
     - 176.4 -> 117.5
   * - 1.4
     - SRAM clock gate enable
     - 27.4 -> 27.4
     - 278.0 -> 278.0
     - 185.8 -> 185.8
     - 85.4 -> 85.4

The table gives the classes that bind. The full table of every class is in
the run record *Release 1.5 runs*. Every input class loses 30 ps of setup and
of hold at SS (55 to 85 ps), and nothing at FF, where both checks stay at
55 ps. Read data loses 131 ps of setup at SS (clock to output 240 to 371 ps)
and 59 ps of hold at FF (196 to 137 ps). The clock gates' enables end at kit
cells and do not change.

Under the kit's scaling, every release misses setup at SS on the CDF SRAM
address: release 1.1 at the specification's 1.45 GHz by 12.4 ps, and the
1.6 GHz releases by 10.8 to 17.2 ps. Release 1.2 misses on a stream buffer
enable too (-0.8 ps). Hold holds everywhere: the least is +12.2 ps at FF
(release 1.3, stream write data) and +46.0 ps at SS (release 1.4, stream write
data). The stall keeps 13.6 ps or more at SS, and the read paths 82.6 ps or
more. Releases 1.0 to 1.4 keep their constraints and their released DEFs, and
the release notes carry these figures as a note on each release's SRAM timing.

At 1.45 GHz the layouts of the 1.6 GHz grade have 64.65 ps more on every
setup path, so release 1.4's layout would meet the CDF address there with
+47.5 ps. The miss at the specification's clock is release 1.1's alone.

The worst CDF address path of release 1.4 at SS (slack -17.2 ps):

* it starts at ``u_param_queue.g_lane[2].lane_class[0]``, 271.6 ps after the
  edge, and crosses a fanout-34 inverter (52.8 ps at 96 ps slew) and ten levels
  of AO/OA logic;
* it passes a 33 ps hold buffer (``hold15203``), placed where the table-write
  address path, which is short, joins it;
* the SRAM's clock arrives 262.4 ps after the edge through its gate, with
  23.7 ps of reconvergence credit, and the SRAM needs 85 ps of setup.

The worst stream-buffer address path (+4.0 ps) starts at
``u_stream_buffer.pointer_buffer``, which has a fanout of 15, and passes a
46 ps hold buffer (``hold12209``). In release 1.4's clock report at SS (route
stage, *Release 1.4 runs*), the CDF SRAM clocks arrive 3.5 ps before to 31.8 ps
after the registers' mean and the stream buffers' 4.4 and 6.5 ps before it.
The skew with the SRAMs is 49.7 ps, against the limit of 60.

The flow read this CDF address class at +5.0 ps on its own extraction (run 2
of *Release 1.4 runs*), where the sign-off's extraction gives +12.8 ps under
the 10%. Over the whole design the flow's and the sign-off's worst setup
differed by 1.5 ps (+5.0 against +6.5), so the class sits where the two
extractions differ most.

Closing the SRAM paths in release 1.5
-------------------------------------

Release 1.5 is release 1.4's patched RTL, floorplan, pins, power grid and
spare-cell plan, with its own synthesis under the kit-scaled derates (the SS
row) and the flow's scaled SRAM views. The levers, in order:

1. The flow's own repair under the new constraints. It sees the 85 ps setup
   from synthesis on, which it did not at release 1.4. It can upsize and split
   the fanout-34 decode and use SLVT in the address cone, since SLVT stood at
   19.3% of the 28% allowed in release 1.4.
2. Hold buffers off the critical branch. The hold fix belongs on the short
   table-write branch of the address mux and on the stream pointer's short
   fan-out, not after the join. The flow's hold repair picks its own place, so
   each kept layout is read for hold buffers on the worst address paths. If
   they remain, the short branches get explicit delay ahead of hold repair.
   The hold margin at the SRAM inputs must stay at least 6 ps at FF, for the
   4 to 6 ps by which a chip's flat timing reads hold worse than the block.
3. SRAM clock arrival, capped at 5 ps later than release 1.4's CDF SRAM
   clocks. A later SRAM clock gives the address its time back at the cost of
   the read path, but the skew with the SRAM pins (49.7 of 60 ps) leaves
   little, and the later clock eats FF hold on the same pins. The launching
   ``lane_class`` registers may be clocked earlier instead.
4. Placement of the address cone beside its SRAM, where the layout picture and
   the path show a long wire.

The budget at SS is 17.2 ps for the CDF address, 0.8 ps for the stream enable
and the stream address's 4.0 ps kept, each with about 10 ps of margin for the
flow-to-sign-off difference above. The stall to the SRAM address pins has
13.6 to 26.4 ps in the released layouts. Levers 1, 2 and 4 do not reach it,
because the stall is a broadcast across the block, so the stall report and the
stall class of ``make sram-paths`` are read at SS and FF for every kept
layout.

If three attempts in layout leave the CDF address class negative, the class
needs an RTL change. The address reads the state's slot through the midpoint
compare, so it lies inside each state's loop of ten cycles, and a registered
address must replace a stage's register, not add one. Such a change goes into
a new patch after release 1.4's, with this section as its reason, directed
tests and the sustained-workload run (8 latents a cycle).

Hazards:

* The timer holds one derate for all corners of a session (above). A session
  of several corners without the scaled views stops, and so does a corner
  without a row.
* Hold at FF on the SRAM inputs does not change (55 ps). The gated SRAM
  clocks' arrival moves with the gate, and the clock report holds every SRAM
  clock pin within the skew limit at SS, TT and FF.
* Scan shift: ``shift.sdc`` carries the same table. Shift paths do not enter
  the SRAMs, but the SRAM inputs are timed in shift mode, at the same checks.
  With the clock gates' test enable at 1, the flow's timer passes no edge
  through an SRAM clock gate, so the flow leaves those SRAM pins untimed in
  shift mode. The sign-off times them.
* The hand-off reads the constraints back with every corner loaded. Under the
  kit's scaling it reads them a corner a session and writes one resolved SDC
  for each mode and corner. Each corner's Liberty model is timed against flat
  timing with that corner's derates, at both clocks. No port's arc crosses an
  SRAM, since every port is registered, so the comparison does not exercise
  the SRAM derates, and the integration notes carry the table and the rule of
  one corner a session for the chip's own flat timing.
* The one exception that ends at an SRAM pin is the CDF write data's hold
  multicycle. In the functional mode it rests on the staging word being held a
  cycle before and after each commit (a testbench assertion). In shift it rests
  on ``scan_en`` holding every CDF SRAM write enable low (the scan shift check
  asserts it). Neither reason depends on the SRAM timing, and a hold check of
  85 ps is far inside the cycle that the exception grants. No exception starts
  at an SRAM output or ends at an SRAM clock gate.
* One layout signs off at 1.6 GHz and at 1.45 GHz. The two sets of limits
  differ in the functional period (0.625 and 0.68965 ns), the SRAM power that
  they assume, and the sign-off's bars that follow the period (the window of
  port registers about the mean, 31.25 and 34.5 ps). The port budgets and the
  shift mode are the same in both. The project's own budget for the scan ports
  in the functional mode is 0.4 of the period (250 and 276 ps).


Hold at the input ports
=======================

The input ports' budgets count from the register nearest the mean clock arrival, which the
constraints choose from the arrivals that the timer has when they are read. At FF the minimum
input delay of 0 then launches at that register's early arrival, and the hold requirement is the
capturing flop's late arrival plus 8 ps of uncertainty and its hold time. No clock pessimism is
credited between the two, so every input port carries the clock tree's early-to-late spread.

Release 1.5's flow reads the constraints at the start of every stage. After the tree that
happens once the placement estimate is in place, but the router's stage reads them as it opens
the database, before any parasitics exist. The register it then counts from arrives 9.9 ps
early at FF on the global routes (7.1 ps on the extracted layout), so that stage sees every
input port's hold that much tighter than the sign-off does, and its setup as much looser. Its
hold repair, which keeps more slack in hand than its 5 ps margin and whose smallest cell is a
whole ``BUFx2_ASAP7_75t_R`` (15 to 19 ps at FF), then adds whole buffers for a few picoseconds of
need. Release 1.5's input ports end with 949 of its 3,458 hold buffers (312 of them from the
tree's stage), and ``param_data[54]`` reads +34.7 ps of hold at FF at sign-off through buffers
that cost its setup path about 176 ps at SS. A session of SS and FF together is not the cause.
Once both choose the register with parasitics it reads FF hold within 0.6 ps of a session of FF
alone. The sign-off chooses the register on its own extraction, a corner at a time, and times
the ports against the hold that the constraints state. The trace and the counts are in
*Release 1.5 runs*, *Hold at the input ports*.

The next layout of the block takes two changes into its flow:

* The budget's register is chosen once, in the tree's stage after its estimate, and kept on the
  database. Every later stage counts the port budgets from that register. The sign-off still
  chooses its own register, so the hold trace of each kept layout compares the two arrivals.
* After the router's hold repair, a scripted pass removes the hold buffers on paths that are
  short of setup at SS, one at a time from the port side, while FF hold stays above the margin.
  On ``param_data[54]`` that removes one of the three buffers shared by the four queue entries
  and gives each about 40 ps of setup at SS.

The port budgets of the specification and the released constraints stay as they are.


Compact outline (release 2.0)
=============================

Release 2.0 is a derivative of release 1.5: the same RTL (with the SRAM clock gates), ports,
pin sides and pin order, laid out in a smaller 2:1 outline for the slot of the codec cluster that
takes four blocks side by side. It is signed off on one layout at 1.45 GHz and at 1.6 GHz, as
release 1.5 is. It departs from the specification in one target only: the starting utilization
is 70%, not the 62% of *Clocks, modes, floorplan*. Every other target stands (port budgets,
uncertainty, OCV, insertion delay <= 380 ps, skew <= 60 ps with the SRAM clock pins, SLVT <= 28%,
static IR drop <= 3% a rail, 20 scan chains, pin sides, M1 to M7 for signals and M8, M9 for power,
8 latents a cycle), and so do release 1.5's own bars: the kit-scaled SRAM derates, the SRAM input
slew limit, the spare-cell plan, the decap stage, the SRAM path classes at SS >= 0 and the least
SRAM input hold at FF >= 6 ps, idle power <= 7.53 mW and the stall at both corners >= 0. It is a
new outline, so it does not drop into release 1.x's slot, and releases 1.0 to 1.5 stay as
released.

Outline
-------

The floorplan stage sizes the die as at RTL freeze, from the synthesized cells (each flop at the
size of its scan twin) and the macros, now at 70%. Release 1.5's synthesis, which release 2.0
repeats from the same inputs, gives 7,982.6 um2 of cells and 15,257.8 um2 of macros:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.0
     - Release 1.5
   * - Core wanted at the starting utilization
     - 23,240.4 / 0.70 = 33,200.6 um2
     - fixed at RTL freeze
   * - Rows of 0.27 um (rounded up)
     - 474, core height 127.98 um
     - 505, 136.35 um
   * - Sites of 0.054 um (twice the height, rounded down)
     - 4,820, core width 260.28 um
     - 5,130, 277.02 um
   * - Core
     - 33,310.6 um2
     - 37,772 um2
   * - Die, with the 2.16 um margin
     - 264.60 x 132.30 um, 35,006.6 um2
     - 281.34 x 140.67 um, 39,576 um2
   * - Starting utilization
     - 69.8%
     - 61.5% (61.9% at RTL freeze)

The die is 11.5% smaller. The rows are rounded up, so the start lies just under 70%. The
project's floorplan check (``make check-floorplan``) holds the outline to what the sizing
promises: the start is at most 70%, and a 2:1 core one row lower (473 rows, 33,171.4 um2) would
start above it (70.06%).

Macros and channels
-------------------

The macros keep release 1.5's arrangement and the macro script places them by query, from the
core's edges and centre: the stream buffers in the hub column with an 18 um channel between them,
the CDF SRAMs in two rows flush with the north and south core edges, each pin edge towards the hub.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 2.0
     - Release 1.5
   * - Two CDF rows (2 x 46.8 um)
     - 93.6 um
     - 93.6 um
   * - Height along the centre line between the rows
     - 34.38 um (30.38 um of free rows inside the 2 um halos)
     - 42.75 um (38.75 um)
   * - Hub column: 2 x 16.72 um macros and the 18 um channel
     - 51.44 um, stream buffers from 21.99 to 105.99 um of core height
     - 51.44 um
   * - Column between the outer and inner macro of a half, and between the inner one and the hub
     - 18.96 um
     - 23.07 um

The centre band carries the window bus and the lane logic of the inner lanes. At 30.4 um of
rows it holds about 112 rows, against 143 in release 1.5. It is the first place to read in the
congestion map of the trial runs. The 18.96 um columns hold each lane's own logic next to its
macro's pin edge, on 14.96 um of rows inside the halos. Beside one macro that is 14.96 x 46.8 =
700 um2 of rows, and over the full core height a column has about 1,915 um2 of rows for two
lanes. A lane's logic is about 870 um2 at the start (87% of the cells over eight lanes) and about
1,010 um2 after repair, so the columns overflow into the centre band from the tree stage on
(release 1.5's columns held 78% of two lanes' logic). The trial reads the density in the columns
and in the band.

Density outside the macros
--------------------------

The macros' 2 um halos cut the rows, so the cells stand on less than the core outside the
macros. Release 1.5's layout has 19,908 um2 of rows; the same halos (2,606 um2 in release 1.5)
leave about 15,447 um2 of rows in the compact core.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Stage (release 1.5's cell areas)
     - Cells (um2)
     - 2.0: of 15,447 um2 of rows
     - 1.5: of 19,908 um2 of rows
   * - Start: synthesized cells at scan size
     - 7,983
     - 51.7%
     - 40.1%
   * - After the tree, its repair, spares and taps (release 1.5's decap stage)
     - 9,067
     - 58.7%
     - 45.5%
   * - After the router's repair (release 1.5 routed)
     - 9,328
     - 60.4%
     - 46.9%
   * - With release 1.5's decaps (3,159 um2)
     - 12,487
     - 80.8%
     - 62.7%

Release 1.5's amount of decap would fill the compact rows to about 81% and leave only the
8-site reserves for the router's hold buffers. Release 2.0's decap stage therefore caps the
decaps at 70% of the rows, about 1,750 um2 after the tree, placed beside the SRAMs first, then
along the trunk and around the stall sources. The decap report gives the amount placed and the
budget. No limit counts the decaps: the IR drop that the sign-off judges is static.

Pins
----

The ports and the order of the pins along each edge are release 1.5's (the sign-off's frozen
ports and pin order). The pin script reads release 1.5's pins (the committed list
``grade/pins-1.5.def``, which ``make check-compact-pins`` holds to release 1.5's rebuilt layout).
It keeps each pin's edge, layer and offset from its edge, and moves it along the edge about the
core's lower left corner: a pin at distance d from that corner along the old core's side goes to
d x 127.98 / 136.35 on the west and east edges and d x 260.28 / 277.02 on the south edge, onto
its layer's nearest track. The script fails if two pins on an edge change order, or if two pins on
one layer come closer than two tracks. Over all 390 signal pins the smallest M4 gap is then 4
tracks (0.192 um). The clock pin lies 2.94 um from the southwest corner, and the ring ports stay
in the middle of the south edge.

The west edge carries the 261 stream and parameter pins on M4 along 127.98 um of core height:
one every 0.49 um on average, about 10.2 M4 tracks (0.048 um) a pin, against 0.54 um and 11
tracks in release 1.5. The scan pins stay on M6, one in each chain's band.

Clock tree
----------

The trunk runs from the corner pin north along the west edge to the centre line and east to the
hub, about 64 + 129 = 193 um (release 1.5: 206 um), with a trunk buffer every 105 um or less. The
farthest sink from the hub tap is at the northeast corner, about 130 + 64 = 194 um away (release
1.5: 207 um). Release 1.5's insertion delay at SS was 252.7 to 303.0 ps with the SRAM pins; the
shorter reach takes about 5 ps of wire delay off the far branches, so the estimate for release
2.0 is 250 to 300 ps, 80 ps under the 380 ps cap, and a skew goal of 40 ps as before.

Power grid and IR drop
----------------------

The grid keeps release 1.5's layers, widths and pitches and is laid from the core's edges by the
grid script, so the compact core has proportionally fewer straps (M9 from 13 to 12 straps a net,
M8 from 7 to 6). The block draws the same power on 15,447 um2 of rows in place of 19,908, which
is 1.29 times the current per um of rail, and each M8 strap carries about 17% more. Release 1.5's
drop at 1.6 GHz was 0.68% of the supply; scaled by 1.29 the estimate is about 0.9%, against the
3% limit. The trial reads nothing of the drop, so the first figure comes from the sign-off of
the routed layout.

Window and refill fanout
------------------------

The window and the P7 word indices are broadcast from the hub to every lane. The far-west lane's
logic lies about 130 um from the hub centre (release 1.5: 138.5 um), and the refill request path
back is as long. At 0.5 ps/um that is about 4 ps less wire than in release 1.5 each way; the
stall path from the east FIFO to the far-west clock gates shrinks from about 375 um to about
350 um. No path of release 1.5 grows by the move, but the cells of a path may stand further from
their wire's straight line where the centre band is crowded; the trial runs read the worst paths
of each class (``make path-classes``, ``make stall-report``).

Spare cells
-----------

The spare script lays its island grid from the core's edges at the same 28 um pitch, with the
same mixes. The grid then has about 12% fewer islands (about 113 in place of 128) for the same
logic, so the spares' share falls from 1.95% to about 1.7% of the logic cells, inside the plan's
1 to 2%. The reach of every kind is that of the grid's pitch, so the spare report's bounds stand.

Hold at the input ports
-----------------------

Release 2.0 is the next layout of the block, so it takes the two changes of *Hold at the input
ports* above:

* After the tree's estimate, the tree stage records on the database the register that the port
  budgets of each clock count from. Every later stage reads the constraints with that register
  (the constraints take it from ``port_reference_pin`` when the flow sets it), so the router's
  stage no longer counts from a register chosen before any parasitics exist.
* The sign-off chooses its own register, nearest the registers' mean arrival on its extraction.
  The arrivals still move after the tree's estimate (release 1.5's latest register moved 12.8 ps
  against the mean at FF), so the kept register can drift from the mean. The router stage, on
  the global routes, and the ECO stage, on the extracted layout, therefore measure the kept
  register's offset from the mean at SS and at FF and widen their margins by it: a register
  that arrives late adds its offset to the hold margin, and one that arrives early adds its
  offset to the setup margin. A stage stops if the offset exceeds 10 ps. The ECO stage also runs
  whenever the worst slack lies inside that offset.
* After the router stage's hold repair, a scripted pass takes hold buffers off paths that are
  short of setup at SS (under 30 ps), one at a time from the port side, while the hold slack of
  every path through the buffer stays above the widened hold margin after its removal. A removal
  that breaks it is put back, under a name that the hold-buffer counts still match. The stage's
  log counts the buffers removed and kept.

The run record gives the hold buffers by kind of path, with cells and area, and the setup of
``param_data[54]`` at SS, for release 1.5 and release 2.0.

Runs
----

The trial is floorplan, placement, tree and global route at 70% with the 1.6 GHz constraints,
before any detailed route, and the global-routed database is also timed at 1.45 GHz. Each run
that decides something is recorded with its commit. Detailed routing starts only with no
overflow and timing nearly met at 1.6 GHz. The layout is then routed, its last violations are
fixed by the scripted ECO stage on the routed database, and it is signed off at both clocks with
``--release``.

Power has about 2% of headroom at each clock: 48.5 mW against release 1.5's 47.55 mW at 1.6 GHz,
and 44.7 mW against 43.82 mW at 1.45 GHz. The shorter wires lower the switching power, and the
capped decaps and the trimmed hold buffers lower the leakage, so release 2.0 is expected at or
below release 1.5's figures. The trial compares the flow's own power report of release 2.0's
global-routed database with that of release 1.5 under the same activity, and the workload power
at both clocks comes from the sign-off runs.


Reset handshake and scan checks (release 2.1)
=============================================

Release 2.1 is release 2.0 with one RTL patch, laid out again from its own synthesis with release
2.0's flow, outline, pins and limits at both clocks. It adds no port. The patch mends two faults
of the delivered RTL and corrects one crossing waiver.

Requests across a core reset
----------------------------

The ring samples ``rst_n`` through a two-flop synchroniser of its own, so it sees a core reset two
or three ring cycles (20 to 60 ns) after the core, whose synchroniser takes two ``clk`` edges
(1.4 ns). A write or commit whose answer byte falls in that lag is accepted, and in release 2.0
the ring then dropped the request on seeing the reset while the core, already in reset, never
took it. The tables survive a core reset, so a lost commit corrupted every later frame of its
class.

Two mends were weighed. Holding the core's registers out of reset until the ring has seen the
reset would make the core's reset depend on ``ring_clk``, delay the refusal at the data ports by
up to 60 ns, and still need the request kept, because the request can reach the core at the edge
where its reset begins. Keeping the request up through the core reset needs only the request
flop's next state: the ring drops ``cfg_request`` on the acknowledge or on its own reset, no
longer on the core reset. The configuration registers hold ``request_pending`` and
``cfg_acknowledge`` at 0 in reset, so the core takes a held request in the first cycle after its
reset and performs it. Release 2.1 does this.

A request that the core performed just before its reset, and whose acknowledge the reset cleared
before the ring saw it, is performed a second time after the reset. A staging write or a commit
then gives the same tables, since the ring refuses every write until the handshake ends and the
staging word and tables have no reset. A write to CONTROL or FRAME_SYMBOLS, though, ends at its
written value or at the reset value, as the ring did or did not see the acknowledge before the
reset (RH1), so the master writes both again after every core reset before it restarts the
stream. A commit after a reset always finds ``FRAME_HOLD`` = 1 and the block idle, which the
reset gives.

The core reset no longer clears the request, so the ring reset alone clears what the request flop
holds at power-up or after a scan shift. When both resets are asserted, the ring's must therefore
take effect before the core's ends (RH3): ``ring_rst_n`` is asserted at least four ring periods
before ``rst_n`` is released, which asserting both together meets.

The ring's own reset took effect two edges after ``ring_rst_n`` too, and dropped a request
launched at the last edge before it. The request now rises on a launch whatever the reset, and
the reset clears it one cycle later, so a running core sees it for a whole ring cycle (29 ``clk``
cycles) and takes it. A ring reset still drops a request that the core has not taken because
the core is in reset at some time in that cycle (RH2). Keeping requests through the ring reset as well would
leave the request flop without any reset at power-up, when both resets are asserted and its
state is unknown, so this case stays, and the interface specification states it.

The reset-length rule keeps 8 ring periods for each reset. A core reset of three ring periods or
more is always seen by the ring, so the ring refuses writes and reports CORE_RESET during it. A
shorter one is now harmless to the tables, since a request that the ring accepts during it is
performed afterwards.

STATUS crossing
---------------

IDLE, FRAME_ERROR and COMMIT_READY each cross on a synchroniser of their own, and CORE_RESET is
the ring's own copy of ``rst_n``. A read at the ring cycle in which two of them change can
therefore return them from different core cycles, for one ring cycle. No decision of the ring
combines them: it refuses a commit on COMMIT_READY alone. A coherent word would need a
multi-bit handshake across the boundary and delay COMMIT_READY by several ring cycles for no
decision that reads it. Release 2.1 keeps the bits separate, corrects the waiver's reason in the
sign-off configuration, and the interface specification states under STATUS which values a read
can see for one ring cycle.

Checks in scan shift
--------------------

In shift mode every clock gate is open through its test enable, so a stall no longer holds the
pipeline, and after a shift the flops without reset hold arbitrary values. The modules' own
assertions were disabled only by the reset and by ``checks_on``, and fired in shift. Every module
with such checks now drops ``checks_on`` in any cycle with ``scan_en`` at 1 and disables its
properties while ``scan_en`` is 1, and the checks come back only after the next core reset of 16
cycles, as after a random start. The configuration registers and frame control get a
``scan_en`` input for this, read only by simulation code, so the synthesized logic is unchanged
by this part.

Verification and layout
-----------------------

The testbench of release 1.1 gets two tests in a patch of its own, written from the interface
specification: ``reset_answers`` sweeps the answer byte of a commit, a staging write and a
CONTROL write over every ring cycle from before ``rst_n`` falls to after the ring sees it rise,
and checks each effect by decoding; ``shift_resume`` enters shift in mid-frame and in
mid-traffic, then asserts both resets and decodes again. Both must fail on release 2.0's RTL.
They join the bench list of release 2.1's sign-off, so its coverage and mutants include them, and
CI runs that configuration's bench, coverage and mutants.

Synthesis changes only the ring's request flop, so the netlist, and with it the layout, differs
from release 2.0's by a few gates in the ring domain, whose paths have 20 ns. Placement starts
from a netlist of a different order, though, so the layout is new. The sign-off configurations
hold its ports, pins, pin order and outline to release 2.0's layout. Release 2.0 closed with 9.5
ps of setup at 1.6 GHz, so a new layout can land either side of zero, and its closure is the ECO
stage's as in release 2.0.


Release 2.1's RTL in the specification's outline (release 1.6)
==============================================================

Release 1.6 is release 2.1's RTL in release 1.5's outline, pins, 62% starting utilization, limits
and flow, so it drops into release 1.5's place and mends the same faults there. It is laid out
from its own synthesis, and two steps that release 1.5's flow lacks keep ``latent_ready`` short.

Port budget in synthesis
------------------------

The layout and the sign-off count each input budget from the tree's mean arrival at the
registers, so ``latent_ready`` arrives 345 ps after the registers' clock edge. Synthesis has no
tree. It counts the budget from the clock's source and sets its own tree estimate (121 ps)
between the source and the registers, so it sees the port 121 ps earlier than the layout does,
and it mapped the port's cone into the latent packer up to seven cells deep. For release 1.6
synthesis reads ``latent_ready``'s budget as 466 ps from the source, which is the layout's 345 ps
after the registers, from a constraint file of its own that the layout and the sign-off do not
read. The deepest cone then has five cells.

Enable split
------------

The latent packer's four clock gates (the head and the three stored entries) each clock 64
registers, so the tree clocks them about 115 ps ahead of the registers that the budgets count
from. Their enables must settle about 100 ps after ``latent_ready``'s port buffer, where a
register's input has about 210 ps. Placement's repair works with ideal clocks and rebuilds these cones for other
ends, and left the port up to five cells from a gate. A stage after placement therefore rebuilds
each enable that ``latent_ready`` reaches as its two cofactors in the port, copies of the cone
with the port's net tied to 1 and to 0, and a select that the port drives: an AO21 where the
enable can only rise with the port (the head gate, which the stage shows over every value of the
cone's leaves), and an AO22 with one inverter of the port otherwise (the entry gates, whose
enables fall with the port). The cofactors do not read the port, so the port passes one or two
cells. The stage adds 39 cells and removes 5, and the equivalence proofs of the routed
netlist cover it.
