Routing
=======

Global routing on the first clock tree overflowed on 18 gcell edges, all on M6 at the pin edges of
the CDF macros (x = 25, 91, 189 and 255 um). The 256-bit staging word runs from ``config_regs`` to the
write-data pins of all eight CDF macros, and over a macro M6 is the only horizontal layer left,
while the M6 power straps take part of it. The M6 adjustment was lowered from 0.25 to 0.10, and
global routing then had no overflow. Detailed routing was clean at that density.

The first detailed route left 145 router markers, all at hand-placed objects:

* two M4 spacing markers between the back-to-back CDF macros of each pair, 68 nm apart where their
  obstructions need 72 nm. The pairs are now placed four sites apart.
* 143 width, on-grid and area markers at the scan pins (M6) and at the clock and reset pins (M5),
  which were narrower than the layer's least width and half outside the die. Pins are now placed on
  the die boundary with the layer's least size.

Placement repair had also taken the port buffers off nine inputs, which the first sign-off timing
run reported as inputs without a buffer. The clock tree stage now puts them back and holds them.

=================================  ===========  ==========  =========  ============
Run                                Setup (ps)   Hold (ps)   Overflow   Router DRC
=================================  ===========  ==========  =========  ============
first route                        +18.5        -3.4                   145
after the pin and macro fixes      +16.9        +6.7        0          0
after the port buffer fix          +25.8        +6.7        0          0
RTL of 10:45                       +17.4        +6.85       0          0
=================================  ===========  ==========  =========  ============

The layout stages take about seven minutes from synthesis to GDS on eight threads.
