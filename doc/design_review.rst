=======================================
rANS latent decoder: review findings
=======================================

The plan was reviewed before design work by readers who had only the
specification and the plan. Each finding below was shown with a failing case,
and the plan was changed for every one. The findings DR1 to DR9 are those of
*Design review of the plan*. The cases SR1 to SR5 come from a second review,
of the changes that were made to the plan after the first.

The last column names what covers each finding. A name in code type is a run
of the top-level testbench, selected with ``+test=NAME``, or a case of the
reference model, which the run ``model_case`` decodes. The reports are those of
the layout flow.


First review
============

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - Three refills a cycle drain a 16-word window that frees slots only
       after P8, and the stall then keeps P8 from freeing them. The cycle model
       hung within 3 to 66 cycles.
     - high
     - A 128-bit beat register behind the window. Words of a beat that lands
       this cycle count for P7, and the window stall counts the beat register.
     - *Cycle model of the refill window* on encoder streams, ``workload``
       (8.00 latents a cycle, no empty cycle), latent watchdog in every run,
       case ``window_burst``
   * - DR2
     - A stall at the edge where a beat lands leaves only five free slots, so
       the beat overwrites reserved words or is lost.
     - high
     - Slots are freed only when P8 advances. The beat register holds the beat,
       and the stream buffer reads the same address until it is taken.
     - ``throttle`` with seeds 1 and 2, every latent compared with the
       model, window assertions (a beat lands only on freed slots) and stream
       buffer assertions (read again until taken)
   * - DR3
     - Capturing the SRAM output on a stalled edge pairs state A with the word
       of state B.
     - high
     - The P2 word register is held with the pipeline, and the SRAM reads the
       P1 address again during a stall.
     - ``stalls``, lane assertions (the P2 word was read at its own step's
       address, and it is held while stalled)
   * - DR4
     - A commit that waits for the frame end is overwritten by the next
       staging writes, and writes during a core reset vanish unseen.
     - high
     - Every packet is answered accepted or refused and refused packets are
       repeated. Writes are refused while busy or in core reset, commits only
       at idle. The commit ignores the stall.
     - ``tables``, each case followed by a frame that uses every class and
       half in every lane
   * - DR5
     - A ``FRAME_SYMBOLS`` write mid-frame, or a core reset mid-frame,
       shifts every later parameter set into the wrong frame.
     - medium
     - ``FRAME_SYMBOLS`` is latched at frame start. After a core reset both
       sources restart at a frame boundary.
     - ``frame_symbols``
   * - DR6
     - A ring reset mid-packet forwards a head and a tail that later blocks
       parse as one packet.
     - medium
     - An idle byte between packets. After reset a node waits for an idle
       byte, and it drops a packet of the wrong length.
     - ``ring_reset``
   * - DR7
     - The stall path from the east FIFO to the far-west clock gates has
       about 80 ps of slack, not 200.
     - medium
     - A tree for each source with SLVT repeaters, a local OR in every lane,
       the output stall register on the packer's west side, leaf-level gates.
     - stall report at SS and FF from the first placement, with the clock
       gates, flops and SRAM address pins behind each source (*Clock tree*)
   * - DR8
     - An LVT tree reaches 349 to 357 ps of the 380 ps insertion cap, and a
       hand-built trunk left gated branches with 84 ps of skew.
     - medium
     - SLVT trunk, tree buffers and gates, balanced by the tree builder below
       the hub tap, 320 ps target.
     - clock report (insertion delay and skew) after every clock tree run
       (*Clock tree*)
   * - DR9
     - The kit's stream buffer model ORs writes into an unknown array, and the
       CDF macro has only an empty stub.
     - low
     - The project's own models with a plain write and an undefined output
       after an idle edge.
     - every RTL run from the first frame, models named in the sign-off
       configuration


Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR1
     - Four identical blocks share one ring, and nothing gives each its own
       ID.
     - high
     - The ID is a hop count. A node takes a packet whose ID arrives as 0 and
       forwards the ID less one. No new port.
     - ``ring``, ``ring_reset`` (IDs 1 to 3)
   * - SR2
     - An empty parameter queue holds the pipeline at the end of a frame, so
       the drain never finishes and idle never rises.
     - high
     - The parameter stall is raised only while the frame still has symbol
       steps to issue.
     - ``ring`` (frame drains with no parameters queued), STATUS check at
       every frame end
   * - SR3
     - A commit accepted on a stale idle status can meet a frame that has
       just started.
     - high
     - A commit is accepted only on the synchronised, registered
       ``COMMIT_READY`` (``FRAME_HOLD`` = 1 and idle), so only a later ring
       write can start a frame.
     - ``ring`` (a commit at every ring cycle around a frame start)
   * - SR4
     - After a core reset a frame can start before the configuration has been
       written.
     - medium
     - ``FRAME_HOLD`` resets to 1, and software clears it after
       ``FRAME_SYMBOLS`` and, after power-up, the tables. The registers that a
       core reset clears are stated.
     - ``ring``, ``resets``
   * - SR5
     - A refused staging write can be overtaken by its own commit.
     - high
     - The master sends a block's next packet only after the previous one came
       back accepted, and repeats a refused packet first.
     - ``ring`` (a refused staging write followed by its commit)


Layout review
=============

The cases LR1 to LR6 come from a review of the signed-off layout, its
constraints, flow scripts and run records. *Layout review of the signed-off
block*, a record of the project's runs, gives the figures before and after
each fix.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - LR1
     - In scan shift, ``table_write`` is a scan flop, so a shifted 1 raises
       the CDF SRAM write enable while the staging word shifts at the same
       edge. The shift-mode hold waiver on ``wd_in`` hid that race.
     - medium
     - ``cdf_ram`` holds ``we_in`` low while ``scan_en`` is high. The
       shift-mode exception names the check below.
     - scan shift check (no CDF SRAM write enable high or unknown in any
       shift cycle of any chain; fails on the layout without the gate),
       table-commit and stall path reports before and after
   * - LR2
     - The proofs that mutants 19 and 108 change no output were outside the
       repository, and the proof of 19 covered a copy of the datapath.
     - medium
     - Both proofs are committed with ``make mutant-proofs``. Each mutates a
       copy of the real ``lane`` at run time and proves it equal to the
       lane at its outputs by k-induction. A proof that runs out of its
       budget is undecided and fails.
     - ``make mutant-proofs`` (19 on the whole lane, 108 with the real
       configuration registers), ``make mutant-proofs-sanity``
       (counterexamples on mutations that change the outputs)
   * - LR3
     - The bench applied resets only from states that its own traffic left,
       never from a random start state or in each cycle of a crossing.
     - medium
     - A run from a random start state resets the ring alone, the core
       alone and both together at exactly 160 ns, over every cycle of a
       write's handshake, with an access in the first cycle after each
       reset. The RTL's assertions wait for a reset of 16 cycles.
     - ``random_start``, and the ready check after ``rst_n`` in every
       run
   * - LR4
     - The block carried no decoupling capacitance.
     - medium
     - Decaps placed after the clock tree, before global routing, beside the
       SRAMs, along the clock trunk and around the stall sources and their
       clock gates. Fillers fill the rest after routing.
     - decap stage report (count, area, utilization with and without),
       decap leakage estimate, global route overflow, router markers and
       sign-off on the layout with decaps
   * - LR5
     - The documents described the block as about 80,000 placed cells.
     - low
     - The plan and the integration notes give the measured size, and the
       80,000 stands only where the specification is quoted.
     - sign-off ``size`` and ``placement`` figures
   * - LR6
     - DRC ran on a sample of the die's 435 windows only.
     - low
     - Eleven further draws of 87 windows each, and a map of the windows
       that each draw checked and that none did. No draw found a marker.
     - ``make drc-draws`` (280 of 435 windows checked, 155 not, 60 of them
       wholly inside an SRAM)


Review of release 1.0
=====================

The cases RR1 to RR3 come from a review of release 1.0 and its hand-off, and
are answered in release 1.1. The ring's functional change of that release
(*rANS latent decoder: ports and registers*, Ring, *Packet length*) is made
as an ECO on the routed layout of release 1.0. *Release 1.1 functional ECO*,
a record of the project's runs, gives the figures.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RR1
     - The hand-off SPEF and Liberty came from the router's extractor, which
       reads about 8% more wire capacitance than the sign-off. The views
       showed +10.6 ps of setup at SS where the sign-off showed +19.9 ps.
     - medium
     - ``make handoff`` copies the sign-off's own extraction of each corner,
       after checking that it read the handed-off DEF and that every SPEF
       net is in the database, and writes each corner's Liberty from it.
       The integration notes give the remaining difference per corner,
       which comes from the router's timer (setup up to 2.4 ps lower, hold
       within 0.02 ps).
     - ``make handoff`` (its DEF, net name and annotation checks), the
       integration notes' table of slacks per corner
   * - RR2
     - 95 DRC windows outside the SRAMs were never checked.
     - medium
     - Further draws on the ECO layout, until every window that holds an
       ECO cell or a wire routed again is checked, and a list of the
       windows that no draw checked, by location.
     - ``make eco-drc-draws``, which fails while a window
       with an ECO cell or wire is unchecked
   * - RR3
     - The decap record gave count and area, not capacitance.
     - low
     - ``make decap-capacitance`` measures each decap master between the
       supplies from the kit's transistor models, by AC at two frequencies
       and by a supply ramp, and gives the total beside the switching power
       of the sign-off run.
     - ``make decap-capacitance`` (fails on a wrong unit, corner or DEF),
       its report


Review of release 1.1
=====================

The cases RR4 and RR5 come from a review of release 1.1 and are answered with
release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RR4
     - 73 DRC windows outside the SRAMs were never checked on either released
       layout, and every window of the grade's new layout was unchecked.
     - medium
     - On the grade's layout, seventeen further DRC draws with the whole
       run's own checked all 357 windows outside the SRAMs, the clock trunk's
       37 and the 20 densest among them, with no marker. The 51 windows left
       lie wholly inside an SRAM. The released layouts are not changed, so
       their 73 windows stay unchecked there.
     - ``make grade-1600-drc-draws`` and its window report, *1.6 GHz grade
       runs*, *DRC windows (RR4)*
   * - RR5
     - The shift mode's setup slack fell from +402.8 to +401.9 ps in an ECO of
       16 nets, with no cause given.
     - low
     - Traced: the port budgets count from the register nearest the mean
       clock arrival, averaged between early and late. The ECO's wires moved
       the mean by 15 fs, which made another register the nearest, whose late
       arrival is 0.96 ps later. No path of the block changed. Release 1.1 is
       not changed.
     - *Release 1.1 functional ECO*, *Shift setup of release 1.1 (RR5)*: both
       releases timed with each run's own parasitics and constraints, and
       with the reference registers swapped


Review of the 1.6 GHz grade
===========================

The plan of the 1.6 GHz grade (*rANS latent decoder: block plan*, *1.6 GHz
grade*) was reviewed before its first layout run by a reader who had only the
specification, the grade's limits and the plan. The plan was then changed as
the last column but one says. The grade's run record (*1.6 GHz grade runs*)
gives the figures.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - GR1
     - The plan hung the CDF SRAM clocks 90 ps after the register mean. With
       registers at 250 to 279 ps, the SRAM clock pins arrive at about
       355 ps, 76 to 105 ps after registers that exchange data with them,
       against a skew limit of 60 ps that leaves no clock pin out. The first
       layout run read the SRAM clocks at +76 to +100 ps from the mean.
     - high
     - The SRAM clock stays 30 ps after the mean, as in release 1.1, and the
       project's clock report counts the SRAM clock pins in skew and
       insertion. Release 1.1 reads 51.8 ps on that count.
     - ``make clock-report`` after the tree, after routing and on the final
       layout, at SS and FF in both modes
   * - GR2
     - The later SRAM clock gains about 57 ps of setup at the address pins
       but asks about 60 ps more hold delay there. Repair had already put a
       39 ps hold buffer on gates that the long path shares, so the fix
       gives back part of what it gains.
     - high
     - Dropped with GR1. The address path is closed by synthesis at 625 ps
       and by repair. The P0 address class is read on every run.
     - ``make path-classes`` at placement and on the final layout, the
       sign-off's slack check
   * - GR3
     - The worst P6 request comes from lane 1, 26 to 49 um from the window,
       while lane 0 lies 56 um farther and is not worst. The time goes in the
       prefix count, so faster repeaters on the request wires save under
       10 ps of 31.7 ps.
     - high
     - No repeater change. The prefix count and release logic are built for
       625 ps by synthesis and repaired by path.
     - ``make path-classes`` (class P7 prefix)
   * - GR4
     - The RTL candidate moved part of P5's add into P4, the worse of the
       two stages. Moving a boundary between P4 and P5 cannot recover their
       combined 93.3 ps.
     - medium
     - The candidate is withdrawn. No RTL change is planned ahead of the
       path reports.
     - ``make path-classes`` (classes P4 and P5)
   * - GR5
     - The plan prescribed SLVT for RVT full adders that LVT would speed up
       by 85 to 100 ps, and its expected share of 18 to 24% had no count
       behind it.
     - medium
     - Vt is left to synthesis at 625 ps and to timing repair, path by
       path. Every run gives the share, counted over placed cells without
       fillers, taps and decaps.
     - ``make vt-share`` on every run, its limit of 28%
   * - GR6
     - The stall class at -27.3 ps had no change that removes delay, since
       its trees are already SLVT and its sources stay in place.
     - medium
     - Synthesis at 625 ps and repair of the hub's reservation logic. The
       stall report is read after every placement and route.
     - ``make stall-report`` at SS and FF
   * - GR7
     - Release 1.1 orders its data pins by a first placement of the cells. A
       netlist built at 625 ps places differently, so the same pin step
       would move the pins.
     - medium
     - The grade's pin stage places every signal pin where release 1.1's
       routed DEF has it, and stops on any difference.
     - The pin stage's own comparison, the sign-off's frozen check
       (``ports``, ``pins``, ``pin_order``, ``outline``)


Review of release 1.2
=====================

The cases RR6 and RR7 come from a review of release 1.2 and are answered with
release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RR6
     - The grade's hand-off read up to 3.3 ps more slack at SS than its
       sign-off (setup +9.38 against +6.32 ps, hold +16.52 against
       +13.25 ps). Its resolved SDC counted the port budgets from one register
       of the mean arrival, chosen with all corners loaded, and the sign-off
       from another whose late arrival is about 3 ps later.
     - medium
     - The hand-off reads the register that the sign-off counts from at each
       corner out of the constraints that the sign-off resolved in the run
       that extracts the hand-off's SPEF. Its resolved SDC counts each budget
       from a register no earlier (input maximum, output minimum) or no later
       (input minimum, output maximum) than those at every corner, and the
       Liberty views are written from that file. Every corner's worst setup
       and hold slack of both modes is then held to the sign-off's. The
       views of releases 1.1, 1.2 and 1.3 were written again.
     - ``make handoff``'s SDC check, which failed on release 1.2's former
       SDC (setup +3.06 ps and hold +3.27 ps at SS over the sign-off)
   * - RR7
     - ``constraints/func_1600.sdc`` was ``constraints/func.sdc`` with seven
       period-dependent lines changed, so a fix in one could miss the other.
     - low
     - One file for both periods: ``func.sdc`` takes the core period from
       ``CLK_PERIOD_PS`` (689.65 ps unless set), and derives the clock, the
       crossing and reset bounds and the scan port budget (0.4 of the period,
       rounded) from it. The grade's settings and its sign-off mode set
       625 ps.
     - ``make check-release-1.0``, ``check-release-1.1`` and
       ``check-release-1.2`` in an empty build (all three DEFs byte for byte
       equal), and the sign-off's timing of release 1.2 from the one file
       (every slack equal to the release run's)


Review of release 1.3
=====================

The cases RR8 and RR9 come from a review of release 1.3 and are answered with
release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RR8
     - The hand-off's Liberty views were written from the checked SDC, but no
       check timed the models themselves, so an error in an arc, a check or
       a pin capacitance would reach chip integration unseen. Timed as one
       cell in a wrapper, release 1.3's models read up to 7.4 ps more hold
       slack than the flat routed timing at input ports with long nets,
       since a model pin lumps its whole net.
     - medium
     - ``make handoff`` times each corner's model in a wrapper with the
       resolved budgets against the flat routed timing of every port, pads
       the input checks that read more slack by their excess and 0.5 ps,
       and stops unless every port then reads at most 1.0 ps more slack than
       flat timing. The integration notes give the comparison and state the
       derates that the chip must apply to the models' arcs.
     - The check on the sets of releases 1.1 to 1.4, and its failures on a
       model with a setup table 5 ps too small and on padding 2 ps too small
   * - RR9
     - Release 1.3's further DRC draws ran in release 1.2's seed order, not
       with the spare islands first, and eight windows outside the SRAMs
       stayed undrawn, one on the clock trunk and one with spare cells.
     - low
     - The window ranking takes the classes of cells that a release changed
       ahead of the trunk. Release 1.4's seeds were chosen before the draws
       to reach the windows of the SRAM clock gates first, then those of the
       spare islands and the trunk, then every other window outside the
       SRAMs.
     - ``make grade-1600-power-drc-draws`` and its window map in the run
       record of release 1.4

Review of the spare cells
=========================

The spare-cell plan of release 1.3 (*rANS latent decoder: block plan*,
*Spare cells (release 1.3)*) was reviewed before its first layout run by a
reader who had only the specification, the limits of release 1.3 and that
section. The plan was then changed as the last column but one says. The
run record of release 1.3 (*Release 1.3 runs*) gives the figures.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SC1
     - Release 1.1's ECO needs three inverters, not two: its own two, and one
       to build the AND3 as NOR2(NAND2(a, b), NOT c). A full island held
       two. The fix then runs through three gates (about 61 ps), which the
       plan did not cost.
     - medium
     - Full islands hold three inverters. The plan costs the ECO's path
       (ring domain, 20 ns) and says that fixes through several gates need
       the slack for each.
     - The spare-cell report's count by kind
   * - SC2
     - The fix cost was taken with fast drivers. A metal fix cannot resize
       the driver: a flop's output at 5.9 ps/fF and its degraded slew give
       about 54 ps at 14 um, not 30 to 40 ps, and the AO22's slowest arc is
       29 ps. The slack table stopped at 75 ps.
     - high
     - The cost is derived again with the slowest allowed drivers, slew and
       OCV (30 ps plus 1.8 ps/um), the slack table reaches 150 ps, and the
       plan states the share of endpoints that each distance serves (97.5%
       and 94.2%).
     - The spare-cell report's distances against 19 and 33 um
   * - SC3
     - The grid left the core's edges uncovered: a point on the south edge
       lay 24 um from the nearest island, beside the ring node and the
       input registers.
     - medium
     - The small-island grid includes the core's edges, pulled inside, and
       islands are added wherever a logic cell is still out of reach.
     - The spare-cell report's distances, with the worst cell named
   * - SC4
     - The distance margin of 2 um was used up by the island's own length
       (up to 5.2 um, so its end cells stand 2.6 um from its point) before
       legalization moved anything.
     - medium
     - Islands are centred on their points, and the report's bounds are the
       construction distance plus 3 um for the row and 1 um for
       legalization. The report measures the final layout.
     - The spare-cell report on the final layout
   * - SC5
     - A full island has 20 tied pins, 25 with the extra cells, not "at
       most 19".
     - low
     - Counted again (21 and 26 with the third inverter). One tie-low cell
       holds at most 24 pins, so the larger islands get two.
     - The spare-cell report's tie check
   * - SC6
     - Every spare flop was on ``clk``, yet release 1.1's fix was in the
       ring domain. A spare flop used there would add a crossing.
     - medium
     - The two full islands nearest the ring node hold a second flop on
       ``ring_clk``, stitched into chain 19.
     - The spare-cell report's count of ring flops, the sign-off's crossing
       check
   * - SC7
     - A register added by a fix would not be scanned, against the full
       scan of 20 chains.
     - medium
     - The spare flops are scan flops, stitched by location into the chains
       of their clock. The chain count stays 20.
     - The scan shift test through all 20 chains
   * - SC8
     - A fix that moves a logic pin to a spare leaves freed inputs
       floating, and no tie cell can be added by metal alone.
     - medium
     - Every freed input goes to its island's tie-low or tie-high cell, or
       back to its old driver. The report fails on any unconnected input.
     - The spare-cell report's floating-input check
   * - SC9
     - The leakage was put at 4 uW. With inputs low, the SLVT spares take
       4 to 10 nW each, about 7 uW.
     - low
     - Corrected. It is still under 1% of the block's leakage.
     - The sign-off's power figures beside release 1.2's
   * - SC10
     - The plan did not say what the spare flops' clock is balanced to. Hung
       on the clock gates' branch, they could read up to 90 ps from the
       registers.
     - medium
     - They join the ungated ``clk`` net before the tree, so the tree
       builder balances them with the registers.
     - The clock report, with the spares among the sinks
   * - SC11
     - The dense rule, the point of an island (centre or corner), the cell
       order and the fill-in distances could each be read two ways.
     - low
     - Stated: a 28 um square round the point, logic only, an island centred
       on its point with a tie-low at each end, fill-in at 15 and 29 um
       measured at global placement.
     - The spare-cell report

Review of the gated SRAM clocks
===============================

The plan of release 1.4 (*rANS latent decoder: block plan*, *Gated SRAM
clocks (release 1.4)*) was reviewed before its first kept layout by a reader
who had only the specification, the limits of release 1.4 and that section.
The section was then changed as the last column but one says. The run record
of release 1.4 (*Release 1.4 runs*) gives the figures.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - PG1
     - The stream buffer's skip of a read at the same address was defined
       by ``read_done`` and ``step`` without saying which edge's step and
       which address a stepping edge presents. Under two of the four
       readings a beat is taken twice and the next one is never read, or
       the window waits forever.
     - high
     - The section states the look-ahead address, the cycle's own step and
       ``read_done`` as the registered request, with the argument that the
       held word is the pointer's. The RTL is built that way, and a
       simulation assertion holds that every offered beat is the last
       clocked read of the pointer's address.
     - The testbench's twelve runs with that assertion on the RTL, and the
       directed tests of long holds
   * - PG2
     - The CDF enable puts one more gate on the stall, the tightest path,
       and the section gave no stall slack at 625 ps. The stream buffer
       gates are stall sinks too, through ``beat_take``.
     - medium
     - The stall report fails unless every CDF SRAM gate is a sink of each
       stall source, and it times all of them with the stream buffer gates.
       Its figures are in the run record.
     - The stall report at SS and FF
   * - PG3
     - An SRAM clock behind a gate and a pin buffer arrives two stages
       later than a clock pin hung on a leaf, which could reach 370 to
       410 ps at the far CDF SRAM and add hold on every SRAM input.
     - medium
     - The clock tree step tunes the arrival at the SRAM pin, through the
       gate and its buffer, to the registers' mean (the CDF SRAMs by the
       release's offset later), moving the gate's input up the tree or
       adding buffers in front of it.
     - The clock report's SRAM arrivals, skew and insertion delay
   * - PG4
     - Nothing failed if the goals were missed, and an idle figure from
       activity that misses the gated clock pins would take the engine's
       estimate of a gated clock and miss the idle goal.
     - medium
     - The power goal stands in the release's sign-off configuration. The
       idle measurement fails unless release 1.4's figure is at most half
       of release 1.3's, and unless its activity covers 95% of the pins and
       every SRAM clock pin.
     - The release sign-off, ``make idle-power``
   * - PG5
     - The workload's cycle count did not fit a table load at 50 MHz, and
       the saving was not split between the table load and the frames.
     - low
     - The section gives the bench's ring clock (50 MHz) and packet count
       (206), and the saving in the frames alone.
     - ``make sram-activity``
   * - PG6
     - The rows of the SRAM power table did not add up to its totals.
     - low
     - The dynamic column includes the Liberty's switching part, and the
       rows now add up.
     - The sign-off's ``power/instances.tsv``
   * - PG7
     - The section said that unknown SRAM outputs come only in scan shift.
       They also come after power-up and after a commit's write edge.
     - low
     - Corrected, with simulation assertions that neither the P2 word
       register nor the window takes an unknown word.
     - The four-state runs of the testbench and the directed tests
   * - PG8
     - The hold tests varied the slot of the loop, which the gate cannot
       see, and missed the step kinds at the first and last held edge. An
       enable without ``advance``, or a stream buffer enable without the
       skip, passes every latent compare.
     - low
     - Directed holds at the step-kind boundaries, and a directed top that
       looks at the SRAM clock pins and fails on an edge while the block is
       idle, held or in reset.
     - The directed tests and their runs on the versions without each fix
   * - PG9
     - Which stage's step kind enters the CDF enable, where the gate is
       placed and how the idle window is set were open to more than one
       reading.
     - low
     - Stated in the section: the step entering P0, the gate placed with
       its driving logic and a buffer at the SRAM pin, and a window with the
       stream input held off by a full buffer.
     - The directed tests, the clock report and ``make idle-power``

Review of release 1.4
=====================

The cases RR10 to RR13 come from a review of release 1.4 and are answered with
release 1.5.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RR10
     - The SRAMs have only typical views, and every release timed them at SS
       and FF with a 10% derate that the plan never derived. The kit's own
       flop is 1.4 to 1.6 times slower at SS than at TT.
     - medium
     - The plan derives the SRAM derates of each corner from the kit's flops
       and buffers (*Timing plan*, *Corners and derates*) and times releases
       1.0 to 1.4 under them. Every release misses the CDF SRAM address at SS
       by 10.8 to 17.2 ps. Release 1.5 is laid out and signed off under the
       new derates.
     - ``make sram-scaling``, ``make check-sram-derates``, ``make
       sram-retime`` and the sign-off runs of release 1.5 at both clocks
   * - RR11
     - Release 1.4's static IR drop rose from 1.29% to 1.38% while its power
       fell by 40 mW, and no one had said why.
     - low
     - The worst node of releases 1.3 and 1.4 is a BUFx12f or BUFx16f clock
       buffer in the last 5 um of a row that ends at an SRAM's halo, past the
       rail's last via stack, where the rail is fed from one side only. The
       rise comes from the modelled rail resistance at one such spot, not
       from the SRAM clock gates. Release 1.5's tree step moves those buffers
       5.4 um in from the row's end.
     - The IR reports of releases 1.3, 1.4 and 1.5, compared in *Release 1.5
       runs*
   * - RR12
     - The README gave the limits' ceiling of 85,000 cells as the planned
       size, twice the 42,155 cells to which the plan corrected its estimate
       at the first synthesis.
     - low
     - The README and the release notes give the corrected plan, the
       specification's estimate and the ceiling, each as such.
     - The README's table of targets
   * - RR13
     - The README and the run records named tags that exist in one checkout
       only, since only the main branch reaches the project's repository.
     - low
     - Each release is named by its commit, and the release notes keep one
       table of the releases and their commits.
     - The release notes' table of releases

Review of the SRAM corner scaling
=================================

The plan of release 1.5 (*rANS latent decoder: block plan*, *Timing plan*,
*Corners and derates*, and *SRAM timing at the corners (release 1.5)*) was
reviewed before its first kept layout by a reader who had only the
specification, the limits of the 1.45 GHz block and of the 1.6 GHz grade, and
those sections. The sections were then changed as the column Fix says. The
run record of release 1.5 (*Release 1.5 runs*) gives the figures.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SD1
     - The setup and hold derates came from table points whose typical value
       lay just above the method's 10 ps floor, so the floor set them. A
       floor of 11 ps gave a setup of 89.5 ps at SS and one of 8 ps gave
       104.5 ps, against the 102 ps of the table, and the CDF address's miss
       moved with it.
     - high
     - Each check table gets one least-squares scale over the box, a table
       with an RMS under 10 ps at TT gives none, and no check scales by less
       than the corner's clock to output. The report gives the greatest fit
       for RMS floors of 6 to 14 ps. Between 8 and 14 ps the taken setup and
       hold ratios do not move.
     - ``make sram-scaling`` and its sensitivity lines
   * - SD2
     - The section said "every table point inside the box", which does not
       reproduce the table; the box's edges were interpolated and its lowest
       load lay below the kit's tables.
     - medium
     - The section states the grid (table points inside the box plus its
       edges, bilinear), the clamp at a table's first point and the buffers'
       slew axis.
     - The section and ``scripts/sram_scaling.py``
   * - SD3
     - The kit's SRAM flavour was left out without a reason. With it, SS clock
       to output is 371 ps, not 351.
     - medium
     - The four flavours are read. The SRAM flavour's DFFHQNx3 now sets the
       clock to output at both corners.
     - ``make sram-scaling``
   * - SD4
     - The stall reaches the CDF SRAM address pins and lost the same setup
       there, but no table gave its slack, and levers inside a lane do not
       reach a broadcast.
     - high
     - ``make sram-paths`` times a stall class, from the three stall sources
       to every SRAM address, enable and clock gate, for every release. The
       stall report of release 1.5 runs at SS and FF at both clocks.
     - ``make sram-retime``, and the stall report and stall class of release
       1.5
   * - SD5
     - The RTL fallback, a registered address select, could add a cycle to
       each state's loop of ten.
     - medium
     - The section allows only a change that replaces a stage's register, with
       the sustained-workload run as its check.
     - Not needed: release 1.5 closes in layout
   * - SD6
     - Nothing kept hold repair off the critical branch. At release 1.4 a hold
       buffer after the join took 33 ps of the CDF address path and 46 ps of
       the stream address path, and the hold checks grow at SS.
     - high
     - Each kept layout is read for hold buffers on its worst address paths,
       and the SRAM inputs must keep at least 6 ps of hold at FF.
     - ``make sram-paths`` on release 1.5 and its worst paths in *Release 1.5
       runs*
   * - SD7
     - Moving the SRAM clocks 10 ps later would take the skew to 59.7 of
       60 ps and eat the FF hold of the address.
     - medium
     - The lever is capped at 5 ps, and the clock report gives the skew with
       the SRAM pins at SS, TT and FF.
     - The clock report of release 1.5
   * - SD8
     - The section misstated how the two sets of limits differ, and did not
       say that the miss at 1.45 GHz is release 1.1's alone.
     - medium
     - Corrected: the period, the assumed SRAM power and the period-relative
       bars differ. Release 1.4's layout would meet the CDF address at
       1.45 GHz with +47.5 ps.
     - The section
   * - SD9
     - The section left open whether the sign-off takes a derate above 10%.
       Its own help says that the 10% is a least value.
     - low
     - The section cites the help. The sign-off's constraint checks of
       release 1.5 pass with the kit's table.
     - The sign-off runs of release 1.5
   * - SD10
     - An unset or unknown corner name could fall back to another row
       silently.
     - medium
     - The constraints stop on a corner without a row, and on a session of
       several corners without the scaled views.
     - Both stops, seen on a session with ``SIGNOFF_CORNER=XX`` and on one of
       two corners with the kit's views (*Release 1.5 runs*)
   * - SD11
     - The flow's scaled views were rounded to 0.1 ps, which made some checks
       0.3 ps optimistic.
     - low
     - The copies round outward to 1 fs.
     - ``scripts/sram_views.py``
   * - SD12
     - The hand-off reads the constraints with every corner loaded, which the
       new derates do not allow, and the integration notes did not say how a
       chip must time the block's SRAMs.
     - medium
     - The hand-off writes one resolved SDC for each mode and corner, from a
       session of that corner, and times each corner's model against flat
       timing with that corner's derates. The integration notes carry the
       table and the rule of one corner a session. No port's arc crosses an
       SRAM.
     - ``make handoff`` for release 1.5 at both clocks
   * - SD13
     - With the clock gates' test enable at 1, the flow's timer leaves the
       SRAM pins untimed in shift mode.
     - low
     - Stated in the section: the sign-off times them. The write data's
       hold multicycle in shift rests on the write enables held low.
     - The sign-off's shift mode
   * - SD14
     - The section reviewed only exceptions that end at SRAM pins.
     - low
     - It states that none starts at an SRAM output or ends at an SRAM clock
       gate.
     - The constraints
   * - SD15
     - The write data of releases 1.1 and 1.4 reaches 430 ps of slew, past
       the SRAM tables' last point, because the timer applies the views'
       default limit to outputs only.
     - low
     - Release 1.5's flow limits every SRAM input to 110 ps, and ``make
       sram-box`` holds the layout to the box. The release notes say that
       the earlier releases' write-data timing is extrapolated.
     - ``make sram-box`` on release 1.5
   * - SD16
     - The budget left out the stream enable.
     - low
     - Added.
     - ``make sram-paths`` on release 1.5
   * - SD17
     - Several figures named no run, the slacks were not marked as estimates,
       and the run record was cited by its file.
     - low
     - Corrected in the section.
     - The section
   * - SD18
     - Release 1.4's CDF address read +5.0 ps in the flow and +12.8 ps in the
       re-timing under the 10%.
     - low
     - The section names both extractions. The flow's extraction differs most
       on that class.
     - The section

Review of release 1.5
=====================

The cases RR14 to RR16 come from a review of release 1.5's hand-off. They are
answered without a new release, so release 1.5's RTL, constraints, flow and
layout stay as released.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RR14
     - 42 of release 1.5's 435 DRC windows, all wholly over SRAMs, were
       checked by none of the 25 draws, yet they hold routed wires, up to 113
       nets a window. A spacing or via fault on the clock trunk's M6 and M7
       wires over stream buffer 0 (c12r7) would reach the GDS unchecked.
     - medium
     - Eleven further draws, chosen before the draws to reach those windows,
       checked all 42 with no judged marker, so every window of release 1.5
       has been checked.
     - ``make grade-1600-sram-corners-drc-draws`` and the window map in
       *Release 1.5 runs*, *DRC windows*
   * - RR15
     - The README was about 27,000 characters, opened with how release 1.5
       differs from release 1.4, showed three pictures and carried the history
       of six releases and a table of about forty make targets.
     - low
     - The README is the block's front page, under 10,000 characters: the
       design, release 1.5's picture, the targets against its results at both
       clocks, the status with one line for each open item, and the commands.
       The history, the other pictures and the make targets moved to the
       release notes and the integration notes.
     - The README, *rANS latent decoder: release notes* (*Open and estimated
       items*) and *rANS latent decoder: integration notes* (*Make targets*)
   * - RR16
     - Release 1.5's worst setup path at 1.6 GHz (+3.7 ps, ``param_data[54]``
       into the parameter queue) carries six hold buffers, about 176 ps at
       SS, against a hold need that a session of FF alone reads about 30 ps
       smaller. The cause was not named, and the 3,750 extra placed cells
       were not counted.
     - low
     - The router's stage counts the port budgets from a register chosen
       before any parasitics exist, which reads the ports' FF hold about
       10 ps tighter than the sign-off does, and its hold repair overshoots
       by whole buffers. A session of both corners reads FF hold within
       0.6 ps of FF alone, and the sign-off times the ports against the hold
       that the constraints state, so no constraint is at fault. The plan
       gives the next layout's fix (*Hold at the input ports*). The hold
       buffers and the extra cells are counted by kind.
     - ``make grade-1600-sram-corners-hold-trace``, ``make
       grade-1600-sram-corners-route-replay`` and ``make hold-buffer-count``,
       in *Release 1.5 runs*, *Hold at the input ports*

Review of the compact outline
=============================

The cases CO1 to CO7 come from a review of the plan's section *Compact outline (release 2.0)*
before the first layout run of release 2.0, by a reader who had the specification, the plan and
the derivative's requirements. Every fix below was made in the plan and the flow before that run.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CO1
     - The kept register is chosen on the tree's estimate, but arrivals move
       later (release 1.5's latest register moved 12.8 ps against the mean at
       FF). If the kept register ends 4 ps later than the sign-off's at FF, an
       input path that the trim leaves at +5.0 ps reads +1.0 ps at sign-off,
       and one the ECO repairs to its 2 ps margin reads -2.0 ps.
     - high
     - The router and ECO stages measure the kept register's offset from the
       mean at SS and FF on their own parasitics, add a late offset to the
       hold margin (the trim's floor too) and an early one to the setup
       margin, and stop above 10 ps. The ECO stage runs whenever the worst
       slack lies inside the offset.
     - The offsets in the router and ECO stages' logs, and the port paths of
       the sign-off runs, in *Release 2.0 runs*
   * - CO2
     - The floorplan check allowed one row and one column of sites under 70%
       (a floor of 69.768%). Any cell area from 7,962.2 to 7,982.4 um2 sizes
       to 474 rows and starts below that floor, so a correct floorplan would
       fail.
     - medium
     - The check holds what the sizing promises: the start is at most 70%,
       and a 2:1 core one row lower would start above 70%.
     - ``make check-floorplan`` on release 2.0
   * - CO3
     - The density table counted the macros' halos as room for cells. On the
       rows (about 15,447 um2), release 1.5's decaps would fill the compact
       core to 81%, and a column of 14.96 um of rows holds 106% of its two
       lanes' repaired logic.
     - medium
     - The table is restated on row area. The decap stage caps the decaps at
       70% of the rows, and the trial reads the density of the columns and of
       the centre band.
     - The decap report and the trial's density reading, in *Release 2.0
       runs*
   * - CO4
     - The IR estimate kept the rails' drop unchanged, though the same power
       on 1.29 times less row area gives 1.29 times the current per um of
       rail, and M8 and M9 lose a strap a net: 0.68% x 1.29 is about 0.9%,
       above the stated 0.8%.
     - low
     - The estimate is about 0.9%, and the drop is read from the sign-off.
     - The sign-off's static IR drop at both clocks
   * - CO5
     - Read as a scale about the die origin, the pin rule swaps
       ``scan_in[0]`` and ``param_data[100]`` (and ``scan_out[0]`` and
       ``latent_data[15]``), and it put ``clk`` at 2.8 um where the script
       gives 2.94 um.
     - low
     - The rule is written as the script applies it, about the core's lower
       left corner, with the clock pin at 2.94 um.
     - The pin stage's order check, ``make check-floorplan`` and the sign-off's
       frozen pin order
   * - CO6
     - Buffers that the trim puts back are named ``hold_restored``, which the
       hold-buffer counts and the trim's chain walk did not match, so they and
       the chains behind them would be miscounted.
     - low
     - Both match the restored name.
     - ``make compact-hold-buffers``
   * - CO7
     - The trial ran only the 1.6 GHz constraints, and the section gave no
       power estimate against about 2% of headroom at each clock.
     - low
     - The trial's global-routed database is timed at 1.45 GHz too, and its
       power compared with release 1.5's under the same activity. The
       workload power comes from the sign-off runs.
     - The trial and sign-off runs in *Release 2.0 runs*


Review of release 2.1
=====================

The cases RH1 to RH5 come from a review of the plan's section *Reset handshake and scan checks
(release 2.1)* and of the interface specification's reset rules, by a reader who had the
requirements, the plan and the RTL with its patches. The reader simulated the ring node and the
configuration registers alone at the rated clocks for RH1 to RH4 and read the RTL for RH4's mixed
values and for RH5. The fixes are in the specification, the integration notes and the plan; the
RTL is unchanged by them.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RH1
     - A FRAME_SYMBOLS write of 100 is answered at A0 and performed at A1
       plus 2.4 ns. With ``rst_n`` falling at A1 plus 5 ns the reset clears
       the acknowledge before the ring sees it, and the write is performed
       again after the reset (FRAME_SYMBOLS 100); falling at A1 plus 25 ns,
       it is performed once and the reset leaves 0. The plan's "same result"
       was false for CONTROL and FRAME_SYMBOLS, and ``FRAME_HOLD`` can be 0
       after a core reset.
     - medium
     - The specification gives both outcomes and asks the master to write
       FRAME_SYMBOLS and CONTROL again after every core reset, before the
       stream restarts. Staging writes and commits give the same tables
       either way.
     - ``reset_answers`` checks CONTROL after the reset for answers from the
       fall on; before the fall it allows either value, and no test sweeps
       the fall across a handshake already performed
   * - RH2
     - A ring reset takes effect at A0 with the core out of reset; the
       request is up for the next ring cycle. With ``rst_n`` falling 10 to
       21 ns after A0 the core is in reset before it takes the request, which
       is lost, although the specification named only a core already in
       reset.
     - low
     - The loss condition is restated: a core in reset at any time before
       the ring reset clears the request, one ring cycle after it takes
       effect.
     - Not tested
   * - RH3
     - At power-up the request flop holds 1 with a CONTROL write of 0. With
       ``rst_n`` low from 0 to 160 ns and ``ring_rst_n`` from 120 to 280 ns,
       the core leaves reset first and performs the stale request, so
       ``FRAME_HOLD`` is 0 and every commit of the bring-up is refused.
       Release 2.0's core reset cleared the request; release 2.1's does not.
       Scan data left in chain 19 does the same after a test.
     - medium
     - The specification and the integration notes require ``ring_rst_n``
       to be asserted at least four ring periods before ``rst_n`` is
       released whenever both are asserted; asserting both together meets
       it.
     - The benches assert both resets together; no test breaks the order
   * - RH4
     - A read's DATA_LO byte is sampled one edge before its answer byte, so
       the table's "a read returns 0x0008 from E3" was one edge early, and a
       read at E3 can carry old bits with ``CORE_RESET`` (0x000D seen; 0x0009
       to 0x000F possible when the bits change inside E1's window).
     - low
     - The table is given by the DATA_LO byte's edge, and STATUS lists the
       mixed values that a read can return for one ring cycle.
     - Not tested by a read sweep
   * - RH5
     - In shift every midpoint flop's gate is open, so a shift loses the
       midpoints, and a test that decodes after a shift without reloading
       would fail.
     - low
     - The specification and the integration notes say that every table is
       loaded again after test.
     - ``shift_resume`` reloads its classes before it decodes



Review of release 1.6
=====================

The cases R16-1 to R16-6 come from two reviews of release 1.6's flow changes (the enable split,
the synthesis budget of ``latent_ready``, the make rules and the sign-off configurations), by
readers who had the changes and the build's results but ran no flow. One of them parsed the
netlists before and after the split and simulated the four rebuilt enables with 20,000 random
vectors each, with no mismatch. The routed netlist's equivalence proof covers the split.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R16-1
     - The split followed only the first output of a cell when it searched
       for clock gates, and its sweep judged a cell by its first output, so a
       full adder on the port's path could hide a gate or be removed while
       its other output was read. This netlist has none on that path.
     - medium
     - The search follows every output, a cell with more than one output on
       the port's path stops the stage, and the sweep keeps every cell with
       more than one output.
     - Reasoning; the stage wrote the same database after the change
   * - R16-2
     - Copies made for one gate are reused for the next, with the first
       gate's ties, so the next gate's ties could be left unread, and the
       sweep could remove a dont_touch enable driver.
     - low
     - Unread ties are removed after the splits, and the sweep keeps
       dont_touch cells.
     - Reasoning; all eight ties are read in this netlist
   * - R16-3
     - The evaluation of a cone for the AO21 choice is not memoized, and a
       combinational loop would recurse without end.
     - low
     - Open. The cones here have 6 to 8 leaves, and the netlist has no
       loop.
     - None
   * - R16-4
     - The synthesis budget of ``latent_ready`` is one number (466 ps), the
       functional budget plus synthesis's tree estimate, and would not
       follow a change of either.
     - low
     - The file names both terms and their sources; open otherwise.
     - None
   * - R16-5
     - ``SYNTH_SDC`` came from the environment, so a value set by the caller
       could reach another build's synthesis without entering its sum.
     - low
     - The Makefile sets it on the synthesis command line, empty for every
       build but release 1.6.
     - Reasoning
   * - R16-6
     - The 1.45 GHz configuration named an ``rtl`` variant with no design
       file, ``make check-release-1.6`` had no released sum yet, and the
       floorplan check and early sign-off read the netlist before the
       split.
     - low
     - The variable is gone, ``grade/release-1.6.sha256`` holds the DEF,
       and both read the netlist after the split.
     - The release runs and CI's gates
