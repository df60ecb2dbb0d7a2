==========================================
rANS latent decoder: ports and registers
==========================================

The ``rans_decoder`` block has three data links and one configuration ring.
The compressed stream and the parameter sets come in on the west edge, the
latents leave on the east edge, and the ring passes along the south edge. The
data links run on ``clk`` and the ring runs on ``ring_clk``, which is
asynchronous to it. This document gives what you see at those ports and in the
registers, and it is meant to be enough to write a testbench from. The sizes
and budgets behind it are in *rANS latent decoder: block plan*.

``LANES`` is 8 in the built block, and every figure below that depends on it is
given for 8.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 12 48

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 689.65 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 20 ns
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``stream_tdata``
     - in
     - 128
     - ``clk``
     - eight 16-bit stream words
   * - ``stream_tvalid``
     - in
     - 1
     - ``clk``
     - stream beat valid
   * - ``stream_tlast``
     - in
     - 1
     - ``clk``
     - last beat of a frame's stream
   * - ``stream_tready``
     - out
     - 1
     - ``clk``
     - the block takes the beat
   * - ``param_data``
     - in
     - 128
     - ``clk``
     - one parameter set, 16 bits a lane
   * - ``param_valid``
     - in
     - 1
     - ``clk``
     - parameter set valid
   * - ``param_ready``
     - out
     - 1
     - ``clk``
     - the block takes the set
   * - ``latent_data``
     - out
     - 64
     - ``clk``
     - one int8 latent a lane
   * - ``latent_valid``
     - out
     - 1
     - ``clk``
     - latent beat valid
   * - ``latent_ready``
     - in
     - 1
     - ``clk``
     - the receiver takes the beat
   * - ``ring_in_data``
     - in
     - 8
     - ``ring_clk``
     - ring byte from the previous block or the master
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - ring byte valid
   * - ``ring_out_data``
     - out
     - 8
     - ``ring_clk``
     - ring byte to the next block, registered, 0x00 when not valid
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - ring byte valid, registered
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable and clock gate test enable, 0 in ``func``
   * - ``scan_in``
     - in
     - 20
     - both
     - scan chain inputs, unused in the RTL
   * - ``scan_out``
     - out
     - 20
     - both
     - scan chain outputs, tied low in the RTL

Lane ``l`` owns ``param_data[16l+15:16l]`` and ``latent_data[8l+7:8l]``.
Scan chains 0 to 18 are clocked by ``clk`` and chain 19 by ``ring_clk``.

The three data links follow AXI4-Stream rules. A transfer takes place at a
rising edge of ``clk`` where valid and ready are both 1. The block holds
``latent_valid`` and ``latent_data`` until the beat is taken, and you must do
the same on ``stream_*`` and ``param_*``. The block never makes valid wait for
ready.


Stream
======

Word ``w`` of a beat is ``stream_tdata[16w+15:16w]``, and word 0 comes first in
stream order. A frame's stream is a run of 16-bit words that ends with the beat
carrying ``stream_tlast``, padded with zero words to a whole beat. The next
frame's stream starts with the next beat.

The words of a frame, in order, are:

1. the high halves of the initial states, words 0 to 79, slot ``k`` = 0 to 9
   outer and lane ``l`` = 0 to 7 inner,
2. the low halves, words 80 to 159, in the same order,
3. the renormalisation words in the order the block reads them, by symbol step
   and then in lane order among the lanes that refill at that step.

The header is therefore exactly 20 beats. An encoder produces this stream by
encoding the symbols in the exact reverse order (steps reversed, and lanes
reversed within a step) onto a stack of words, then writing its final states as
the header. A state that gets no symbol (when ``FRAME_SYMBOLS`` is below 10) is
sent as 2^16.

``stream_tready`` is 0 while the core is in reset and while the two-entry input
FIFO is full, which happens when both stream buffers wait to be read. A buffer
is filled until 256 beats or a last beat, so one frame can take many buffers.
When a frame ends, the unread words of its stream are discarded up to and
including the last beat.


Parameters and latents
======================

One parameter set is one ``param_data`` beat and serves one symbol step of all
lanes. The 16 bits of lane ``l`` hold the class in bits 15:11 and the mean in
bits 10:0, a two's complement value with four fraction bits. A frame takes
exactly ``FRAME_SYMBOLS`` parameter sets, in step order. The link has no frame
marker, so the next set always belongs to the next symbol step, which may be in
the next frame.

One latent beat is sent for each symbol step, in step order, and element ``l``
of the beat is lane ``l``'s latent of that step as an int8 value. No latent is
sent while states load or drain.

When input and output never throttle, the block sends one latent beat every
cycle from the first to the last latent beat of a frame. This holds while the
stream carries less than one beat per step (16 bits per symbol in every lane).
At that rate each stream buffer handover costs at most one cycle.


Decoding
========

Each lane decodes with ten 32-bit states, whose legal range is [2^16, 2^32),
16-bit renormalisation words and a probability precision of 2^16. Symbol step
``s`` (from 0 to ``FRAME_SYMBOLS`` - 1) uses state slot ``k`` = ``s`` mod 10 in
every lane.

A table holds 32 classes of 32 lower bounds of 16 bits. Bound 0 is 0, bounds
never decrease, and the upper bound of symbol 31 is 2^16. Because a bound has
16 bits, bound 31 is at most 65535, so symbol 31 must have a frequency of at
least 1 in every class. A symbol of zero frequency must never be coded.

For one symbol of class ``c`` with the state ``x``, the block computes, with
``b`` the bounds of class ``c``:

.. code-block:: text

   slot   = x[15:0]
   half   = slot >= b[16]
   j      = largest j in 0..15 with slot >= b[16*half + j]
   symbol = 16*half + j
   lower  = b[symbol]
   upper  = 2^16 if symbol == 31, else b[symbol + 1]
   x      = (upper - lower) * (x >> 16) + slot - lower
   if x < 2^16:  x = (x << 16) | next stream word

The latent is ``(symbol - 16) + round(mean / 16)``, with rounding half away
from zero, saturated to int8. The sum always lies in [-80, 79], so the
saturation never acts.

A frame ends with every state equal to 2^16, the encoder's start value.


Frames
======

The block fills a stream buffer until it holds 256 beats or a last beat, and
only then hands it over to be read. A frame starts when all of these hold: the
block is idle, ``FRAME_HOLD`` is 0 and the frame's first buffer has been handed
over. A frame shorter than 256 beats therefore starts only once its last beat
has been taken. With the block idle, ``FRAME_HOLD`` at 0 and nothing throttled,
the first latent beat leaves 31 ``clk`` cycles after the edge that takes the
last beat of the frame's first buffer. At the start the block latches
``FRAME_SYMBOLS``. It then runs,
one step a cycle unless stalled:

1. 20 load steps, which read the header,
2. ``FRAME_SYMBOLS`` symbol steps, each taking one parameter set and giving one
   latent beat (none when ``FRAME_SYMBOLS`` is 0),
3. 10 drain steps, in which every state is compared with 2^16.

Then the rest of the stream is discarded up to the last beat, and the block is
idle again. Only the symbol steps wait for parameter sets. The load steps, the
drain and the end of a frame run with no parameter set queued, so a frame
always reaches idle once its stream and its own parameter sets have arrived
and its latents have been taken. ``FRAME_ERROR`` is set, and stays set until cleared, when a state
differs from 2^16 at the drain or when a refill finds no word left after the
last beat (the lane then takes a zero word). A frame with an error still ends
normally, and the next frame starts at the next beat.


Ring
====

Bytes are sampled at the rising edge of ``ring_clk`` and leave the block one
cycle later through its output register. A packet is a run of bytes with
``ring_in_valid`` at 1, and packets are separated by at least one idle cycle.

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 22 20

   * - Packet
     - Byte 0
     - Byte 1
     - Bytes 2, 3
     - Last byte
   * - read
     - ID
     - ``00`` and address[5:0]
     - DATA_HI, DATA_LO
     - ANSWER (byte 4)
   * - write
     - ID
     - ``01`` and address[5:0]
     - DATA_HI, DATA_LO
     - ANSWER (byte 4)
   * - commit
     - ID
     - ``10``, class[4:0], half
     - none
     - ANSWER (byte 2)

Byte 1 bits 7:6 give the type. Type ``11`` is reserved and is forwarded but
never taken or answered.

The ID is a hop count. Every block forwards byte 0 decreased by one, modulo
256, and takes a packet whose ID arrives as 0. You address the first block after
the master with ID 0, the second with ID 1, and so on, so on a ring of four
blocks the IDs are 0 to 3. A packet comes back to the master with its ID
decreased by four.

The master sends ANSWER as 0x00, and the addressed block replaces it:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - ANSWER
     - Meaning
   * - 0x00
     - no block took the packet (wrong ID, reserved type or a short packet)
   * - 0x01
     - accepted
   * - 0x02
     - refused, the packet must be sent again

A read is always accepted and answered at once from the ring side. It returns
STATUS in DATA_LO for address 0x01 and 0x0000 for every other address, so the
write registers cannot be read back.

A write or a commit is refused in any of these cases:

* an earlier write or commit of this block is still in its handshake (see
  Handshake below),
* the core is in reset, as seen from the ring,
* for a commit only, the synchronised ``COMMIT_READY`` is 0.

A packet whose length does not match its type is handled as *Packet length*
below gives. In release 1.0 a long packet got its answer byte marked as usual,
but nothing was written, so that an answer of 0x01 could stand for a write or a
commit that was dropped. From release 1.1 an answer of 0x01 always means that
the packet was acted on.

Packet length
-------------

This is the behaviour from release 1.1. The node decodes the bytes of a packet
up to its answer byte: byte 4 for a read or a write, byte 2 for a commit. It
decides the answer there, and a write or commit that it answers 0x01 is
performed, whatever follows. Every byte after the answer byte, up to the next
idle cycle, is a tail byte: the node forwards it unchanged, one cycle later as
any byte, and reads nothing from it. A packet that follows another with no idle
cycle between them is such a tail, in this block and in every block after it.

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - Packet, as the block receives it
     - From release 1.1
     - Release 1.0
   * - a read of 5 bytes or more
     - answered 0x01 with DATA_HI and DATA_LO as for a read of 5 bytes;
       the tail is forwarded unchanged
     - the same
   * - a write of 6 bytes or more
     - answered 0x01 and written, or answered 0x02 and not written, as for
       a write of 5 bytes; the tail is forwarded unchanged and writes nothing
     - answered 0x01 or 0x02, never written
   * - a commit of 4 bytes or more
     - answered 0x01 and committed, or answered 0x02 and not committed, as
       for a commit of 3 bytes; the tail is forwarded unchanged
     - answered 0x01 or 0x02, never committed
   * - two packets with no idle cycle between them
     - the first is answered and acted on as above. The second is a tail: it
       comes back to the master exactly as sent, its ID not decreased and its
       ANSWER still 0x00, and no block acts on it, so the master sends it again
     - the first answered but not acted on, the second as from release 1.1
   * - a reserved type (``11``), of any length
     - byte 0 forwarded decreased by one, every other byte unchanged; never
       answered or acted on
     - the same
   * - a short packet: a read or write of 2 to 4 bytes, a commit of 2 bytes,
       or byte 0 alone
     - forwarded as far as it goes (a read's data bytes replaced as usual);
       it never reaches its answer byte, so it is neither answered nor acted
       on
     - the same
   * - a packet for another block (ID not 0), of any length
     - byte 0 forwarded decreased by one, every other byte unchanged
     - the same

A read, write or commit of exactly its type's length behaves as in release
1.0. In releases 2.1 and 1.6 a write or commit answered 0x01 is performed also when a
core reset begins before its answer byte or within its handshake (see
*Resets*). The only case in which it is not acted on is a ring reset with a
core reset around it: the ring reset clears the request at most one ring cycle
after it takes effect, and a core that is in reset at any time before then may
not have taken it. The master that asserts the ring reset sends such packets
again. Releases 2.0, 1.5 and earlier can also lose a write or commit answered 0x01
in the first two ring cycles of a core reset or within its handshake.

Master protocol
---------------

The master must keep these rules:

* It leaves at least one idle cycle between packets. From release 1.1 a
  packet sent with no idle cycle after another comes back unanswered (see
  *Packet length*) and is sent again like any packet answered 0x00.
* It repeats a packet that comes back with ANSWER other than 0x01, before it
  sends anything else to that block.
* It sends a block's next write or commit only after the previous one has come
  back accepted.

The last two rules keep the order of the writes. Without them a staging write
that was refused could be overtaken by its own commit.


Registers
=========

The registers are 16 bits wide and live in the core domain.

.. list-table::
   :header-rows: 1
   :widths: 12 18 8 14 48

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - CONTROL
     - W
     - 0x0001
     - bit 0 ``FRAME_HOLD``: 1 stops a new frame from starting. Bit 1
       ``CLEAR_ERROR``: writing 1 clears ``FRAME_ERROR``. Other bits ignored.
   * - 0x01
     - STATUS
     - R
     - 0x0008, then 0x0005
     - bit 0 ``IDLE``, bit 1 ``FRAME_ERROR`` (sticky), bit 2
       ``COMMIT_READY`` (``FRAME_HOLD`` = 1 and ``IDLE``, registered), bit 3
       ``CORE_RESET`` (core in reset, as seen from the ring). A write is
       accepted and ignored.
   * - 0x02
     - FRAME_SYMBOLS
     - W
     - 0x0000
     - parameter sets (symbol steps) of a frame, latched at frame start
   * - 0x10 to 0x1F
     - STAGE[j]
     - W
     - not reset
     - bound ``j`` of the staging word, bits [16j+15:16j]
   * - other
     -
     - W
     -
     - accepted and ignored

STATUS reads 0x0008 while the core is in reset and 0x0005 (idle and ready for
a commit) once the reset has ended. Note that a CONTROL write always writes
``FRAME_HOLD``. To clear an error while
holding, write 0x0003.

STATUS is read through synchronisers and lags the core by two or three ring
cycles. Its bits cross separately, so for one ring cycle after a change a read
can return any mix of their old and new values. A read while ``IDLE`` and
``COMMIT_READY`` change together can return one without the other (0x0004 or
0x0001), and at the start and the end of a core reset ``CORE_RESET``, which the
ring takes from ``rst_n``, can come with any of the old bits (0x0009 to 0x000F)
or without the new ones (0x0000). The ring refuses a commit on
``COMMIT_READY`` alone, which is one synchronised bit.

Tables
------

A commit writes the staging word to address {class, half} of every lane's CDF
SRAM at the same edge. For half 1 it also loads the class's midpoint with
STAGE[0], which is bound 16. The staging word for {class, half} holds bounds
16 x half to 16 x half + 15 of the class, bound ``16 x half + j`` in STAGE[j].
A full table is 64 commits, and each commit needs its sixteen staging writes
first. A scan shift loses the midpoints, so you load every table again after
test.

The core performs a commit only when ``FRAME_HOLD`` is 1 and the block is idle,
which is always true for a commit that the ring accepted. The commit does not
depend on the stall.

Configuration sequence
----------------------

After a core reset ``FRAME_HOLD`` is 1, so no frame starts. You then:

1. write ``FRAME_SYMBOLS``,
2. after power-up, load every table (staging writes and commits),
3. write CONTROL with ``FRAME_HOLD`` = 0.

To change a table later, write CONTROL with ``FRAME_HOLD`` = 1, wait until
STATUS shows ``COMMIT_READY``, load the table and clear ``FRAME_HOLD`` again.


Handshake
=========

A write or commit that the ring accepts reaches the core through a four-phase
request and acknowledge handshake:

1. At the answer byte the ring loads kind, address and data into its request
   registers.
2. In the next ring cycle the request rises, also when a tail byte follows
   (from release 1.1). In release 1.0 it rose only if ``ring_in_valid`` was 0
   in that cycle (the packet had ended), and was dropped otherwise.
3. The core sees the request through a two-flop synchroniser and captures the
   fields once. The register changes, and the acknowledge rises, at the third
   ``clk`` edge after the first synchroniser stage takes the request. A commit
   writes the SRAMs and midpoints one edge later.
4. The ring drops the request when it sees the acknowledge, and the core drops
   the acknowledge when it sees the request low. In releases 2.1 and 1.6 the request
   stays up through a core reset, and the core takes it in the first cycle
   after its reset ends.
5. The ring counts the handshake as outstanding until its synchronised
   acknowledge is low and for one ring cycle after that. At the rated clocks
   the handshake ends 8 ring cycles after the answer byte, so a write or commit
   whose answer byte comes earlier is refused.

Kind, address and data are held stable from one ring cycle before the request
rises until the handshake ends.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - a commit against a frame start
     - They never meet. The commit is accepted only on ``COMMIT_READY``, which
       needs ``FRAME_HOLD`` = 1, and only a later ring write can clear it.
       That write is refused until the commit's handshake has ended.
   * - a ring write during a core reset
     - Refused while the ring sees the core in reset, from the third ring
       edge after ``rst_n`` falls to the second after it rises (*Resets*
       gives the edges). A write or commit accepted before the ring sees the
       reset is performed once the reset ends.
   * - a stall at a beat's landing edge
     - The beat stays in the beat register and lands at a later edge with
       eight free slots. No word is lost or reordered.
   * - a ``FRAME_SYMBOLS`` write during a frame
     - The running frame keeps its latched length, and the new value applies
       from the next frame start. A write performed at the same edge as a
       frame start applies to the next frame.
   * - a staging write while a commit is pending
     - Refused, because the commit's handshake is outstanding. A write
       accepted after the commit does not change the committed entry.
   * - two packets back to back to the same block
     - The second one is refused if it arrives while the first one's handshake
       is outstanding, and the master repeats it.
   * - two packets with no idle cycle between them
     - They form one long packet. From release 1.1 the first is answered and,
       if answered 0x01, acted on; the second is a tail, neither answered nor
       acted on, and comes back as sent. In release 1.0 the first was
       answered but not acted on.
   * - two packets to different blocks
     - Independent, in any order.
   * - ``CLEAR_ERROR`` and a new error at one edge
     - The new error wins and ``FRAME_ERROR`` stays set.
   * - ``FRAME_HOLD`` set at the edge where a frame starts
     - The frame starts and runs to its end. ``COMMIT_READY`` rises only once
       the block is idle again.
   * - a write accepted just before a core reset
     - Performed, before the reset or in the first cycles after it. A write
       to CONTROL or ``FRAME_SYMBOLS`` that the core performed before its
       reset leaves the register at its reset value or, if the ring had not
       yet seen the acknowledge, at the written value, because the core then
       performs it again after the reset. A staging write or a commit gives
       the same tables either way.
   * - a write accepted just before a ring reset
     - Performed once, unless the core is in reset at some time before the
       ring reset clears the request (*Packet length*).


Resets
======

Both resets are asserted and released asynchronously outside and synchronised
inside the block, two edges of their own clock later. ``stream_tready``,
``param_ready`` and ``latent_valid`` are 0 while the synchronised core reset is
asserted, and the two ready signals rise one ``clk`` cycle after it is released.
``ring_out_valid`` is 0 and the ring input is ignored while the synchronised
ring reset is asserted. Every reset is synchronous, so both clocks must run
while either reset is asserted.

Each reset must be asserted for at least 8 ``ring_clk`` periods (160 ns). The
ring logic needs two periods of its own reset. A core reset of three periods or
more is always seen by the ring, which then refuses writes and commits and
shows ``CORE_RESET`` during it. The 8 periods give more than twice that margin,
and the core logic needs far less.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - clears ``FRAME_HOLD`` to 1, ``FRAME_SYMBOLS`` to 0 and
       ``FRAME_ERROR``, the parameter queue, the window, the stream buffer
       pointers, frame control and the output FIFO. The tables and the
       staging word keep their values. The ring keeps forwarding, answers
       reads (STATUS 0x0008) and refuses writes and commits while it sees
       the reset. A write or commit that it accepted before is performed, as
       the table below gives.
   * - ``ring_rst_n`` alone
     - clears the ring node. Afterwards it forwards nothing until
       ``ring_in_valid`` has been 0 for a cycle, and a cycle during the
       synchronised reset counts. A packet may therefore start in the first
       cycle after the reset, and a packet that runs across the release is
       dropped whole. A reset that cuts a packet leaves only its head
       downstream, which is shorter than its type and dropped by every block.
       A write or commit answered 0x01 before the node's reset takes effect
       is raised to the core for at least one ring cycle, so at the rated
       clocks a core out of reset performs it once. A register is never
       written in part. STATUS keeps following the core through the reset,
       because the synchronisers have no reset. The core keeps decoding.
   * - both
     - both effects. A request that the core has not taken when the ring
       reset clears it, at most one ring cycle after the reset takes effect,
       is lost.

The ring sees a change of ``rst_n`` two ring edges after it. Call E1 the first
rising ``ring_clk`` edge at which the ring's synchroniser takes the change
(the first edge after it, or the next one when the change falls within that
flop's setup and hold window). The ring sees the change from E2 on, so a packet
whose answer byte is sampled at E3 or later is decided with it. The core enters
and leaves reset two ``clk`` edges after ``rst_n`` changes, well before E2 at
the rated clocks.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Answer byte sampled at
     - When ``rst_n`` falls
     - When ``rst_n`` rises
   * - E2 or before
     - decided as if there were no reset. A write or commit answered 0x01
       that the core has not yet taken stays requested through the reset,
       and the core performs it in the first ``clk`` cycles after the reset
       ends. One that the core took just before its reset is performed
       again after it if the ring had not yet seen the acknowledge.
     - refused (0x02), since the ring still sees the reset
   * - E3 or later
     - refused (0x02) while the reset lasts. A read whose DATA_LO byte is
       sampled at E3 has ``CORE_RESET`` set and can still carry old bits, and
       from E4 on a read returns STATUS 0x0008.
     - a write is accepted if no handshake is outstanding. A commit is
       accepted from E3 or E4, since ``COMMIT_READY`` crosses on its own
       synchroniser about three ``clk`` cycles behind the end of the core's
       reset.

A held write or commit is performed before the ring accepts the next one, and
the ring refuses the next until that handshake has ended. A write to CONTROL
or ``FRAME_SYMBOLS`` answered around a core reset can therefore leave its value
in place of the reset value, and STATUS can read 0x0001 in place of 0x0005.
After every core reset you write ``FRAME_SYMBOLS`` and CONTROL again before you
restart the stream source.

When you assert both resets, as at power-up and after a scan test,
``ring_rst_n`` must be asserted at least four ring periods before ``rst_n`` is
released. The ring then clears whatever its request flop held before the core
can take it, since that flop is not cleared by the core reset. Asserting both
together, each for 8 periods, meets this.

After a core reset the stream and the parameter sources must both restart at a
frame boundary, because the parameter link has no frame marker.
