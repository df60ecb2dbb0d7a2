# Ittiri-RANS rANS latent decoder

`rans_decoder` is the eight-lane interleaved rANS latent decoder of the learned-image-codec
accelerator, hardened on ASAP7 as one flat level of standard cells and ten SRAM macros. The
hyperprior decoder sends one class and mean per lane and cycle. The block decodes a compressed
stream of sixteen-bit words with ten rANS states per lane and returns eight int8 latents per cycle.
The ten SRAMs are eight CDF SRAMs, one for each lane, and two stream buffers. The chip carries four
blocks, one for each codec pipeline, on one byte-wide configuration ring.

![Routed layout of release 2.0](doc/layout_compact.png)

*Release 2.0 (264.60 x 132.30 um), drawn by `make GRADE=1600 SPARES=1 POWER=1 SRAM_CORNERS=1
COMPACT=1 image` from its routed DEF. The CDF SRAMs are flush with the north and south edges, the
stream buffers stand in the hub column, and the clock tree is routed from the south-west corner pin.
Supply mesh, signal wires, fill and decaps are not drawn.*

## Which release to take

| Slot | Release | Commit | Outline | Clock |
| --- | --- | --- | --- | --- |
| compact slot | 2.0 | d03f3d0 | 264.60 x 132.30 um, 2:1, 70% starting utilization | 1.6 GHz or 1.45 GHz |
| outline of the specification | 1.5 | 8fd4fc0 | 281.34 x 140.67 um, 2:1, 62% | 1.6 GHz or 1.45 GHz |

Both have the same RTL, netlist, ports, pin sides and pin order. Release 2.0 departs from the
specification in its starting utilization alone, as its locked limits state.

## Targets and results of release 2.0

Every sign-off figure comes from release 2.0's release runs on commit d03f3d0, one at each clock
(*Sign-off runs*, *Release 2.0*). Figures marked *own* come from `make compact-own-checks` on the
same layout (*Release 2.0 runs*). The SRAMs are black boxes with typical views only, timed at SS and
FF by derates scaled from the kit's cells, so every slack through an SRAM, the power and the IR
drop are estimates (est.).

| Target | Limit | 1.6 GHz | 1.45 GHz | Source |
| --- | --- | --- | --- | --- |
| Setup slack, func, SS, 5% OCV, 20 ps uncertainty | >= 0 | +9.5 ps (TT +75.3, FF +105.3) | +74.2 ps (TT +139.9, FF +170.0) | sign-off |
| Hold slack, func, FF / SS, 8 ps uncertainty | >= 0 | +8.3 / +23.2 ps | the same | sign-off |
| Scan shift (100 MHz), setup / hold | >= 0 | +430.1 / +8.3 ps | the same | sign-off |
| Port budgets: stream 310, parameters 275, latents 345 ps, ring 8 ns | in the SDC | met | met | sign-off |
| SRAM paths at SS (est.): CDF address, stream address, stall, read data | >= 0 | +21.9, +38.4, +68.8, +109.1 ps | +86.5, +103.1, +133.4, +173.7 ps | own |
| Least hold at an SRAM input, FF (est.) | >= 6 ps (plan) | +14.9 ps | the same | own |
| Power, workload run, TT (est.) | <= 48.5 / 44.7 mW | 47.54 mW (SRAMs 35.43, clock 5.85) | 43.82 mW | sign-off |
| Idle power, TT (est.) | <= 7.53 mW | 7.37 mW | not measured | own |
| Clock insertion from the corner pin, SS | <= 380 ps | 252.5 to 281.9 ps, 295.4 ps at the latest SRAM clock pin | the same | own |
| Clock skew at SS | <= 60 ps | 29.4 ps, 42.9 ps with the SRAM clock pins | the same | own |
| Clock-pin slew at TT | <= 60 ps | 44.2 ps | the same | sign-off |
| SLVT share | <= 28% | 20.8% | the same | own |
| Static IR drop per rail (est.) | <= 3% | 0.78% | 0.71% | sign-off |
| Die | <= 35,500 um2, 2:1 | 35,007 um2, 69.8% at the start, 73.6% placed | the same | sign-off, own |
| Pins | release 1.5's ports, edges and order | unchanged | the same | sign-off `frozen` |
| Scan | 20 chains | 20 chains, 12,774 scan flops, each shifted in simulation | the same | own |
| Spare cells | 1 to 2% of the cells | 1,044 (1.96%) in 122 islands, within the plan's reach | the same | own |
| Stall, worst of its 280 sinks | >= 0 | +45.7 ps at SS, +291.9 ps at FF | +110.3 ps at SS | own |
| Sustained throughput within a frame (first to last latent) | 8 latents per cycle | 8.00 | 8.00 | bench `workload` |
| Size | 42,155 cells planned | 41,303 synthesized, 53,285 placed | the same | sign-off |

The power uses the activity of the bench's `workload` run at each clock and leaves out glitches and
the decaps' leakage.

## Status

Release 2.0 is signed off. Both release runs ended in SIGNOFF PASS with `signoff/pending` empty,
and the project's own checks pass on its layout at both clocks. Release 1.5 stays signed off for
the specification's outline (*rANS latent decoder: release notes*).

Open items and estimates, each given in full in the release notes, section *Open and estimated
items*:

- **Starting utilization** of release 2.0 is 70%, not the specification's 62%, by the derivative's own limits.
- **Hold repair overshoot.** Release 2.0 keeps the port budgets' register, but the router's hold repair still adds whole buffers for a few picoseconds (3,306 hold buffers, 877 on input ports).
- **Kept register** of the flow lies 3.9 ps (SS) and 2.4 ps (FF) from the sign-off's, which the flow's margins cover.
- **DRC windows.** DRC runs on sampled windows. On release 2.0 the release run's draw and 25 further draws (`make compact-drc-draws`), chosen before the draws, checked all 378 windows with no judged marker, the 80 over SRAMs among them, where the check sees the wires but not the SRAM's own layout.
- **SRAM timing** is an estimate, scaled from the kit's cells, with the SRAM's output transition left at its typical value.
- **SRAM layout** is not in the kit, so the GDS holds empty cells and DRC and LVS see black boxes.
- **Earlier releases** (1.0 to 1.4) miss setup at SS on the CDF SRAM address under the scaled SRAM timing.
- **Gate enable mutant.** A mutant that opens an SRAM clock gate too often changes no output, and only the directed top `sram_clock_tb` catches it.
- **Two surviving mutants** end undecided in the sign-off's proofs and are proved equal at the lane's outputs by `make mutant-proofs`.
- **Liberty views** read up to 9.5 ps too much hold slack at long input nets, so the hand-off pads them.
- **Metal-only fix** through the spares is planned but untried, with no fix stage yet.
- **Decap capacitance** was measured on release 1.1 only.
- **Ring reset.** A write or commit answered 0x01 can be lost to a reset within its handshake.
- **Metal fill** is not inserted, and the clock trunk has double spacing, not double width.

## Building and testing

The test command, which continuous integration runs, is `make ci`.

| Command | What it does |
| --- | --- |
| `make ci` | the sign-off's function checks, then the flows of releases 1.0, 1.1, 1.5 and 2.0 with their gates and equivalence proofs |
| `make compact` | release 2.0 to GDS, from its own synthesis |
| `make compact-signoff`, `make compact-1450-signoff` | release 2.0's whole sign-off at each clock, with its project checks |
| `make handoff-1600-compact`, `make handoff-1450-compact` | release 2.0's hand-off sets |
| `make grade-1600-sram-corners` | release 1.5 to GDS, after releases 1.0 and 1.1 |
| `make signoff` | all seven releases rebuilt from a clean checkout and signed off, each held to its released DEF |

The release runs were `signoff run signoff/rans_decoder_1600_compact.toml --release` and the same
command on `rans_decoder_1450_compact.toml`. The integration notes list every make target.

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
