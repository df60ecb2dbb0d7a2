# Ittiri-RANS rANS latent decoder

**Release 1.5** is release 1.4's design laid out again with its SRAMs timed at SS and FF by
derates scaled from the kit's own flops and buffers, in place of the 10% that the earlier
releases assumed. It is the layout of commit 8fd4fc0. One layout is signed off at 1.6 GHz and at
the specification's 1.45 GHz: `signoff run signoff/rans_decoder_1600_sram_corners.toml
--release` and `signoff run signoff/rans_decoder_1450_sram_corners.toml --release` both ended in
SIGNOFF PASS with `signoff/pending` empty (*Sign-off runs*, a record of the project's runs). It
has release 1.4's function, testbench, outline and pins, and drops into the same place of the
codec cluster. *rANS latent decoder: release notes* gives what each release holds and every open
or estimated item.

Take release 1.5 at either clock. Under the scaled SRAM timing every earlier release misses
setup at SS on the CDF SRAM address, release 1.1 at 1.45 GHz by 12.4 ps and releases 1.2 to 1.4
at 1.6 GHz by 10.8 to 17.2 ps (*rANS latent decoder: block plan*, *SRAM timing at the corners
(release 1.5)*).

**Release 1.4** (commit 3b38117) is release 1.3 with each SRAM's clock behind a clock gate.
**Release 1.3** (commit 16dce63) is release 1.2, the 1.6 GHz grade, with spare cells in its base
layers for metal-only fixes. **Release 1.2** (commit 5e6b82a) is the 1.6 GHz grade of release 1.1:
release 1.1's function laid out anew to close at 625 ps at SS in release 1.1's outline and pins.
**Release 1.1** (commit 9f69d4d) is release 1.0 with a functional ECO of the configuration ring,
made on release 1.0's routed database: an answer of 0x01 on the ring always means that the packet
was acted on (*rANS latent decoder: ports and registers*, Ring, *Packet length*). **Release 1.0**
is the layout of commit 42338cd. All five stay as released: `make` rebuilds each to its released
DEF (`make check-release-1.0` to `check-release-1.4`). The RTL changes of releases 1.1 and 1.4
are patches in `eco/`, which make applies to copies under the build folder. Release 1.5 changes
no RTL: its constraints select the scaled SRAM derates (`SRAM_DERATES = kit`), and its flow reads
SRAM views scaled to each corner.

| To build | Command | Result |
| --- | --- | --- |
| release 1.0 | `make gds views` | `build/layout/6_final.*` |
| release 1.1 | `make eco-gds eco-layout` | `build/eco/layout/6_final.*`, from release 1.0's database |
| release 1.2 | `make grade-1600` | `build/grade1600/layout/6_final.*`, after releases 1.0 and 1.1 |
| release 1.3 | `make grade-1600-spares` | `build/grade1600-spares/layout/6_final.*`, from release 1.2's synthesis and scan-inserted floorplan |
| release 1.4 | `make grade-1600-power` | `build/grade1600-power/layout/6_final.*`, after releases 1.0 and 1.1, which give the pins |
| release 1.5 | `make grade-1600-sram-corners` | `build/grade1600-sram-corners/layout/6_final.*`, after releases 1.0 and 1.1 |
| all six, signed off | `make signoff` | the project's checks and the whole sign-off of each, release 1.5 at both clocks, and the idle power of releases 1.3 to 1.5 |
| hand-off sets of 1.1 to 1.5 | `make handoff` | `build/handoff`, `build/handoff-1600`, `build/handoff-1600-spares`, `build/handoff-1600-power`, `build/handoff-1600-sram-corners`, `build/handoff-1450-sram-corners` |

This repository holds `rans_decoder`, the eight-lane interleaved rANS latent decoder of the
learned-image-codec accelerator, hardened on ASAP7 as one flat block at 1.45 GHz (releases 1.0,
1.1 and 1.5) and at 1.6 GHz (releases 1.2 to 1.5). The
hyperprior decoder sends one class and mean per lane and cycle, the block decodes a compressed
stream of sixteen-bit words with ten rANS states per lane, and it returns eight int8 latents per
cycle. The block holds eight CDF SRAMs (one per lane) and two stream buffers, and it is
configured over a byte-wide ring shared by the four decoders of the chip.

![Routed layout of release 1.5](doc/layout_1600_sram_corners.png)

The picture shows the routed block of release 1.5, 281.34 x 140.67 um: the eight CDF macros flush
with the north and south edges with their pins towards the hub, the two stream buffers in the hub
column, and the routed clock tree from the southwest corner pin. The supply mesh, the signal
wires, fill and decaps are left out. `make GRADE=1600 SPARES=1 POWER=1 SRAM_CORNERS=1 image` draws
it from the routed DEF, with the map of its spare islands `doc/spare_islands_sram_corners.png` and
its decap map `doc/decap_1600_sram_corners.png`. `make GRADE=1600 SPARES=1 POWER=1 image` draws
release 1.4's (`doc/layout_1600_power.png`, `doc/spare_islands_power.png`), `make GRADE=1600
SPARES=1 image` release 1.3's (`doc/layout_1600_spares.png`, `doc/spare_islands.png`), `make
GRADE=1600 image` release 1.2's (`doc/layout_1600.png`) and `make image` release 1.0's
(`doc/layout.png`), which release 1.1 shares at this scale.

![Spare islands of release 1.5](doc/spare_islands_sram_corners.png)

The map shows release 1.5's spare islands on its placed logic (grey) and SRAMs (blue): full
islands in magenta, the two full islands with a flop on the ring clock in cyan, small islands in
green, and the clock trunk's buffers in yellow.

![Area of the release 1.1 ECO](doc/eco.png)

The ECO's area of release 1.1 (`make eco-image`, x 115 to 165 um, y 0 to 75 um): the nets that
release 1.1 routed again (yellow) run in the hub column between the two stream buffers, from the
ring node's request flop down to the ring pins on the south edge.

## Targets and results

Every sign-off figure below comes from the release sign-off runs of release 1.5 on the layout of
commit 8fd4fc0, at 1.6 GHz and at 1.45 GHz, whose figures `runs/signoff.csv` records beside those
of releases 1.0 to 1.4. Figures marked as the project's own come from `make
grade-1600-sram-corners-own-checks` and `make idle-power-1.5` on the same layout (*Release 1.5
runs*). Paths through the SRAMs rest on the kit's typical-only SRAM views, scaled to SS and FF
through the kit's own cells, so their slack, and the power and IR drop, are estimates. The
figures of releases 1.0 to 1.4 are in *rANS latent decoder: release notes*.

| Target | Limit | Result at 1.6 GHz | Result at 1.45 GHz | Source |
| --- | --- | --- | --- | --- |
| Clock at SS, 0.63 V, 100 C | 625 ps / 689.65 ps | met | met | sign-off |
| Setup slack, func, SS, 5% OCV, 20 ps uncertainty, SRAMs scaled from the kit | >= 0 | +3.7 ps (TT +70.3, FF +104.8) | +68.3 ps (TT +135.0, FF +169.4) | sign-off |
| Hold slack, func, FF / SS, 8 ps uncertainty | >= 0 | +8.5 / +21.4 ps | +8.5 / +21.4 ps | sign-off |
| Scan shift (100 MHz), setup and hold | >= 0 | +399.9 / +8.5 ps | +399.9 / +8.5 ps | sign-off |
| Input delay, stream and parameters; output delay, latents; ring ports | 310, 275 and 345 ps; 8 ns of 20 ns | in the SDC, met | in the SDC, met | sign-off |
| SRAM paths at SS: CDF address, stream address, stall to the SRAM pins, read data | >= 0 | +20.1, +39.7, +24.7, +104.0 ps | +84.7, +104.3, +89.3, +168.7 ps | own `make sram-paths` on the sign-off parasitics |
| Least hold at an SRAM input, FF | >= 6 ps (plan) | +18.7 ps | +18.7 ps | own `make sram-paths` |
| Power, sustained workload (run `workload`), func, TT | at most 49.6 mW at 1.6 GHz (release goal) | 47.55 mW: SRAMs 35.42 (the specification's assumed SRAM power 30.9 of it), clock 5.61, registers 3.56, logic 2.96; leakage 1.48 mW | 43.82 mW: SRAMs 32.49, clock 5.14 | sign-off |
| Idle power, held for lack of parameters, TT, assumed SRAM power left out | at most 7.53 mW | 7.15 mW (release 1.4: 7.17) | not measured | own idle-power check |
| Clock insertion delay from the corner pin | <= 380 ps | 252.7 to 287.6 ps at the registers, 303.0 ps at the latest SRAM clock pin, at SS (163.9 to 198.7 at FF) | the same | own clock report |
| Clock skew | <= 60 ps | 34.9 ps over the registers, 50.3 ps with the SRAM clock pins, at SS | the same | own clock report |
| Clock-pin slew at TT | <= 60 ps | 39.2 ps | 39.2 ps | sign-off |
| SLVT share | <= 28% of cells | 22.7% (spares counted) | the same | own Vt report |
| Static IR drop per rail | <= 3% | 0.68% (4.7 mV) on the worst rail (release 1.4: 1.38%) | 0.62% | sign-off |
| Utilization | outline of release 1.4 | 63.5% placed (own floorplan check), 65.1% in the final layout | the same | own check, sign-off |
| Die | release 1.4's, <= 39,580 um2 | 281.34 x 140.67 um, 39,576 um2; pins and pin order as release 1.4 | the same | sign-off `frozen` |
| Scan | 20 chains | 20 chains, 12,776 scan flops, each shifted in simulation with every SRAM gate open and no CDF SRAM write | the same | own scan check |
| Spare cells | 1 to 2% of the cells, the plan's mix and reach | 1,026 (1.91%) in 128 islands; every kind within 30.3 um of any logic cell (plan: 33), the five common kinds within 14.9 um (plan: 19) | the same | own spare-cell report |
| Sustained throughput | 8 latents per cycle | 8.00 | 8.00 | bench `workload` |
| Stall worst slack over its 280 sinks, the SRAM gates and address pins among them | slack >= 0 | +22.0 ps at SS; +284.7 ps at FF | +86.7 ps at SS | own stall report |
| Size | 42,155 cells planned, as corrected at the first synthesis (the specification's estimate: about 80,000 placed; the limits' ceiling: 85,000) | 41,303 synthesized, 53,786 placed | the same | sign-off |

The power figures are the sign-off's, on the activity of the bench's `workload` run at each
clock, and they leave out glitches and the decaps' leakage. Most of the workload run is the table
load over the ring, during which the lanes are idle. The block has fewer cells than the
specification's estimate. The sizing parameter `LANES` is already at the top of its range (8).

## Status

The block is signed off and released as 1.5, at 1.6 GHz and at 1.45 GHz from one layout, with the
SRAM timing at SS and FF scaled from the kit's own cells. Both whole sign-off runs passed with
every target of the specification met and the release's power goal met, the release bars passed
with nothing open, and the project's own checks on its layout pass at both clocks where the clock
counts, the idle-power target, the SRAM pins' box, the spare-cell report and the directed tests
of the SRAM clock gates among them. Releases 1.0 and 1.1 were signed off the same way at
1.45 GHz, and releases 1.2 to 1.4 at 1.6 GHz, under the 10% SRAM derates, and all five still
rebuild to their released DEFs. The outline (die 281.34 x 140.67 um, core 277.02 x 136.35 um) is
that of RTL freeze in all six. Since the freeze the RTL changed four times, each for a stated
reason: the CDF SRAM write enable is held off in scan shift (layout review LR1), the RTL's
assertions wait for a reset of 16 cycles (code outside synthesis only), from release 1.1 the ring
node acts on every packet that it answers 0x01 (`eco/rtl.patch`), and from release 1.4 each
SRAM's clock is gated (`eco/sram_clock_gates.patch`). Releases 1.2, 1.3 and 1.5 changed no RTL.

The findings of the layout review, of the reviews of releases 1.0 to 1.4 (RR1 to RR13), of the
grade's plan (GR1 to GR7), of the spare-cell plan (SC1 to SC11), of the SRAM clock gate plan (PG1
to PG9) and of the SRAM corner scaling (SD1 to SD18) are answered, each with a row of the review
table in *rANS latent decoder: review findings*. Open items and known weaknesses:

- The SRAMs have typical timing views only. Release 1.5 scales them to SS and FF through the
  kit's flops and buffers, which stand in for the SRAM's periphery, so every slack through an
  SRAM stays an estimate. The scaling leaves the SRAM's output transition at its typical value.
- Releases 1.0 to 1.4 keep their constraints and their released layouts. Under the scaled SRAM
  timing each misses setup at SS on the CDF SRAM address (release notes, each release's note on
  its SRAM timing), so take release 1.5 at either clock.
- DRC runs on sampled windows. On release 1.5 the release run's draw and 24 further draws (`make
  grade-1600-sram-corners-drc-draws`), chosen before the draws, checked 393 of the die's 435
  windows with no judged marker: every one of the 357 windows outside the SRAMs, the 32 windows
  with the clock buffers moved off the rail ends by the second draw. The 42 windows that no draw
  reached lie wholly over SRAMs, which the check takes as black boxes; the run record lists each
  with its SRAM and the nets routed across it (*Release 1.5 runs*). On releases 1.0 and 1.1, 73
  windows were never checked, and on release 1.3 eight outside the SRAMs (*Release 1.3 runs*).
- A mutant of an SRAM gate enable that only opens a gate too often changes no output, so the
  sign-off's testbench and its extra bench of directed tests cannot catch it, and the sign-off
  does not try survivors on a design of this size. The directed top `sram_clock_tb`, which
  watches the SRAM clock pins, caught every such change that was tried (`make
  sram-gates-broken`), but it is not a sign-off bench.
- The hand-off's Liberty views read up to 9.5 ps too much hold slack at input ports with long
  nets as written, because a model pin lumps its whole net. The hand-off pads those checks and
  stops if any port then reads more than 1.0 ps more slack than flat timing (*rANS latent decoder:
  integration notes*, *Timing views against flat timing*). The chip must apply the block's
  cell-delay derates to the models' arcs, and time the block's SRAMs a corner at a time with the
  corner's derates.
- Release 1.5's worst setup at 1.6 GHz (+3.7 ps) is on the parameter and latent-ready input
  ports. Those paths carry hold buffers that the flow's repair, timing both corners in one
  session, adds against a hold need that a session of FF alone reads 30 ps smaller.
- A metal-only fix through the spares is planned (*rANS latent decoder: block plan*, *Spare
  cells (release 1.3)*) but has not been tried on the layout: the project has no fix stage or
  configuration for one yet. A fix through one spare costs about 30 ps plus 1.8 ps for each um of
  detour, and 97.5% of release 1.2's endpoints had the slack for the plan's distances.
- The hand-off's resolved SDC is checked in the router's timer, which reads release 1.1's worst
  hold path 0.023 ps and release 1.5's worst hold path at SS 0.052 ps above the sign-off, both
  between two registers; the check allows 0.1 ps. Release 1.5's files count their port budgets
  from registers at least 0.25 ps past the sign-off's reference, so they read a few tenths of a ps
  less slack than the sign-off at the ports.
- The SRAMs have no layout of their own in the kit. The GDS holds them as empty cells, and DRC
  and LVS take them as black boxes at their LEF pins.
- The sign-off's own proofs of the two surviving mutants (the Booth sign term of lane 6, the
  midpoint gate enable of lane 3) end undecided on the whole design, so it lists them as
  survivors. `make mutant-proofs` proves both equal to the real lane at its outputs
  (*Mutant survivors of the first whole sign-off*). The same two survive in releases 1.1 to 1.5.
- The decaps hold 36.6 pF at TT by the kit's transistor models in release 1.1 (`make
  decap-capacitance`), which reads an inverter's input 1.9 times below the kit's Liberty. The
  decaps of releases 1.2 to 1.5 were not measured.
- A ring write or commit answered 0x01 can still be lost to a ring or core reset that begins
  within its handshake; the master that asserts the reset sends it again.
- The clock trunk uses a double-spacing rule. The plan asked for double width, which ASAP7's M6
  and M7 do not allow (no width between 32 and 160 nm).
- There is no metal fill.
- The joint reset from a random start at time 0 runs in the four-state simulator only; the
  sign-off's bench runs start it from a random state with the ring reset alone, then the core
  reset alone.

## Building and testing

The test command, which continuous integration runs, is

    make ci

It runs the sign-off command's function checks (lock, design, bench, coverage, mutants), the
layout flow at full size from synthesis through detailed routing to GDS, the floorplan and scan
check, the early sign-off on the placed DEF, the layout gate (no unconstrained endpoint, legal
macros, every supply pin connected, every net routed, no router marker and no negative slack
unless `signoff/pending` lists it) and the equivalence proof of the routed netlist. It then
checks that release 1.0's DEF equals the released one, runs the ring model's cases, and does the
same for release 1.1: the function checks on the patched RTL and bench, the ECO stage on the
routed database, its layout gate, the equivalence proofs of the patched synthesis and the ECO
netlist, and the sign-off's frozen check. Last it runs release 1.5: its synthesis and flow through
detailed routing to GDS, the floorplan and scan check, the early sign-off on its placed DEF, its
layout gate, the spare-cell report, the SRAM pins' box, the SRAM derates against their
derivation, its equivalence proofs, the directed tests of the SRAM clock gates and their runs on
the copies without each fix. Releases 1.2 to 1.4 have not changed since their release, so their
flows run in `make signoff`, which builds them from a clean checkout and holds them to their
released DEFs. On this machine CI took 23 minutes 37 seconds in a fresh clone of commit 8fd4fc0
(release 1.5) with an empty HOME and eight threads for the flow, while two DRC draws of release
1.5 shared the machine and, for its first 14 minutes, a `make signoff` run in another clone. Its
release 1.5 DEF equalled the release run's (sha256 `20309f02`).

`make signoff` builds every stage of release 1.0 from a clean checkout to GDS and the views (LEF,
Liberty for SS, TT and FF), runs the project's own checks and the whole sign-off, checks the
release's DEF, then builds the release 1.1 ECO on that database, runs its own checks and its
whole sign-off, checks its DEF, then builds the 1.6 GHz grade, runs its own checks and its whole
sign-off, checks its DEF against release 1.2's, then does the same for releases 1.3 and 1.4
against their DEFs, and last builds release 1.5, runs its whole sign-off at 1.6 GHz, its own
checks at both clocks and its whole sign-off at 1.45 GHz, and measures the idle power of releases
1.3 to 1.5. `make handoff` builds the full sets of releases 1.1 to 1.5 that chip integration
receives, under `build/handoff`, `build/handoff-1600`, `build/handoff-1600-spares`,
`build/handoff-1600-power`, `build/handoff-1600-sram-corners` and `build/handoff-1450-sram-corners`,
listed in *rANS latent decoder: integration notes*. In a fresh clone of the release 1.5 commit
`make signoff` took 125 minutes on eight threads, while two DRC draws shared the machine, signed
off all six releases (release 1.5 at both clocks), gave every figure of release 1.5 equal to its
release runs' but for the RTL simulation's run time, and rebuilt all six DEFs byte for byte.
`make handoff` wrote release 1.5's two sets in the project's checkout (*Sign-off runs*). A stage
runs again only when the content of its inputs changes. Other targets:

| Target | Result |
| --- | --- |
| `make synth`, `place`, `cts`, `decap`, `route`, `final`, `gds`, `views` | the flow up to that stage, under `build/` |
| `make handoff` | routed layout, GDS, scan netlist and chain definition, SDC per mode (for release 1.5 per mode and corner, at each clock), SPEF and Liberty per corner, LEF, stall report, and the spare list of releases with spares |
| `make check-floorplan`, `check-layout` | floorplan and scan targets, and the layout gate |
| `make clock-report`, `stall-report`, `vt-share`, `table-write-report` | insertion delay and skew, stall sinks, SLVT share, table-commit paths (`REPORT_STAGE=final`) |
| `make reset-xcheck`, `scan-shift`, `equivalence` | four-state reset simulation, shift through every chain with the CDF write check, equivalence |
| `make mutant-proofs`, `mutant-proofs-sanity` | proofs of the two surviving mutants on the real lane, and their counterexample runs (outside CI) |
| `make decap-leakage` | leakage of the decaps from the kit's transistor models |
| `make decap-capacitance` | capacitance of the decaps from the same models, beside the switching power of the sign-off run named by `POWER_REPORT` |
| `make drc-draws` | further DRC draws with other seeds on release 1.0, and the windows that none checked (use `make -j 3`) |
| `make eco-synth`, `eco-layout`, `eco-gds` | release 1.1: synthesis of the patched RTL, the ECO on release 1.0's database with its list of changes, the GDS |
| `make eco-equivalence`, `eco-own-checks`, `eco-signoff` | release 1.1: equivalence with the patched RTL, the project's checks, the whole sign-off |
| `make eco-bench-1.0` | the release 1.1 bench on the release 1.0 RTL, where each case in which the releases differ must fail |
| `make eco-drc-draws`, `eco-image` | release 1.1: DRC draws that reach every window the ECO touched, and the picture of the ECO's area |
| `make ring-model`, `check-release-1.0`, `check-release-1.1` | the ring model's packet length cases for both releases, and the released DEFs against their records |
| `make grade-1600`, `grade-1600-own-checks`, `grade-1600-signoff` | release 1.2: the grade's flow to GDS, its project checks, its whole sign-off |
| `make grade-1600-spares`, `grade-1600-spares-own-checks`, `grade-1600-spares-signoff` | release 1.3: its flow to GDS, its project checks, its whole sign-off |
| `make GRADE=1600 TARGET`, `make GRADE=1600 SPARES=1 TARGET` | any stage or check above on release 1.2, under `build/grade1600`, or on release 1.3, under `build/grade1600-spares` (for example `path-classes REPORT_STAGE=final`) |
| `make GRADE=1600 SPARES=1 spare-report`, `spare-power` | release 1.3: spares by kind and region, ties, loads and reach, and the spare list; the spares' power at TT (`REPORT_STAGE=final`) |
| `make grade-1600-spares-drc-draws` | release 1.3: further DRC draws (use `make -j 2`) |
| `make grade-1600-power`, `grade-1600-power-own-checks`, `grade-1600-power-signoff` | release 1.4: its flow to GDS, its project checks, its whole sign-off |
| `make GRADE=1600 SPARES=1 POWER=1 TARGET` | any stage or check above on release 1.4, under `build/grade1600-power` |
| `make sram-gates`, `sram-gates-broken` | release 1.4: the directed tests of the SRAM clock gates, and their runs on copies of the RTL without each fix, each of which must fail |
| `make sram-activity` | SRAM reads and writes on the workload run, counted on a release's RTL (`SRAM_ACTIVITY_DESIGN`) |
| `make idle-power` | power of releases 1.3 and 1.4 held for lack of parameters, on their final netlists and sign-off parasitics |
| `make grade-1600-power-drc-draws`, `grade-1600-power-drc-priority` | release 1.4: DRC draws with the SRAM gates' windows first, then the spare islands and the trunk (use `make -j 3`), and the ranking of the windows |
| `make check-release-1.3`, `check-release-1.4` | release 1.3's and release 1.4's rebuilt DEFs against their records |
| `make grade-1600-sram-corners`, `grade-1600-sram-corners-own-checks`, `grade-1600-sram-corners-signoff`, `grade-1450-sram-corners-signoff` | release 1.5: its flow to GDS, its project checks at both clocks, its whole sign-off at 1.6 GHz and at 1.45 GHz |
| `make GRADE=1600 SPARES=1 POWER=1 SRAM_CORNERS=1 TARGET` | any stage or check above on release 1.5, under `build/grade1600-sram-corners` (`REPORT_CLK_PERIOD_PS=689.65` times a report at 1.45 GHz) |
| `make sram-scaling`, `check-sram-derates` | the SRAM derates derived from the kit's Liberty, and the constraints' table held to them |
| `make sram-paths`, `sram-box`, `sram-retime` | SRAM path classes of a layout at SS and FF (`SRAM_SPEF`, `SRAM_DERATES`), its SRAM pins held to the derivation's box, and releases 1.0 to 1.4 under both sets of derates |
| `make idle-power-1.5` | release 1.5's idle power against its limit |
| `make grade-1600-sram-corners-drc-draws` | release 1.5: further DRC draws that reach every window outside the SRAMs (use `make -j 3`) |
| `make handoff-liberty-check` | the Liberty views of a hand-off set timed against its flat layout (`HANDOFF_DIR`) |
| `make check-release-1.2` | release 1.2's rebuilt DEF against its record |
| `make path-classes` | worst setup slack of each path class of the plan (`REPORT_STAGE=final`) |
| `make image` | the layout picture and the decap map (`GRADE=1600` for release 1.2's; `GRADE=1600 SPARES=1` for release 1.3's, `GRADE=1600 SPARES=1 POWER=1` for release 1.4's and `GRADE=1600 SPARES=1 POWER=1 SRAM_CORNERS=1` for release 1.5's, with the spare map) |
| `python3 model/cycle_model.py` | the cycle model of the window (outside CI) |

Required tools: the sign-off command `signoff`, OpenROAD with KLayout (pictures and the GDS
merge) and its timer `sta` (the idle power), Verilator, Python 3 with NumPy, `patch`, the z3 solver (the ECO's cone comparison), and
the four in-house tools named in `tools/`, whose
`README.rst` gives their versions and which step each one runs. The mutant proofs need Yosys
with read_slang, sby and Yices, and the decap leakage and capacitance need ngspice with the OSDI model of the
kit. The ASAP7 platform is taken from the installed flow (`$FLOW_HOME/platforms/asap7`).

## Contents

| Folder | Contents |
| --- | --- |
| `rtl/` | the RTL, one module per file, and the project's SRAM simulation models |
| `tb/` | the self-checking top-level testbench and its reference model |
| `model/` | the bit-exact reference model, the cycle model of the window rules and the ring model of both releases |
| `tests/` | bench cases written by the model, the reset and scan checks, the equivalence job, the mutant proofs, the directed tests of the SRAM clock gates, the idle-power simulation and the SRAM access counters |
| `constraints/` | one SDC per mode (functional, scan shift); the functional one takes the grade's period from `CLK_PERIOD_PS`, and both take the kit-scaled SRAM derates of each corner with `SRAM_DERATES = kit` |
| `flow/` | the layout stages, from floorplan to final database, the grade's settings and the spare islands |
| `scripts/` | the project's own checks and reports, the spare-cell report, the views, the hand-off set and its reference registers, the ECO's cone comparison and change list, the decap leakage and capacitance, the DRC window map and the pictures |
| `signoff/` | the sign-off configurations of releases 1.0 to 1.5 (1.5 at both clocks), the settings shared by the releases after 1.1, the locked limits and the open items |
| `eco/` | the release 1.1 ECO (the RTL and bench patches, its make include, design description and the released DEFs' checksums) and release 1.4's RTL patch |
| `grade/` | the 1.6 GHz grade and releases 1.3 to 1.5: their make include, design descriptions and the checksums of releases 1.2 to 1.4's DEFs |
| `doc/` | the plan, the interface specification, the review table, the integration notes, the release notes and the pictures |
| `runs/` | the run table and the records of the runs that decided something |
| `tools/` | everything that names the in-house tools |
