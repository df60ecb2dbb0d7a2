# Ittiri-RANS rANS latent decoder

`rans_decoder` is the eight-lane interleaved rANS latent decoder of the learned-image-codec
accelerator, hardened on ASAP7 as one flat level of standard cells and ten SRAM macros. The
hyperprior decoder sends one class and mean per lane and cycle. The block decodes a compressed
stream of sixteen-bit words with ten rANS states per lane and returns eight int8 latents per cycle.
The ten SRAMs are eight CDF SRAMs, one for each lane, and two stream buffers. The chip carries four
blocks, one for each codec pipeline, on one byte-wide configuration ring.

![Routed layout of release 2.1](doc/layout_compact21.png)

*Release 2.1 (264.60 x 132.30 um), drawn by `make GRADE=1600 SPARES=1 POWER=1 SRAM_CORNERS=1
COMPACT=1 RESET_HANDSHAKE=1 image` from its routed DEF. The CDF SRAMs are flush with the north and
south edges, the stream buffers stand in the hub column, and the clock tree is routed from the
south-west corner pin. Supply mesh, signal wires, fill and decaps are not drawn.*

## Which release to take

| Slot | Release | Commit | Outline | Clock |
| --- | --- | --- | --- | --- |
| compact slot | 2.1 | 6cfe638 | 264.60 x 132.30 um, 2:1, 70% starting utilization | 1.6 GHz or 1.45 GHz |
| outline of the specification | 1.5 | 8fd4fc0 | 281.34 x 140.67 um, 2:1, 62% | 1.6 GHz or 1.45 GHz |

Release 2.1 replaces release 2.0 in the compact slot with the same outline, ports and pins. Its
RTL mends the ring's handling of a core reset and the RTL's checks in scan shift, which release 1.5
still has (see *Status*). Release 2.1 departs from the specification in its starting utilization
alone, as its locked limits state.

## Targets and results of release 2.1

Every sign-off figure comes from release 2.1's release runs on commit 6cfe638, one at each clock
(*Sign-off runs*, *Release 2.1*). Figures marked *own* come from `make compact-2.1-own-checks` on
the same layout (*Release 2.1 runs*). The SRAMs are black boxes with typical views only, timed at
SS and FF by derates scaled from the kit's cells, so every slack through an SRAM, the power and
the IR drop are estimates (est.).

| Target | Limit | 1.6 GHz | 1.45 GHz | Source |
| --- | --- | --- | --- | --- |
| Setup slack, func, SS, 5% OCV, 20 ps uncertainty | >= 0 | +1.3 ps (TT +66.7, FF +99.8) | +65.9 ps (TT +131.4, FF +164.4) | sign-off |
| Hold slack, func, FF / SS, 8 ps uncertainty | >= 0 | +7.3 / +25.0 ps | the same | sign-off |
| Scan shift (100 MHz), setup / hold | >= 0 | +402.6 / +7.3 ps | the same | sign-off |
| Port budgets: stream 310, parameters 275, latents 345 ps, ring 8 ns | in the SDC | met | met | sign-off |
| SRAM paths at SS (est.): CDF address, stream address, stall, read data | >= 0 | +4.2, +37.0, +48.8, +118.0 ps | +68.9, +101.7, +113.5, +182.6 ps | own |
| Least hold at an SRAM input, FF (est.) | >= 6 ps (plan) | +17.2 ps | the same | own |
| Power, workload run, TT (est.) | <= 48.5 / 44.7 mW | 47.68 mW (SRAMs 35.43, clock 5.93) | 43.95 mW | sign-off |
| Idle power, TT (est.) | <= 7.53 mW | 7.43 mW | not measured | own |
| Clock insertion from the corner pin, SS | <= 380 ps | 263.9 to 292.6 ps, 309.6 ps at the latest SRAM clock pin | the same | own |
| Clock skew at SS | <= 60 ps | 28.7 ps, 48.6 ps with the SRAM clock pins | the same | own |
| Clock-pin slew at TT | <= 60 ps | 43.4 ps | the same | sign-off |
| SLVT share | <= 28% | 18.2% | the same | own |
| Static IR drop per rail (est.) | <= 3% | 0.80% | 0.72% | sign-off |
| Die | <= 35,500 um2, 2:1 | 35,007 um2, 69.8% at the start | the same | sign-off, own |
| Pins | release 2.0's ports, places and order | unchanged | the same | sign-off `frozen` |
| Scan | 20 chains | 20 chains, 12,774 scan flops, each shifted in simulation | the same | own |
| Spare cells | 1 to 2% of the cells | 1,049 (1.94%) in 123 islands, within the plan's reach | the same | own |
| Stall, worst of its 280 sinks | >= 0 | +43.8 ps at SS, +286.0 ps at FF | +108.5 ps at SS | own |
| Sustained throughput within a frame (first to last latent) | 8 latents per cycle | 8.00 | 8.00 | bench `workload` |
| Size | 42,155 cells planned | 41,299 synthesized, 54,198 placed | the same | sign-off |

The power uses the activity of the bench's `workload` run at each clock and leaves out glitches and
the decaps' leakage.

## Status

Release 2.1 is signed off. Both release runs ended in SIGNOFF PASS with `signoff/pending` empty,
and the project's own checks pass on its layout at both clocks. Releases 2.0 and 1.5 stay signed
off as released (*rANS latent decoder: release notes*).

Open items and estimates, each given in full in the release notes, section *Open and estimated
items*:

- **Thin setup margin.** Release 2.1 meets setup at 1.6 GHz by 1.3 ps, on `latent_ready` paths into the latent packer, after an ECO stage that rebuilt the head gate's enable (-9.1 ps before it).
- **Both resets.** A write or commit answered 0x01 can still be lost when a ring reset and a core reset meet, and the ring reset must be asserted four ring periods before the core reset is released. Neither case is tested.
- **Hand-off views of release 2.1** are incomplete: the Liberty check stops the 1.6 GHz set (ring outputs read up to 1.13 ps more hold slack in the model than flat, limit 1.0 ps, as the ring clock's root buffer sits 68 um from its pin), and the 1.45 GHz set was not written.
- **Release 1.5** keeps the loss of a write or commit answered in the first two ring cycles of a core reset, and the RTL checks that fire in scan shift (simulation only).
- **Starting utilization** of releases 2.0 and 2.1 is 70%, not the specification's 62%, by the derivative's own limits.
- **Hold repair overshoot.** The router's hold repair still adds whole buffers for a few picoseconds (release 2.1: 4,236 hold buffers, 1,051 on input ports; release 2.0: 3,306 and 877).
- **Kept register** of the flow lies 7.5 ps (SS) from the sign-off's in release 2.1, so the flow reads input ports a few picoseconds too well.
- **DRC windows.** DRC runs on sampled windows. On release 2.1 the release run's draw and 25 further draws (`make compact-2.1-drc-draws`, release 2.0's seeds) checked 372 of the 378 windows with no judged marker; 6 were not reached (4 wholly over SRAMs). Over an SRAM the check sees the wires, not the SRAM's layout.
- **SRAM timing** is an estimate, scaled from the kit's cells, with the SRAM's output transition left at its typical value.
- **SRAM layout** is not in the kit, so the GDS holds empty cells and DRC and LVS see black boxes.
- **Releases 1.0 to 1.4** miss setup at SS on the CDF SRAM address under the scaled SRAM timing.
- **Gate enable mutant.** A mutant that opens an SRAM clock gate too often changes no output, and only the directed top `sram_clock_tb` catches it.
- **Two surviving mutants** end undecided in the sign-off's proofs and are proved equal at the lane's outputs by `make mutant-proofs`.
- **Liberty views** read up to 9.5 ps too much hold slack at long input nets, which the hand-off pads.
- **Metal-only fix** through the spares is planned but untried.
- **Metal fill** is not inserted, and the clock trunk has double spacing, not double width.

## Building and testing

The test command, which continuous integration runs, is `make ci`.

| Command | What it does |
| --- | --- |
| `make ci` | the sign-off's bench, coverage and mutants on release 1.0's and release 2.1's RTL, then the flows of releases 2.1 and 2.0 with their gates and equivalence proofs |
| `make compact-2.1` | release 2.1 to GDS, from its own synthesis |
| `make compact-2.1-signoff`, `make compact-2.1-1450-signoff` | release 2.1's whole sign-off at each clock, with its project checks |
| `make handoff-1600-compact21`, `make handoff-1450-compact21` | release 2.1's hand-off sets (the Liberty check fails, see *Status*) |
| `make compact-2.1-bench-2.0` | release 2.1's bench on release 2.0's RTL, where the runs of the new tests must fail |
| `make grade-1600-sram-corners` | release 1.5 to GDS, after releases 1.0 and 1.1 |
| `make signoff` | all eight releases rebuilt from a clean checkout and signed off, each held to its released DEF |

Releases 1.0 to 1.5 and the release 1.1 ECO stage left CI at commit 7a67c32, as release 2.1 needs
none of their layouts. CI last ran them at b0acd65 (passed, 22 min 39 s), and `make signoff` still
builds and signs them off. CI passed in a fresh clone of 5df28a6 in 14 min 20 s with an empty
HOME, alone on the machine. `make signoff` last ran whole from a clean checkout of e6d7887, before release 2.1 joined
it; a run on 6cfe638 was stopped after releases 1.0 and 1.1 passed, as it could not end in time. The release runs were `signoff run signoff/rans_decoder_1600_compact21.toml
--release` and the same command on `rans_decoder_1450_compact21.toml`. The integration notes list
every make target.

## Tools

The project needs the sign-off command `signoff`, and only its SIGNOFF PASS counts as signed off.
Synthesis, the router, the simulator and equivalence checking are in-house tools. Everything that
names them stands in [`tools/`](tools/), whose `README.rst` gives their versions and steps. The open
tools are OpenROAD with KLayout (pictures and the GDS merge) and its timer `sta` (the idle power),
Verilator, Python 3 with NumPy, `patch` and the z3 solver. The mutant proofs need Yosys with
read_slang, sby and Yices, and the decap leakage and capacitance need ngspice with the OSDI model of
the kit. The ASAP7 platform is taken from the installed flow (`$FLOW_HOME/platforms/asap7`). CI
(`.ci/run`) installs make, patch, python3, python3-numpy, python3-docutils and z3 where they are
missing.

## Documents

- [*rANS latent decoder: block plan*](doc/plan.rst)
- [*rANS latent decoder: ports and registers*](doc/interface.rst)
- [*rANS latent decoder: integration notes*](doc/integration.rst)
- [*rANS latent decoder: release notes*](doc/release-notes.rst)
- [*rANS latent decoder: review findings*](doc/design_review.rst)
- [*Runs*](runs/README.rst) and the run records
