Cycle model of the refill window
================================

The cycle model (``model/cycle_model.py``) runs the hub and the lanes edge by edge: the two ping-pong
stream buffers with their re-read rule, the beat register, the 16-slot window with P7 reservation by
prefix count and P8 release, the four-entry parameter FIFO with its delivery register, the four-entry
output FIFO, the three registered stall sources and the frame sequence (two load passes, symbol steps,
ten drain steps, discard to ``stream_tlast``). Every lane decodes for real, so each lane's request at P6
is the one that the encoder's stream produces. The model checks each run against the reference model
(``model/rans_model.py``):

* every lane receives exactly the encoder's words, in stream order, and every latent beat equals the
  reference,
* ``FRAME_ERROR`` of each frame matches the reference,
* no landing writes a reserved or available slot, no P8 select reads an empty slot, and the output FIFO
  never overflows,
* a watchdog fails the run after 400 cycles without a step, a latent or an accepted beat.

You rerun everything with ``python3 model/cycle_model.py --steps 3000 --seeds 2``. It takes a little over two
minutes and ends with ``== 0 failing runs``.

Rate, stalls and throughput
---------------------------

Each run decodes one frame of 3,000 symbol steps from the encoder at the stated rate. Rates from 1 to 5
bits per symbol come from matched sources (classes 7 to 28). The 6-bit point draws symbols 2.5 times
wider than its table, and the 16-bit point codes a frequency-1 symbol in every lane on every step, so
every lane refills on every step. Stall cycles are counted from the frame's first latent to its last, and
latents per cycle over the same span. The table shows seed 0. Seed 1 gives the same figures to within
0.05 latents per cycle.

============= ===================== ===================== ===================== =====================
Bits/symbol   Unthrottled           All links 0.98        All links 0.5         ``stream_tvalid`` 0.2
============= ===================== ===================== ===================== =====================
1.27          0 stalls, 8.000       73, 7.810             3550, 3.661           0, 8.000
2.01          0, 8.000              75, 7.805             3530, 3.674           0, 8.000
3.05          0, 8.000              82, 7.785             3558, 3.656           0, 8.000
4.07          0, 8.000              79, 7.792             3521, 3.679           472, 6.912
4.84          0, 8.000              81, 7.790             3535, 3.672           776, 6.356
6.33          0, 8.000              74, 7.805             3527, 3.675           2002, 4.798
16.00         4, 7.989              74, 7.807             3552, 3.660           10969, 1.718
============= ===================== ===================== ===================== =====================

Each entry gives the stall cycles inside the frame, then latents per cycle. In the throttled columns
every link is valid or ready with the given probability in each cycle. Runs with only
``param_valid`` or only ``latent_ready`` at 0.3 are limited by that link (2.42 and 2.41 latents per
cycle at every rate) and pass as well. Four frames back to back at each rate give 8.000 latents per cycle
in every frame and no stall inside any frame.

Every case of the testbench (``tests/cases``) also passes, unthrottled with 8.000 latents per cycle in
every frame and with all three links at 0.5.

Unthrottled, the only stall of a frame is the window stall of its first load step, before the first
beat reaches the beat register. With ``stream_tvalid`` at 0.2 the input carries 25.6 bits per cycle, so
from about 3.2 bits per symbol the window stall holds the lanes while the stream buffer waits for data,
as intended. At 16 bits per symbol the lanes take exactly one beat per cycle, the rate of the input
itself, and at some of the 256-beat buffer handovers the read side catches up with the write side for
a cycle. That accounts for the 4 stall cycles and 7.989 latents per cycle. Nothing in a codec stream comes near
that rate.

Window burst and stalls on its landing edges
--------------------------------------------

The directed frame uses class 0, where symbol 16 costs almost nothing and symbol 31 has frequency 1,
so refills happen exactly where the frame asks for them. The window and the beat register are full
when lanes 0 to 2 refill on four steps in a row. With the rules of the working decisions the trace
reads (A available, R reserved by the P8 group, F free):

::

   cycle   96 A 16 R  0 F  0 beat 1 requests 3 land 0 stall 000
   cycle   97 A 13 R  3 F  0 beat 1 requests 3 land 0 stall 000
   cycle   98 A 10 R  3 F  3 beat 1 requests 3 land 0 stall 000
   cycle   99 A  7 R  3 F  6 beat 1 requests 3 land 1 stall 000
   cycle  100 A 12 R  3 F  1 beat 1 requests 0 land 0 stall 000

The plan's rules, in which the beat register counts neither as available to P7 nor in the window
stall, hang on the same frame exactly as the design review found:

::

   cycle   99 A 10 R  3 F  3 beat 1 requests 3 land 0 stall 000
   cycle  100 A  7 R  3 F  6 beat 1 requests 0 land 0 stall 100
   cycle  102 A  7 R  3 F  6 beat 1 requests 0 land 0 stall 100
   burst plan  FAIL ... [cycle 202: no progress for 100 cycles (deadlock)]

The same frame was then run with ``latent_ready`` low, and separately with ``param_valid`` low, for 1,
2, 3, 4, 6, 8 and 12 cycles starting at every cycle from 0 to 239 (3,360 runs). All passed. In 574 cycles
of those runs a beat could land only into the slots that P8 frees and a stall held P8, which is the
case of the second review finding. The landing then waits for the next advancing edge:

::

   cycle   98 A 10 R  3 F  3 beat 1 requests 3 land 0 stall 000
   cycle   99 A  7 R  3 F  6 beat 1 requests 0 land 0 stall 001
   cycle  101 A  7 R  3 F  6 beat 1 requests 0 land 0 stall 001
   cycle  102 A  7 R  3 F  6 beat 1 requests 3 land 1 stall 000
   cycle  103 A 12 R  3 F  1 beat 1 requests 0 land 0 stall 000

============================================= ========================= =========================
DR1 burst frame                               Plan's window rules       Working decisions
============================================= ========================= =========================
Result                                        deadlock at cycle 100     pass, 8.000 latents/cycle
Window stall cycles inside the frame          103                       0
Burst with a stall at every cycle (3,360)     not run                   all pass
============================================= ========================= =========================

Output FIFO and the latent path
-------------------------------

The output stall at one free entry or less is exact for one unheld register edge between the lane's
latent register (the P3 to P4 edge) and the FIFO write. Each further register on that path that the
stall does not hold needs one more free entry. With ``latent_ready`` at 0.3:

============================== =========================================
Unheld edges, stall threshold  Result
============================== =========================================
1, free <= 1                   pass
2, free <= 1                   output FIFO overflow at cycle 190
2, free <= 2                   pass
3, free <= 2                   output FIFO overflow at cycle 210
3, free <= 3                   pass
============================== =========================================

Rules the model had to fix
--------------------------

No window rule of the working decisions had to change. The model settles these points, which those
rules leave open, and the RTL must match them:

* The window stall is asserted only while frame control is in the load, symbol or drain phase.
* After the frame's tlast beat has been taken into the beat register, the stream buffer issues no read
  until frame control is idle again, so the next frame's first beat never enters this frame's window.
* The window and the beat register are emptied at the edge that issues the last drain step, when no
  slot is reserved. During the discard the beat register takes and drops beats up to the tlast beat.
* A frame starts when the read side's current buffer has been handed over or the beat register already
  holds the next frame's first beat.
* The parameter delivery register loads from the FIFO head at any edge at which it is empty or its set
  is consumed, and the parameter stall is asserted for a cycle whose P0 step is a symbol step while
  that register is empty.
* The output stall threshold follows the latent path as shown above.

What the model does not cover
-----------------------------

The model takes the stall registers, the FIFOs and the buffers at the register level but has no
timing of its own. Resets, the ring, table commits and ``FRAME_HOLD`` are not modelled (every run
starts from reset with the table loaded and ``FRAME_HOLD`` at 0). The buffer handover is seen by the read
side one cycle after the write, and a beat taken into the beat register is read at the next edge; an
RTL with other latencies can change the stall counts at frame start and at 16 bits per symbol, though
not the rules. Only ``LANES`` = 8 was run.
