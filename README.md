# Ittiri-RANS rANS latent decoder

**Release 1.2** is the 1.6 GHz grade of release 1.1, the layout of commit 5e6b82a. It has
release 1.1's function, RTL and testbench, and closes at 625 ps at SS in release 1.1's outline
and pins, so that it drops into the same place of the codec cluster. Every other limit of the
specification stands. The grade was laid out anew from synthesis at 625 ps; no RTL change was
needed. Its whole sign-off run, `signoff run signoff/rans_decoder_1600.toml --release`, ended in
SIGNOFF PASS with `signoff/pending` empty (*Sign-off runs*, a record of the project's runs).
*rANS latent decoder: release notes* gives what each release holds and every open or estimated
item.

**Release 1.1** (commit 9f69d4d) is release 1.0 with a functional ECO of the configuration ring,
made on release 1.0's routed database: an answer of 0x01 on the ring always means that the packet
was acted on (*rANS latent decoder: ports and registers*, Ring, *Packet length*). **Release 1.0**
is the layout of commit 42338cd. Both stay as released: `make` rebuilds each to its released DEF
(`make check-release-1.0`, `make check-release-1.1`). The ECO's RTL and bench changes are patches
in `eco/`, which make applies to copies under `build/eco`, and the grade applies the same patch
to its own copy under `build/grade1600`.

| To build | Command | Result |
| --- | --- | --- |
| release 1.0 | `make gds views` | `build/layout/6_final.*` |
| release 1.1 | `make eco-gds eco-layout` | `build/eco/layout/6_final.*`, from release 1.0's database |
| release 1.2 | `make grade-1600` | `build/grade1600/layout/6_final.*`, after releases 1.0 and 1.1 |
| all three, signed off | `make signoff` | the project's checks and the whole sign-off of each |
| hand-off sets of 1.1 and 1.2 | `make handoff` | `build/handoff`, `build/handoff-1600` |

This repository holds `rans_decoder`, the eight-lane interleaved rANS latent decoder of the
learned-image-codec accelerator, hardened on ASAP7 as one flat block at 1.45 GHz (releases 1.0 and
1.1) and at 1.6 GHz (release 1.2). The
hyperprior decoder sends one class and mean per lane and cycle, the block decodes a compressed
stream of sixteen-bit words with ten rANS states per lane, and it returns eight int8 latents per
cycle. The block holds eight CDF SRAMs (one per lane) and two stream buffers, and it is
configured over a byte-wide ring shared by the four decoders of the chip.

![Routed layout of release 1.2](doc/layout_1600.png)

The picture shows the routed block of release 1.2 (281.34 x 140.67 um): the eight CDF macros
flush with the north and south edges with their pins towards the hub, the two stream buffers in
the hub column, and the routed clock tree from the southwest corner pin. The supply mesh, the
signal wires, fill and decaps are left out. `make GRADE=1600 image` draws it and
`doc/decap_1600.png`, the map of its decaps; `make image` draws release 1.0's (`doc/layout.png`,
`doc/decap.png`), which release 1.1 shares at this scale.

![Area of the release 1.1 ECO](doc/eco.png)

The ECO's area of release 1.1 (`make eco-image`, x 115 to 165 um, y 0 to 75 um): the nets that
release 1.1 routed again (yellow) run in the hub column between the two stream buffers, from the
ring node's request flop down to the ring pins on the south edge.

## Targets and results

Every figure below comes from the release sign-off run of release 1.2 on the layout of commit
5e6b82a, whose figures `runs/signoff.csv` records beside those of releases 1.0 and 1.1.
Figures marked as the project's own come from `make grade-1600-own-checks` on the same layout
(*1.6 GHz grade runs*). Paths through the SRAMs rest on the kit's typical-only SRAM views, so
their slack, and the power and IR drop, are estimates. Release 1.1's figures are in
*rANS latent decoder: release notes*.

| Target | Limit | Result, release 1.2 | Source |
| --- | --- | --- | --- |
| Clock | 625 ps (1.6 GHz) at SS, 0.63 V, 100 C | met | sign-off |
| Setup slack, func, SS, 5% OCV, 20 ps uncertainty | >= 0 | +6.3 ps (TT +72.5, FF +104.5) | sign-off |
| Hold slack, func, FF, 8 ps uncertainty | >= 0 | +7.1 ps | sign-off |
| Hold slack, func, SS | >= 0 | +13.3 ps | sign-off |
| Scan shift (100 MHz), setup and hold | >= 0 | +389.8 ps / +7.1 ps | sign-off |
| Input delay, stream and parameters | 310 ps and 275 ps | in the SDC, met | sign-off |
| Output delay, latents | 345 ps | in the SDC, met | sign-off |
| Ring ports | 8 ns of 20 ns | in the SDC, met | sign-off |
| Clock insertion delay from the corner pin | <= 380 ps | 252.3 to 279.8 ps at the registers, 306.2 ps at the latest CDF SRAM, at SS (164.7 to 205.3 at FF) | own clock report |
| Clock skew | <= 60 ps | 27.5 ps over the registers, 53.9 ps with the SRAM clock pins, at SS | own clock report |
| Clock-pin slew at TT | <= 60 ps | 38.7 ps | sign-off |
| SLVT share | <= 28% of cells | 22.5% (10,953 of 48,631) | own Vt report |
| Static IR drop per rail | <= 3% | 1.55% (10.8 mV) on VDD, 1.54% on VSS, with 2.76 and 4.41 mW per SRAM | sign-off |
| Power, sustained workload (run `workload`), func, TT | none | 87.1 mW: SRAMs 75.3, clock 5.6, registers 3.5, logic 2.7; leakage 1.5 mW | sign-off |
| Utilization | outline of release 1.1 | 62.5% placed (own floorplan check), 64.0% in the final layout | own check, sign-off |
| Die | release 1.1's, <= 39,580 um2 | 281.34 x 140.67 um, 39,576 um2; pins and pin order as release 1.1 | sign-off `frozen` |
| Scan | 20 chains | 20 chains, each shifted in simulation with no CDF SRAM write | own scan check |
| Sustained throughput | 8 latents per cycle | 8.00 | bench `workload` |
| Stall worst slack over its 270 sinks | slack >= 0 | +34.9 ps at SS (arrival spread up to 375.5 ps); +277.5 ps at FF | own stall report |
| Size | 85,000 cells planned (the specification: about 80,000 placed) | 41,210 synthesized, 48,695 placed | sign-off |

The power figure is the sign-off's, on the activity of the bench's `workload` run at 625 ps, and
it leaves out glitches and the decaps' leakage. The block has fewer cells than the
specification's estimate. The sizing parameter `LANES` is already at the top of its range (8).

## Status

The block is signed off and released as 1.2, the 1.6 GHz grade. Its whole sign-off run passed at
625 ps with every target of the specification met, the release bars passed with nothing open,
and the project's own checks on its layout pass. Releases 1.0 and 1.1 were signed off the same
way at 1.45 GHz and still rebuild to their released DEFs. The outline (die 281.34 x 140.67 um,
core 277.02 x 136.35 um) is that of RTL freeze in all three. Since the freeze the RTL changed
three times, each for a stated reason: the CDF SRAM write enable is held off in scan shift
(layout review LR1), the RTL's assertions wait for a reset of 16 cycles (code outside synthesis
only), and, from release 1.1, the ring node acts on every packet that it answers 0x01
(`eco/rtl.patch`). The grade changed no RTL.

The findings of the layout review, of the review of release 1.0 (RR1 to RR5) and of the grade's
plan (GR1 to GR7) are answered, each with a row of the review table in *rANS latent decoder:
review findings*. Open items and known weaknesses:

- DRC runs on sampled windows. On release 1.2 the whole run's draw and seventeen further draws
  (`make grade-1600-drc-draws`) checked all 357 windows outside the SRAMs with no marker; the
  51 left lie wholly inside an SRAM. On releases 1.0 and 1.1, 73 windows outside the SRAMs were
  never checked (*Release 1.1 functional ECO* lists them).
- The SRAMs have no layout of their own in the kit. The GDS holds them as empty cells, and DRC
  and LVS take them as black boxes at their LEF pins. Their timing views are typical only.
- The sign-off's own proofs of the two surviving mutants (the Booth sign term of lane 6, the
  midpoint gate enable of lane 3) end undecided on the whole design, so it lists them as
  survivors. `make mutant-proofs` proves both equal to the real lane at its outputs
  (*Mutant survivors of the first whole sign-off*). The same two survive in releases 1.1 and 1.2.
- The grade's hand-off timing models read up to 3.3 ps more setup and hold slack at SS than its
  sign-off (TT and FF within 0.2 ps), because the resolved SDC counts the port budgets from
  another register of the mean clock arrival than the sign-off chose (*rANS latent decoder:
  integration notes*). Release 1.1's read up to 2.4 ps less.
- The grade meets setup at SS by 6.3 ps, where release 1.1 had 19.9 ps at 1.45 GHz. Its SLVT
  share is 22.5% against the cap of 28%.
- The decaps hold 36.6 pF at TT by the kit's transistor models in release 1.1 (`make
  decap-capacitance`), which reads an inverter's input 1.9 times below the kit's Liberty. The
  grade's decaps were not measured.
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
netlist, and the sign-off's frozen check. Last it checks release 1.1's DEF against the released
one and runs the 1.6 GHz grade: its flow through detailed routing to GDS, the floorplan and scan
check, the early sign-off on its placed DEF, its layout gate and its equivalence proofs.
On this machine it took 19 minutes 51 seconds in a fresh clone of commit 6777841 with an empty
HOME and eight threads for the flow, while two DRC draws of the grade shared the machine (12
minutes 12 seconds on commit 9243c27, before the grade's steps).

`make signoff` builds every stage of release 1.0 from a clean checkout to GDS and the views (LEF,
Liberty for SS, TT and FF), runs the project's own checks and the whole sign-off, checks the
release's DEF, then builds the release 1.1 ECO on that database, runs its own checks and its
whole sign-off, checks its DEF, and last builds the 1.6 GHz grade, runs its own checks and its
whole sign-off. `make handoff` builds the full sets of releases 1.1 and 1.2 that chip
integration receives, under `build/handoff` and `build/handoff-1600`, listed in *rANS latent
decoder: integration notes*. In a fresh clone of the release 1.2 commit `make signoff` took 45
minutes on eight threads, signed off all three releases with every figure equal to its release
run's, and rebuilt all three DEFs byte for byte (*Sign-off runs*). A stage runs again only when the content of its inputs changes. Other
targets:

| Target | Result |
| --- | --- |
| `make synth`, `place`, `cts`, `decap`, `route`, `final`, `gds`, `views` | the flow up to that stage, under `build/` |
| `make handoff` | routed layout, GDS, scan netlist and chain definition, SDC per mode, SPEF and Liberty per corner, LEF, stall report |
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
| `make GRADE=1600 TARGET` | any stage or check above on the grade, under `build/grade1600` (for example `path-classes REPORT_STAGE=final`) |
| `make path-classes` | worst setup slack of each path class of the plan (`REPORT_STAGE=final`) |
| `make image` | the layout picture and the decap map (`GRADE=1600` for the grade's) |
| `python3 model/cycle_model.py` | the cycle model of the window (outside CI) |

Required tools: the sign-off command `signoff`, OpenROAD with KLayout (pictures and the GDS
merge), Verilator, Python 3 with NumPy, `patch`, the z3 solver (the ECO's cone comparison), and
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
| `tests/` | bench cases written by the model, the reset and scan checks, the equivalence job, the mutant proofs |
| `constraints/` | one SDC per mode (functional, scan shift), and the functional mode of the 1.6 GHz grade |
| `flow/` | the layout stages, from floorplan to final database, and the grade's settings |
| `scripts/` | the project's own checks and reports, the views, the hand-off set, the ECO's cone comparison and change list, the decap leakage and capacitance, the DRC window map and the pictures |
| `signoff/` | the sign-off configurations of release 1.0, of the release 1.1 ECO and of the 1.6 GHz grade, the locked limits and the open items |
| `eco/` | the release 1.1 ECO: the RTL and bench patches, its make include, design description and the released DEFs' checksums |
| `grade/` | the 1.6 GHz grade: its make include and design description |
| `doc/` | the plan, the interface specification, the review table, the integration notes, the release notes and the pictures |
| `runs/` | the run table and the records of the runs that decided something |
| `tools/` | everything that names the in-house tools |
