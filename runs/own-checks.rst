Project checks
==============

The project's own layout checks cover what the sign-off command does not measure: the floorplan
and scan chains, the clock tree limits, the SLVT share, the stall paths and the continuous
integration gate. Each check was run on the current layout, and then once on a damaged copy of it,
to see that it fails there with a clear line and a non-zero exit.

The layout is that of commit 824fdfb with the working tree of 11:32 UTC, built from synthesis to GDS
between 11:01 and 11:22. Its stage sums match the flow, constraint and RTL files of that checkout.
The uncommitted files at that time were the three report scripts changed below and two testbench
files, which the layout does not read.

Every check ran through make on four threads, as ``make own-checks`` runs it. The reports went to a
folder outside the build (``REPORT_DIR=...``), so that the layout folder was only read. The targets
``check-floorplan`` and ``check-layout`` name their stage database as a prerequisite, so they were run
with ``make -o`` on that database, which stops make from rebuilding any stage.

Results on the layout
---------------------

=======================================  ===================================  ===========  ======
Check                                    Figure                               Limit        Result
=======================================  ===================================  ===========  ======
clock, clk at SS, func and shift mode    insertion 251.7 to 280.9 ps          380 ps       PASS
clock, clk at SS, func and shift mode    skew 29.2 ps                         60 ps        PASS
clock, clk at TT, func and shift mode    largest clock-pin slew 40.7 ps       60 ps        PASS
clock, clk at FF (reported)              insertion 164.2 to 193.8 ps, skew
                                         29.6 ps
clock, ring_clk at SS (reported)         insertion 58.0 to 62.9 ps, skew
                                         4.9 ps
vt share                                 SLVT 8,274 of 49,518 cells, 16.7%    28%          PASS
check-floorplan                          utilization 63.1% (3_place)          62% or more  FAIL
check-layout                             setup +15.8 ps, hold +7.7 ps, no     none open    PASS
                                         router markers
stall report                             worst slack and spread below         no negative  PASS
                                                                              slack
=======================================  ===================================  ===========  ======

All 12,663 flops of ``clk`` and 77 of ``ring_clk`` were timed in both modes, none without an edge.
The shift mode gives the same figures as the functional mode.

The stall report finds 270 sinks behind each source register (108 clock gate enables, 66 SRAM pins
and 96 flops):

========  ======  ==================  =====================  ============
Source    Corner  Worst slack (ps)    Arrival (ps)           Spread (ps)
========  ======  ==================  =====================  ============
window    SS      +88.9               442.3 to 795.1         352.8
param     SS      +89.3               442.5 to 794.7         352.2
output    SS      +61.2               488.5 to 816.2         327.7
window    FF      +327.8              277.6 to 458.0         180.4
param     FF      +327.5              277.8 to 457.8         179.9
output    FF      +299.4              306.0 to 477.3         171.3
========  ======  ==================  =====================  ============

The worst stall sink at SS is the address pin ``addr_in[1]`` of lane 1's CDF SRAM for the window and
parameter stalls, and ``u_refill_window.word_missing`` for the output stall. The earliest sink is the
enable of the refill window's pick gate.

The floorplan check fails on the layout itself, with one line::

    check: FAIL g_lane\[5\].u_lane.u_cdf_ram.u_macro (MY) does not face its pins to lane 5's cells

Lane 5's cells lie at a mean x of 238.7 um and its CDF SRAM is centred at 239.5 um, so the cells
sit around the macro rather than on its pin side. The final database gives the same result (lane 5
cells at 239.0 um). The other targets of that check pass: die ratio 2.000, no cell in a macro halo,
392 ports on their sides and 20 of 20 scan chains whole. The macro placement must be settled before
this check can pass, and nothing here changes it.

Damaged inputs
--------------

Each damaged copy was made from the layout by a short database script, outside the repository in
``/var/cache/ittiri-rans/owncheck/bad/NAME/``. A copy of a routed database has a link to the
layout's own SPEF beside it, and the router report that ``check-layout`` reads is linked the same
way. The copies are named through ``LAYOUT_DIR``, as a path relative to the checkout (``B`` below is
``../../var/cache/ittiri-rans/owncheck/bad``).

.. list-table::
   :header-rows: 1
   :widths: 14 30 26 30

   * - Check
     - Damaged input
     - Command
     - Failing line
   * - check-floorplan (utilization)
     - ``3_place.odb`` with every third logic gate deleted, except flops, buffers, inverters, ties
       and clock gates (7,642 cells, 1,035 um2)
     - ``make -o $B/utilization/3_place.odb check-floorplan LAYOUT_DIR=$B/utilization THREADS=4``
     - ``check: FAIL utilization 60.3% is below the 62% that sized the core``
   * - check-floorplan (macros and keep-outs)
     - ``3_place.odb`` with lane 1's CDF SRAM moved 12 um south, off the north edge
     - ``make -o $B/macro/3_place.odb check-floorplan LAYOUT_DIR=$B/macro THREADS=4``
     - ``check: FAIL g_lane\[1\].u_lane.u_cdf_ram.u_macro is not flush with the north or south
       edge``, with 846 cells inside its halo
   * - clock-report
     - ``6_final.odb`` with all 579 buffers and inverters that drive a clock net swapped to
       ``BUFx2`` and ``INVx1`` RVT
     - ``make clock-report LAYOUT_DIR=$B/clock REPORT_STAGE=final THREADS=4``
     - ``FAIL: insertion up to 912.5 ps and skew 199.9 ps, limits 380 ps and 60 ps`` at SS and
       ``FAIL: clock-pin slew 135.5 ps, limit 60 ps`` at TT, in both modes
   * - vt-share
     - ``6_final.odb`` with 6,000 RVT cells swapped to their SLVT twins
     - ``make vt-share LAYOUT_DIR=$B/slvt REPORT_STAGE=final THREADS=4``
     - ``vt share: SLVT 28.8% (limit 28%)``, then ``vt share: FAIL``
   * - stall-report
     - ``6_final.odb`` with the three buffers behind the window stall register swapped to
       ``HB1xp67`` RVT
     - ``make stall-report LAYOUT_DIR=$B/stall REPORT_STAGE=final THREADS=4``
     - ``FAIL: 121 sinks with negative slack`` (window at SS, worst -178.6 ps), then
       ``stall: FAIL, negative slack in 1 of 6 source and corner runs``
   * - check-layout
     - ``6_final.odb`` with the wires of net ``_1130_`` (the window stall register's output) removed
     - ``make -o $B/route/6_final.odb check-layout LAYOUT_DIR=$B/route THREADS=4``
     - ``gate: FAIL net _1130_ is not routed``
   * - clock-report, stall-report
     - the routed ``6_final.odb`` with no SPEF beside it
     - ``make clock-report LAYOUT_DIR=$B/nospef REPORT_STAGE=final THREADS=4``, and the same for
       ``stall-report``
     - ``clock: FAIL, rans_decoder is routed and no SPEF was given`` (and ``stall: FAIL, ...``)

Every one of these make calls exited with status 2, after the script itself exited with 1. The
other targets of each check kept passing on its copy, apart from the lane 5 line of the floorplan
check, which the layout already has.

Changes to the report scripts
-----------------------------

The stall report printed its figures but never judged them, and always exited with 0. It now counts
the sinks with negative slack for each source and corner, prints a ``FAIL`` line under the source
that has any, and ends with ``stall: PASS`` or with ``stall: FAIL`` and exit 1. A missing source
register or a source that reaches no sink also ends in ``stall: FAIL``.

The clock report judged only the functional mode, and a flop whose clock pin had no arrival was left
out of the skew without a word. It now judges ``clk`` in both modes, fails on any clock pin without an
edge, and fails a clock with no timed flop instead of stopping on a division by zero. The failing lines
give the measured value beside the limit.

The SLVT share divided by zero on a database without cells, and passed over a standard cell whose name
has no threshold suffix. It now fails on either.

Without a SPEF, the clock and stall reports fall back to wire estimates from the placement. That is
right before routing, but on a routed database a missing SPEF would have passed on estimates. Both
reports now fail when the database holds routed wires and no SPEF is given. The stall report at the
clock tree stage, which has no SPEF, still passes.

What is not checked
-------------------

* The floorplan check fails on the layout, as described above.
* ``ring_clk`` is reported at every corner but judged against no limit.
* A SPEF that belongs to another layout is read with warnings only. The current SPEF leaves 28 drivers
  without parasitics, and no check judges that count.
* The clock report measures slew at the flop and SRAM clock pins, not at the buffers and gates of the
  tree.
* The damaged clock tree broke insertion delay and skew together, so a failure of skew alone was not
  shown.
* The constraint, macro and supply parts of ``check-layout`` were not run on a damaged input.
* The new failures for a database without cells, a cell without a threshold suffix, a missing stall
  source and a clock without a timed flop were not run on a damaged input.
