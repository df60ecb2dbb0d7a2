=========================================
rANS latent decoder: release notes
=========================================

Release 1.0
===========

Release 1.0 is the layout that ``make`` builds from commit 42338cd. The
whole sign-off run of that layout, ``signoff run
signoff/rans_decoder.toml --release``, ended in SIGNOFF PASS with
``signoff/pending`` empty, and ``make signoff`` in a fresh clone of the same
commit rebuilt the layout from nothing and passed again with every figure
equal to the recorded one. Commits after 42338cd change only documents
and run records, never the RTL, the constraints, the flow or the sign-off
configuration.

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


Targets and measured figures
============================

Every figure comes from the sign-off run recorded in ``runs/signoff.csv`` or,
where marked, from the project's own checks on the same layout.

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
     - +402.8 ps and +4.3 ps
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
     - 85,000 cells planned
     - 42,123 synthesized, 49,215 placed


Open and estimated items
========================

* The SRAMs have typical timing views only, timed with a 10% derate, so every
  slack through an SRAM, their power and the 1.42% on VDD, 1.01% on VSS drop are estimates. The kit has
  no layout for them: the GDS holds empty cells, and DRC and LVS take them as
  black boxes.
* DRC runs on sampled windows. Twelve draws checked 280 of the die's 435
  windows with no marker; 155 were not checked, 60 of them wholly inside an
  SRAM (*Layout review of the signed-off block*, a record of the project's
  runs).
* The decaps' leakage is not in the sign-off's power figure, because the kit's
  Liberty has no decaps. The project's estimate from the transistor models is
  0.15 uW at TT.
* The hand-off SPEF comes from the router's extractor, which reads about 8%
  more wire capacitance than the sign-off's, so the hand-off timing models are
  slightly pessimistic.
* The clock trunk uses double spacing, not double width, which ASAP7's M6 and
  M7 do not allow.
* The block has fewer cells than the specification's estimate of about 80,000
  placed cells. ``LANES`` is at its maximum of 8, and no logic was added to
  reach a size.
* The ring node answers a too-long packet as accepted before it knows the
  length, so the master must never send one.
* Two mutants survive the sign-off's own draw, because its proofs on the whole
  design end undecided. The project's proofs on the real lane show that
  neither changes an output (``make mutant-proofs``).
* The joint reset from a random start at time 0 runs in the four-state
  simulator only, not among the sign-off's bench runs.
