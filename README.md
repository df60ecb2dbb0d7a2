# Ittiri-RANS rANS latent decoder

**Release 1.1** is the layout of commit 9f69d4d: release 1.0 with a functional ECO of the
configuration ring, made on release 1.0's routed database. An answer of 0x01 on the ring now
always means that the packet was acted on (*rANS latent decoder: ports and registers*, Ring,
*Packet length*). The ECO added 4 gates and removed 2, moved no cell, and routed 16 nets again;
ports, pins, outline, every other cell and the clock tree are as in release 1.0. Its whole
sign-off run, `signoff run signoff/rans_decoder_eco.toml --release`, ended in SIGNOFF PASS with
`signoff/pending` empty (*Sign-off runs*, a record of the project's runs).
*rANS latent decoder: release notes* gives what each release holds and every open or estimated
item.

**Release 1.0** is the layout of commit 42338cd, and it stays as released: its RTL, bench,
constraints and flow are unchanged, and `make` still rebuilds its database (`make
check-release-1.0` compares the DEF with the release run's). The ECO's RTL and bench changes
are patches in `eco/`, which make applies to copies under `build/eco`.

| To build | Command | Result |
| --- | --- | --- |
| release 1.0 | `make gds views` | `build/layout/6_final.*` |
| release 1.1 | `make eco-gds eco-layout` | `build/eco/layout/6_final.*`, from release 1.0's database |
| both, signed off | `make signoff` | the project's checks and the whole sign-off of each |
| hand-off set of 1.1 | `make handoff` | `build/handoff` |

This repository holds `rans_decoder`, the eight-lane interleaved rANS latent decoder of the
learned-image-codec accelerator, hardened on ASAP7 as one flat block at 1.45 GHz. The
hyperprior decoder sends one class and mean per lane and cycle, the block decodes a compressed
stream of sixteen-bit words with ten rANS states per lane, and it returns eight int8 latents per
cycle. The block holds eight CDF SRAMs (one per lane) and two stream buffers, and it is
configured over a byte-wide ring shared by the four decoders of the chip.

![Routed layout](doc/layout.png)

The picture shows the routed block (281.34 x 140.67 um) of the release: the eight CDF macros
flush with the north and south edges with their pins towards the hub, the two stream buffers in
the hub column, and the routed clock tree from the southwest corner pin. The supply mesh, the
signal wires, fill and decaps are left out. `doc/decap.png` maps the 13,650 decaps (red) beside
the SRAMs (blue), along the clock trunk (yellow buffers) and around the stall sources. Both
pictures are drawn by `make image`. At this scale the layouts of the two releases look the same.

![Area of the release 1.1 ECO](doc/eco.png)

The ECO's area (`make eco-image`, x 115 to 165 um, y 0 to 75 um): the nets that release 1.1
routed again (yellow) run in the hub column between the two stream buffers, from the ring node's
request flop down to the ring pins on the south edge.

## Targets and results

Every figure below comes from the release sign-off run of release 1.1 on the ECO layout of
commit 9f69d4d, whose figures `runs/signoff.csv` records beside release 1.0's. Figures marked as
the project's own come from `make own-checks` on the release 1.0 layout of commit 42338cd. The
ECO changed no cell of the clock tree or of a stall path, its four gates are RVT, which leaves
the SLVT share at 13.3%, and its own checks (layout gate, four-state reset check, scan shift,
equivalence) passed on the ECO layout. Paths through
the SRAMs rest on the kit's typical-only SRAM views, so their slack, and the power and IR drop,
are estimates.

| Target | Limit | Result | Source |
| --- | --- | --- | --- |
| Clock | 689.65 ps (1.45 GHz) at SS, 0.63 V, 100 C | met | sign-off |
| Setup slack, func, SS, 5% OCV, 20 ps uncertainty | >= 0 | +19.9 ps | sign-off |
| Hold slack, func, FF, 8 ps uncertainty | >= 0 | +4.3 ps | sign-off |
| Hold slack, func, SS | >= 0 | +16.1 ps | sign-off |
| Scan shift (100 MHz), setup and hold | >= 0 | +401.9 ps / +4.3 ps (+402.8 ps in release 1.0) | sign-off |
| Input delay, stream and parameters | 310 ps and 275 ps | in the SDC, met | sign-off |
| Output delay, latents | 345 ps | in the SDC, met | sign-off |
| Ring ports | 8 ns of 20 ns | in the SDC, met | sign-off |
| Clock insertion delay from the corner pin | <= 380 ps | 250.0 to 279.4 ps at SS (166.0 to 187.7 at FF) | own clock report |
| Clock skew | <= 60 ps | 29.4 ps at SS (27.2 ps in the sign-off's clock check) | own clock report |
| Clock-pin slew at TT | <= 60 ps | 38.9 ps | sign-off |
| SLVT share | <= 28% of cells | 13.3% | own Vt report |
| Static IR drop per rail | <= 3% | 1.42% (9.97 mV) on VDD, 1.01% on VSS | sign-off |
| Power, sustained workload (run `workload`), func, TT | none | 79.3 mW: SRAMs 68.3, clock 5.0, registers 3.4, logic 2.6; leakage 1.4 mW (1.8%) | sign-off |
| Utilization at the start | 62% | 61.9% at the floorplan (own floorplan check), 64.3% in the final layout with taps, tree and repair, 72.1% with decaps | own check, sign-off |
| Die | 2:1, long side east-west, <= 39,580 um2 | 281.34 x 140.67 um, 39,576 um2 | sign-off |
| Scan | 20 chains | 20 chains, each shifted in simulation with no CDF SRAM write | own scan check |
| Sustained throughput | 8 latents per cycle | 8.00 | bench `workload` |
| Stall worst slack over its 270 sinks | slack >= 0 | +37.6 ps at SS (arrivals 451 to 847 ps); +330.6 ps at FF | own stall report |
| Size | 85,000 cells planned (the specification: about 80,000 placed) | 42,119 synthesized (patched RTL), 49,217 placed | sign-off |
| ECO: cells added, nets rerouted | goals of the patch: 4 and 16 at most | 4 added, 2 removed, 0 moved or resized; 16 nets | sign-off `frozen` |

The power figure is the sign-off's, on the activity of the bench's `workload` run, and it leaves
out glitches and the decaps, whose leakage the kit's Liberty does not give (about 0.15 uW at TT
by `make decap-leakage`). The block has fewer cells than the specification's estimate. The sizing
parameter `LANES` is already at the top of its range (8), so the block stays at this size.

## Status

The block is signed off and released as 1.1. The whole sign-off run of the ECO layout passed at
1.45 GHz with every target of the specification met and the ECO's own goals met, the release
bars passed with nothing open, and the project's own checks on the ECO layout pass. Release 1.0
was signed off the same way and still rebuilds to its released DEF. RTL freeze stands with the
outline above (die 281.34 x 140.67 um, core 277.02 x 136.35 um, 37,772 um2). Since the freeze the
RTL changed three times, each for a stated reason: the CDF SRAM write enable is held off in scan
shift (layout review LR1), the RTL's assertions wait for a reset of 16 cycles (code outside
synthesis only), and, in release 1.1 only, the ring node acts on every packet that it answers
0x01 (`eco/rtl.patch`).

The layout review's six findings and the three findings of the review of release 1.0 (RR1 to
RR3) are answered, each with a row of the review table in *rANS latent decoder: review findings*
and its runs in *Layout review of the signed-off block* and *Release 1.1 functional ECO*. Open
items and known weaknesses:

- DRC runs on sampled windows. On the ECO layout, the whole run's draw and the draws of seeds 9,
  12, 13, 14, 15 and 24 checked every one of the 14 windows that hold an ECO cell or a wire routed
  again, with no marker (`make eco-drc-draws`). Over both releases' draws, 309 of the die's 435
  windows were checked; 126 were not, 53 of them wholly inside an SRAM, and *Release 1.1
  functional ECO* lists the other 73 by place.
- The SRAMs have no layout of their own in the kit. The GDS holds them as empty cells, and DRC
  and LVS take them as black boxes at their LEF pins. Their timing views are typical only.
- The sign-off's own proofs of the two surviving mutants (the Booth sign term of lane 6, the
  midpoint gate enable of lane 3) end undecided on the whole design, so it lists them as
  survivors. `make mutant-proofs` proves both equal to the real lane at its outputs
  (*Mutant survivors of the first whole sign-off*). The same two survive on the patched RTL.
- The gate enable on the CDF SRAM write costs the write-enable paths about 70 ps of their 239 ps
  margin. The new synthesis and placement of release 1.0 moved the worst stall slack at SS from
  +56.7 to +37.6 ps and the worst path out of `table_write` from +87.3 to +57.4 ps, although
  neither passes through the gate (*Layout review of the signed-off block*).
- The hand-off SPEF is the sign-off's own extraction. The timing models are written from it by
  the router's timer, which reads setup up to 2.4 ps below the sign-off (*rANS latent decoder:
  integration notes*).
- The decaps hold 36.6 pF at TT by the kit's transistor models, against 6.26 pF switched. The
  same method reads an inverter's input 1.9 times below the kit's Liberty, so the decap figure
  is likely low by up to that factor (`make decap-capacitance`).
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
netlist, and the sign-off's frozen check. On this machine it took 12 minutes 12 seconds in a
fresh clone of commit 9243c27 with an empty HOME, with eight threads for the flow (21 minutes 51
seconds on commit 3a46692 while a whole sign-off run shared the machine).

`make signoff` builds every stage of release 1.0 from a clean checkout to GDS and the views (LEF,
Liberty for SS, TT and FF), runs the project's own checks and the whole sign-off, checks the
release's DEF, and then builds the release 1.1 ECO on that database, runs its own checks and its
whole sign-off. `make handoff` builds the full set of release 1.1 that chip integration receives
under `build/handoff`, listed in *rANS latent decoder: integration notes*. A stage runs again only when the content of its inputs changes. Other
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
| `make ring-model`, `check-release-1.0` | the ring model's packet length cases for both releases, and release 1.0's DEF against its record |
| `make image` | the layout picture and the decap map |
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
| `constraints/` | one SDC per mode (functional, scan shift) |
| `flow/` | the layout stages, from floorplan to final database |
| `scripts/` | the project's own checks and reports, the views, the hand-off set, the ECO's cone comparison and change list, the decap leakage and capacitance, the DRC window map and the pictures |
| `signoff/` | the sign-off configurations of release 1.0 and of the release 1.1 ECO, the locked limits and the open items |
| `eco/` | the release 1.1 ECO: the RTL and bench patches, its make include, design description and release 1.0's DEF checksum |
| `doc/` | the plan, the interface specification, the review table, the integration notes, the release notes and the pictures |
| `runs/` | the run table and the records of the runs that decided something |
| `tools/` | everything that names the in-house tools |
