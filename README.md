# Ittiri-RANS rANS latent decoder

**Release 1.4** is release 1.3 with each SRAM's clock behind a clock gate, enabled only in the
cycles in which that macro is read or written. It is the layout of commit 3b38117. It has release
1.3's function, testbench, limits, outline and pins, and drops into the same place of the codec
cluster. Its power on the testbench's sustained workload falls from 87.1 mW to 47.3 mW at TT, and
with the block held for lack of parameters from 50.3 mW to 7.2 mW. Its whole sign-off run,
`signoff run signoff/rans_decoder_1600_power.toml --release`, ended in SIGNOFF PASS with
`signoff/pending` empty (*Sign-off runs*, a record of the project's runs). *rANS latent decoder:
release notes* gives what each release holds and every open or estimated item.

**Release 1.3** (commit 16dce63) is release 1.2, the 1.6 GHz grade, with spare cells in its base
layers for metal-only fixes. **Release 1.2** (commit 5e6b82a) is the 1.6 GHz grade of release 1.1:
release 1.1's function laid out anew to close at 625 ps at SS in release 1.1's outline and pins.
**Release 1.1** (commit 9f69d4d) is release 1.0 with a functional ECO of the configuration ring,
made on release 1.0's routed database: an answer of 0x01 on the ring always means that the packet
was acted on (*rANS latent decoder: ports and registers*, Ring, *Packet length*). **Release 1.0**
is the layout of commit 42338cd. All four stay as released: `make` rebuilds each to its released
DEF (`make check-release-1.0` to `check-release-1.3`). The RTL changes of releases 1.1 and 1.4
are patches in `eco/`, which make applies to copies under the build folder.

| To build | Command | Result |
| --- | --- | --- |
| release 1.0 | `make gds views` | `build/layout/6_final.*` |
| release 1.1 | `make eco-gds eco-layout` | `build/eco/layout/6_final.*`, from release 1.0's database |
| release 1.2 | `make grade-1600` | `build/grade1600/layout/6_final.*`, after releases 1.0 and 1.1 |
| release 1.3 | `make grade-1600-spares` | `build/grade1600-spares/layout/6_final.*`, from release 1.2's synthesis and scan-inserted floorplan |
| release 1.4 | `make grade-1600-power` | `build/grade1600-power/layout/6_final.*`, after releases 1.0 and 1.1, which give the pins |
| all five, signed off | `make signoff` | the project's checks and the whole sign-off of each, and the idle power of releases 1.3 and 1.4 |
| hand-off sets of 1.1 to 1.4 | `make handoff` | `build/handoff`, `build/handoff-1600`, `build/handoff-1600-spares`, `build/handoff-1600-power` |

This repository holds `rans_decoder`, the eight-lane interleaved rANS latent decoder of the
learned-image-codec accelerator, hardened on ASAP7 as one flat block at 1.45 GHz (releases 1.0 and
1.1) and at 1.6 GHz (releases 1.2 to 1.4). The
hyperprior decoder sends one class and mean per lane and cycle, the block decodes a compressed
stream of sixteen-bit words with ten rANS states per lane, and it returns eight int8 latents per
cycle. The block holds eight CDF SRAMs (one per lane) and two stream buffers, and it is
configured over a byte-wide ring shared by the four decoders of the chip.

![Routed layout of release 1.4](doc/layout_1600_power.png)

The picture shows the routed block of release 1.4, 281.34 x 140.67 um: the eight CDF macros flush
with the north and south edges with their pins towards the hub, the two stream buffers in the hub
column, and the routed clock tree from the southwest corner pin. The supply mesh, the signal
wires, fill and decaps are left out. `make GRADE=1600 SPARES=1 POWER=1 image` draws it from the
routed DEF, with the map of its spare islands `doc/spare_islands_power.png` and its decap map
`doc/decap_1600_power.png`. `make GRADE=1600 SPARES=1 image` draws release 1.3's
(`doc/layout_1600_spares.png`, `doc/spare_islands.png`), `make GRADE=1600 image` release 1.2's
(`doc/layout_1600.png`) and `make image` release 1.0's (`doc/layout.png`), which release 1.1
shares at this scale.

![Spare islands of release 1.4](doc/spare_islands_power.png)

The map shows release 1.4's spare islands on its placed logic (grey) and SRAMs (blue): full
islands in magenta, the two full islands with a flop on the ring clock in cyan, small islands in
green, and the clock trunk's buffers in yellow.

![Area of the release 1.1 ECO](doc/eco.png)

The ECO's area of release 1.1 (`make eco-image`, x 115 to 165 um, y 0 to 75 um): the nets that
release 1.1 routed again (yellow) run in the hub column between the two stream buffers, from the
ring node's request flop down to the ring pins on the south edge.

## Targets and results

Every figure below comes from the release sign-off run of release 1.4 on the layout of commit
3b38117, whose figures `runs/signoff.csv` records beside those of releases 1.0 to 1.3. Figures
marked as the project's own come from `make grade-1600-power-own-checks` and `make idle-power`
on the same layout (*Release 1.4 runs*). Paths through the SRAMs rest on the kit's typical-only
SRAM views, so their slack, and the power and IR drop, are estimates. The figures of releases
1.1 to 1.3 are in *rANS latent decoder: release notes*.

| Target | Limit | Result, release 1.4 | Source |
| --- | --- | --- | --- |
| Clock | 625 ps (1.6 GHz) at SS, 0.63 V, 100 C | met | sign-off |
| Setup slack, func, SS, 5% OCV, 20 ps uncertainty | >= 0 | +6.5 ps (TT +74.0, FF +105.0) | sign-off |
| Hold slack, func, FF, 8 ps uncertainty | >= 0 | +7.7 ps | sign-off |
| Hold slack, func, SS | >= 0 | +21.6 ps | sign-off |
| Scan shift (100 MHz), setup and hold | >= 0 | +390.1 ps / +7.7 ps | sign-off |
| Input delay, stream and parameters | 310 ps and 275 ps | in the SDC, met | sign-off |
| Output delay, latents | 345 ps | in the SDC, met | sign-off |
| Ring ports | 8 ns of 20 ns | in the SDC, met | sign-off |
| Power, sustained workload (run `workload`), func, TT | at most 84.1 mW (release goal) | 47.3 mW: SRAMs 35.4 (30.9 of it the specification's assumed SRAM power), clock 5.7, registers 3.5, logic 2.6; leakage 1.5 mW (release 1.3: 87.1 mW) | sign-off |
| Idle power, held for lack of parameters, TT, assumed SRAM power left out | at most half of release 1.3's | 7.17 mW against 50.30 mW, 0.143 | own idle-power check |
| Clock insertion delay from the corner pin | <= 380 ps | 249.2 to 283.6 ps at the registers, 298.9 ps at the latest SRAM clock pin, at SS (166.2 to 199.1 at FF) | own clock report |
| Clock skew | <= 60 ps | 34.3 ps over the registers and spare flops, 49.7 ps with the SRAM clock pins, at SS | own clock report |
| Clock-pin slew at TT | <= 60 ps | 36.8 ps | sign-off |
| SLVT share | <= 28% of cells | 19.3% (spares counted) | own Vt report |
| Static IR drop per rail | <= 3% | 1.38% (9.7 mV) on the worst rail, with 2.76 and 4.41 mW per SRAM | sign-off |
| Utilization | outline of release 1.3 | 63.0% placed (own floorplan check), 64.4% in the final layout | own check, sign-off |
| Die | release 1.3's, <= 39,580 um2 | 281.34 x 140.67 um, 39,576 um2; pins and pin order as release 1.3 | sign-off `frozen` |
| Scan | 20 chains | 20 chains with the spare flops, each shifted in simulation with every SRAM gate open and no CDF SRAM write | own scan check |
| Spare cells | 1 to 2% of the cells, the plan's mix and reach | 960 (1.92%) in 119 islands; every kind within 30.7 um of any logic cell (plan: 33), the five common kinds within 15.9 um (plan: 19) | own spare-cell report |
| Sustained throughput | 8 latents per cycle | 8.00 | bench `workload` |
| Stall worst slack over its 280 sinks, the SRAM gates among them | slack >= 0 | +41.1 ps at SS; +268.0 ps at FF | own stall report |
| Size | 42,155 cells planned, as corrected at the first synthesis (the specification's estimate: about 80,000 placed; the limits' ceiling: 85,000) | 41,708 synthesized, 50,039 placed | sign-off |

The power figure is the sign-off's, on the activity of the bench's `workload` run at 625 ps, and
it leaves out glitches and the decaps' leakage. Most of the workload run is the table load over
the ring, during which the lanes are idle, so most of the saving comes from there. The block has
fewer cells than the specification's estimate. The sizing parameter `LANES` is already at the
top of its range (8).

## Status

The block is signed off and released as 1.4, the 1.6 GHz grade with spare cells and gated SRAM
clocks. Its whole sign-off run passed at 625 ps with every target of the specification met and
the release's power goal met, the release bars passed with nothing open, and the project's own
checks on its layout pass, the idle-power target, the spare-cell report and the directed tests
of the SRAM clock gates among them. Releases 1.0 and 1.1 were signed off the same way at
1.45 GHz, and releases 1.2 and 1.3 at 1.6 GHz, and all four still rebuild to their released DEFs.
The outline (die 281.34 x 140.67 um, core 277.02 x 136.35 um) is that of RTL freeze in all five.
Since the freeze the RTL changed four times, each for a stated reason: the CDF SRAM write enable
is held off in scan shift (layout review LR1), the RTL's assertions wait for a reset of 16 cycles
(code outside synthesis only), from release 1.1 the ring node acts on every packet that it
answers 0x01 (`eco/rtl.patch`), and from release 1.4 each SRAM's clock is gated
(`eco/sram_clock_gates.patch`). Releases 1.2 and 1.3 changed no RTL.

The findings of the layout review, of the reviews of releases 1.0 to 1.3 (RR1 to RR9), of the
grade's plan (GR1 to GR7), of the spare-cell plan (SC1 to SC11) and of the SRAM clock gate plan
(PG1 to PG9) are answered, each with a row of the review table in *rANS latent decoder: review
findings*. Open items and known weaknesses:

- DRC runs on sampled windows. On release 1.4 the release run's draw and 28 further draws (`make
  grade-1600-power-drc-draws`), chosen before the draws, checked 396 of the die's 435 windows
  with no judged marker: every one of the 357 windows outside the SRAMs, the 20 windows of the SRAM
  clock gates by the third draw, and the 137 with spare cells by the twelfth. Of the 43 windows
  that the clock trunk crosses, c16r6 was drawn by no run. It lies wholly over stream buffer 1,
  which the check takes as a black box, with the trunk's M6 and M7 wires above it, as do the
  other 38 undrawn windows over SRAMs. On releases 1.0 and 1.1, 73 windows were never checked,
  and on release 1.3 eight outside the SRAMs (*Release 1.3 runs*).
- A mutant of an SRAM gate enable that only opens a gate too often changes no output, so the
  sign-off's testbench and its extra bench of directed tests cannot catch it, and the sign-off
  does not try survivors on a design of this size. The directed top `sram_clock_tb`, which
  watches the SRAM clock pins, caught every such change that was tried (`make
  sram-gates-broken`), but it is not a sign-off bench.
- The hand-off's Liberty views read up to 9.5 ps too much hold slack at input ports with long
  nets as written, because a model pin lumps its whole net. The hand-off pads those checks and
  stops if any port then reads more than 1.0 ps more slack than flat timing (*rANS latent decoder:
  integration notes*, *Timing views against flat timing*). The chip must apply the block's
  cell-delay derates to the models' arcs.
- Release 1.4's static IR drop reads 1.38% on the worst rail, above release 1.3's 1.29%,
  although its power is lower. The cause was not traced. The limit is 3%.
- A metal-only fix through the spares is planned (*rANS latent decoder: block plan*, *Spare
  cells (release 1.3)*) but has not been tried on the layout: the project has no fix stage or
  configuration for one yet. A fix through one spare costs about 30 ps plus 1.8 ps for each um of
  detour, and 97.5% of release 1.2's endpoints had the slack for the plan's distances. Sixteen
  islands of release 1.4 (seven of release 1.3) lie near port and repair buffers only, at the
  die's edges and in the SRAM channels, and count under no unit in the report.
- The hand-off's resolved SDC is checked in the router's timer, which reads release 1.1's worst
  hold path 0.023 ps above the sign-off; the check allows 0.05 ps. The views written with release
  1.2 read up to 3.3 ps more slack than its sign-off (RR6); take those of the current commit.
- The SRAMs have no layout of their own in the kit. The GDS holds them as empty cells, and DRC
  and LVS take them as black boxes at their LEF pins. Their timing views are typical only.
- The sign-off's own proofs of the two surviving mutants (the Booth sign term of lane 6, the
  midpoint gate enable of lane 3) end undecided on the whole design, so it lists them as
  survivors. `make mutant-proofs` proves both equal to the real lane at its outputs
  (*Mutant survivors of the first whole sign-off*). The same two survive in releases 1.1 to 1.4.
- Release 1.4 meets setup at SS by 6.5 ps, release 1.3 by 10.8 ps and release 1.2 by 6.3 ps,
  where release 1.1 had 19.9 ps at 1.45 GHz.
- The decaps hold 36.6 pF at TT by the kit's transistor models in release 1.1 (`make
  decap-capacitance`), which reads an inverter's input 1.9 times below the kit's Liberty. The
  decaps of releases 1.2 to 1.4 were not measured.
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
netlist, and the sign-off's frozen check. Last it runs release 1.4: its synthesis and flow through
detailed routing to GDS, the floorplan and scan check, the early sign-off on its placed DEF, its
layout gate, the spare-cell report, its equivalence proofs, the directed tests of the SRAM clock
gates and their runs on the copies without each fix. Releases 1.2 and 1.3 have not changed since
their release, so their flows moved out of CI into `make signoff`, which builds them from a clean
checkout and holds them to their released DEFs. On this machine CI took 22 minutes 8 seconds in a
fresh clone of commit 3b38117 (release 1.4) with an empty HOME and eight threads for the flow, while
two DRC draws of release 1.4 and release 1.4's hand-off run shared the machine, and its release
1.4 DEF equalled the release run's (27 minutes 1 second on commit 802ec86, with releases 1.2 and
1.3 in CI).

`make signoff` builds every stage of release 1.0 from a clean checkout to GDS and the views (LEF,
Liberty for SS, TT and FF), runs the project's own checks and the whole sign-off, checks the
release's DEF, then builds the release 1.1 ECO on that database, runs its own checks and its
whole sign-off, checks its DEF, then builds the 1.6 GHz grade, runs its own checks and its whole
sign-off, checks its DEF against release 1.2's, then does the same for release 1.3 against its
DEF, and last builds release 1.4, runs its own checks and its whole sign-off, and measures the
idle power of releases 1.3 and 1.4. `make handoff` builds the full sets of releases 1.1 to 1.4
that chip integration receives, under `build/handoff`, `build/handoff-1600`,
`build/handoff-1600-spares` and `build/handoff-1600-power`, listed in *rANS latent decoder:
integration notes*. In a fresh clone of the release 1.4 commit `make signoff` took 89 minutes on
eight threads, while two DRC draws shared the machine, signed off all five releases, gave every
figure of release 1.4 equal to its release run's, and rebuilt all five DEFs byte for byte, and
`make handoff` there wrote the four sets in 24 minutes, every file stamped with that commit
(*Sign-off runs*). A stage runs again only when the content of its inputs changes. Other targets:

| Target | Result |
| --- | --- |
| `make synth`, `place`, `cts`, `decap`, `route`, `final`, `gds`, `views` | the flow up to that stage, under `build/` |
| `make handoff` | routed layout, GDS, scan netlist and chain definition, SDC per mode, SPEF and Liberty per corner, LEF, stall report, and release 1.3's spare list |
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
| `make check-release-1.3` | release 1.3's rebuilt DEF against its record |
| `make handoff-liberty-check` | the Liberty views of a hand-off set timed against its flat layout (`HANDOFF_DIR`) |
| `make check-release-1.2` | release 1.2's rebuilt DEF against its record |
| `make path-classes` | worst setup slack of each path class of the plan (`REPORT_STAGE=final`) |
| `make image` | the layout picture and the decap map (`GRADE=1600` for release 1.2's; `GRADE=1600 SPARES=1` for release 1.3's and `GRADE=1600 SPARES=1 POWER=1` for release 1.4's, with the spare map) |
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
| `constraints/` | one SDC per mode (functional, scan shift); the functional one takes the grade's period from `CLK_PERIOD_PS` |
| `flow/` | the layout stages, from floorplan to final database, the grade's settings and the spare islands |
| `scripts/` | the project's own checks and reports, the spare-cell report, the views, the hand-off set and its reference registers, the ECO's cone comparison and change list, the decap leakage and capacitance, the DRC window map and the pictures |
| `signoff/` | the sign-off configurations of releases 1.0 to 1.4 and the settings shared by the last three, the locked limits and the open items |
| `eco/` | the release 1.1 ECO (the RTL and bench patches, its make include, design description and the released DEFs' checksums) and release 1.4's RTL patch |
| `grade/` | the 1.6 GHz grade and releases 1.3 and 1.4: their make include, design descriptions and the checksums of releases 1.2 and 1.3's DEFs |
| `doc/` | the plan, the interface specification, the review table, the integration notes, the release notes and the pictures |
| `runs/` | the run table and the records of the runs that decided something |
| `tools/` | everything that names the in-house tools |
