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
| outline of the specification | 1.6 | c26103b | 281.34 x 140.67 um, 2:1, 62% | 1.6 GHz or 1.45 GHz |

Releases 2.1 and 1.6 have the same RTL. Release 2.1 replaces release 2.0 in the compact slot, and
release 1.6 replaces release 1.5 in the outline of the specification, each with the outline, ports
and pins of the release it replaces. Both mend the loss of ring writes at a core reset and the RTL
checks in scan shift that releases 2.0 and 1.5 keep. Release 2.1 departs from the specification in
its starting utilization alone, as its locked limits state.

## Targets and results

Every sign-off figure comes from the release runs of release 2.1 on commit 6cfe638 and of release
1.6 on commit c26103b, one at each clock (*Sign-off runs*). Figures marked *own* come from `make
compact-2.1-own-checks` and `make grade-1600-handshake-own-checks` on the same layouts (*Release
2.1 runs*, *Release 1.6 runs*). The SRAMs are black boxes with typical views only, timed at SS and
FF by derates scaled from the kit's cells, so every slack through an SRAM, the power and the IR
drop are estimates (est.).

| Target | Limit | 2.1, 1.6 GHz | 2.1, 1.45 GHz | 1.6, 1.6 GHz | 1.6, 1.45 GHz | Source |
| --- | --- | --- | --- | --- | --- | --- |
| Setup slack, func, SS, 5% OCV, 20 ps uncertainty | >= 0 | +1.3 ps (TT +66.7, FF +99.8) | +65.9 ps | +6.9 ps (TT +73.3, FF +105.6) | +71.6 ps | sign-off |
| Hold slack, func, FF / SS, 8 ps uncertainty | >= 0 | +7.3 / +25.0 ps | the same | +5.2 / +13.8 ps | the same | sign-off |
| Scan shift (100 MHz), setup / hold | >= 0 | +402.6 / +7.3 ps | the same | +400.9 / +5.2 ps | the same | sign-off |
| Port budgets: stream 310, parameters 275, latents 345 ps, ring 8 ns | in the SDC | met | met | met | met | sign-off |
| SRAM paths at SS (est.): CDF address, stream address, stall, read data | >= 0 | +4.2, +37.0, +48.8, +118.0 ps | +68.9, +101.7, +113.5, +182.6 ps | +6.0, +29.5, +28.0, +110.3 ps | +70.6, +94.2, +92.7, +174.9 ps | own |
| Least hold at an SRAM input, FF (est.) | >= 6 ps (plan) | +17.2 ps | the same | +16.4 ps | the same | own |
| Power, workload run, TT (est.) | 2.1: <= 48.5 / 44.7 mW, 1.6: <= 49.6 mW at 1.6 GHz | 47.68 mW | 43.95 mW | 47.24 mW | 43.54 mW | sign-off |
| Idle power, TT (est.) | <= 7.53 mW | 7.43 mW | not measured | 7.12 mW | not measured | own |
| Clock insertion from the corner pin, SS | <= 380 ps | 263.9 to 292.6 ps (SRAMs 309.6) | the same | 251.0 to 289.4 ps (SRAMs 292.7) | the same | own |
| Clock skew at SS, registers (with SRAMs) | <= 60 ps | 28.7 (48.6) ps | the same | 38.3 (41.6) ps | the same | own |
| Clock-pin slew at TT | <= 60 ps | 43.4 ps | the same | 39.0 ps | the same | sign-off |
| SLVT share | <= 28% | 18.2% | the same | 18.2% | the same | own |
| Static IR drop per rail (est.) | <= 3% | 0.80% | 0.72% | 0.91% | 0.83% | sign-off |
| Die | 2.1: <= 35,500 um2, 1.6: 281.34 x 140.67 um | 35,007 um2, 69.8% at the start | the same | 39,576 um2, 61.5% at the start | the same | sign-off, own |
| Pins | the replaced release's ports, places and order | unchanged | the same | unchanged | the same | sign-off `frozen` |
| Scan | 20 chains | 12,774 scan flops, each shifted in simulation | the same | 12,776 scan flops, each shifted | the same | own |
| Spare cells | 1 to 2% of the cells | 1,049 (1.94%), 123 islands | the same | 1,033 (1.95%), 127 islands | the same | own |
| Stall, worst of its 280 sinks, SS / FF | >= 0 | +43.8 / +286.0 ps | +108.5 ps at SS | +30.3 / +277.5 ps | +95.0 ps at SS | own |
| Throughput within a frame (first to last latent) | 8 latents per cycle | 8.00 | 8.00 | 8.00 | 8.00 | bench `workload` |
| Size | 42,155 cells planned | 41,299 synthesized, 54,198 placed | the same | 41,295 synthesized, 52,949 placed | the same | sign-off |

The power uses the activity of the bench's `workload` run at each clock and leaves out glitches and
the decaps' leakage.

## Status

Releases 2.1 and 1.6 are signed off. The release runs of each ended in SIGNOFF PASS at both clocks
with `signoff/pending` empty, and the project's own checks pass on both layouts at both clocks.
Releases 2.0 and 1.5 stay signed off as released, with the ring's loss at a core reset that the
newer releases mend (*rANS latent decoder: release notes*).

Open items and estimates, each given in full in the release notes, section *Open and estimated
items*:

- **Thin setup margins.** At 1.6 GHz release 2.1 meets setup by 1.3 ps, on `latent_ready` paths into the latent packer after an ECO stage of its own. Release 1.6 meets it by 6.9 ps on a CDF SRAM address, and its `latent_ready` paths keep +5 to +10 ps through a synthesis budget and an enable split that only it has.
- **Both resets.** A write or commit answered 0x01 can still be lost when a ring reset and a core reset meet, and the ring reset must be asserted four ring periods before the core reset is released. Neither case is tested.
- **Hand-off views of release 2.1** are incomplete: the Liberty check stops the 1.6 GHz set (ring outputs read up to 1.13 ps more hold slack in the model than flat, limit 1.0 ps, as the ring clock's root buffer sits 68 um from its pin), and the 1.45 GHz set was not written.
- **Starting utilization** of releases 2.0 and 2.1 is 70%, not the specification's 62%, by the derivative's own limits.
- **Hold repair overshoot.** The router's hold repair still adds whole buffers for a few picoseconds (release 2.1: 4,236 hold buffers, 1,051 on input ports; release 1.6: 3,102 and 496).
- **Kept register** of the flow lies 7.5 ps (SS) from the sign-off's in release 2.1, so the flow reads input ports a few picoseconds too well.
- **DRC windows.** DRC runs on sampled windows. With further draws, 372 of release 2.1's 378 windows (6 not reached, 4 wholly over SRAMs) and 425 of release 1.6's 435 (10 not reached, 2 over SRAMs) were checked with no judged marker. Over an SRAM the check sees the wires, not the SRAM's layout.
- **SRAMs.** Their timing is an estimate, scaled from the kit's cells with the output transition left at its typical value, and their layout is not in the kit, so the GDS holds empty cells and DRC and LVS see black boxes.
- **Releases 1.0 to 1.4** miss setup at SS on the CDF SRAM address under the scaled SRAM timing.
- **Mutants.** One that opens an SRAM clock gate too often changes no output, and only the directed top `sram_clock_tb` catches it. Two survivors end undecided in the sign-off's proofs and are proved equal at the lane's outputs by `make mutant-proofs`.
- **Liberty views** read up to 9.5 ps too much hold slack at long input nets, which the hand-off pads.
- **Metal.** A metal-only fix through the spares is planned but untried, metal fill is not inserted, and the clock trunk has double spacing, not double width.

## Building and testing

The test command, which continuous integration runs, is `make ci`.

| Command | What it does |
| --- | --- |
| `make ci` | the sign-off's bench, coverage and mutants on release 1.0's and release 2.1's RTL, the check that release 1.6's RTL is release 2.1's, then the flows of releases 2.1 and 1.6 with their gates and equivalence proofs |
| `make compact-2.1`, `make grade-1600-handshake` | release 2.1 or release 1.6 to GDS, from its own synthesis |
| `make compact-2.1-signoff`, `make compact-2.1-1450-signoff` | release 2.1's whole sign-off at each clock, with its project checks |
| `make grade-1600-handshake-signoff`, `make grade-1450-handshake-signoff` | release 1.6's whole sign-off at each clock, with its project checks |
| `make handoff-1600-compact21`, `make handoff-1450-compact21` | release 2.1's hand-off sets (the Liberty check fails, see *Status*) |
| `make handoff-1600-handshake`, `make handoff-1450-handshake` | release 1.6's hand-off sets |
| `make compact-2.1-bench-2.0`, `make grade-1600-handshake-bench-1.5` | the bench of release 2.1 or 1.6 on the RTL it replaces, where the runs of the new tests must fail |
| `make grade-1600-sram-corners` | release 1.5 to GDS, after releases 1.0 and 1.1 |
| `make signoff` | all nine releases rebuilt from a clean checkout and signed off, each held to its released DEF |

Releases 1.0 to 1.5 and the release 1.1 ECO left CI at commit 7a67c32, and release 2.0 at 4a4957e,
as neither release to take needs their layouts. Their scripts and patches stay in the tree, among
them the ECO's `eco/eco.mk`, `flow/functional_eco.tcl` and `scripts/eco_cones.py`. CI last ran
them at b0acd65 (releases 1.0 to 1.5 and the ECO) and bec7053 (release 2.0), and `make signoff`
still builds and signs them off. CI passed in a fresh clone of 9289cd6 in 17 min 53 s with an
empty HOME, while other runs shared the machine, and rebuilt both released DEFs byte for byte.
`make signoff` last ran whole from a clean checkout of e6d7887, before releases 2.1 and 1.6
joined it; on commit 578a1c9 the checks of releases 1.0 to 2.0 rebuilt their DEFs byte for byte,
and in a fresh clone of aa0af9d release 1.6's targets signed it off at both clocks from nothing. The release runs were `signoff run
signoff/rans_decoder_NNNN_compact21.toml --release` and `signoff run
signoff/rans_decoder_NNNN_handshake.toml --release`, with NNNN 1600 and 1450. The integration notes
list every make target.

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
