# Ittiri-RANS rANS latent decoder

`rans_decoder` is the eight-lane interleaved rANS latent decoder of the learned-image-codec
accelerator, hardened on ASAP7 as one flat level of standard cells and ten SRAM macros. The
hyperprior decoder sends one class and mean per lane and cycle. The block decodes a compressed
stream of sixteen-bit words with ten rANS states per lane and returns eight int8 latents per cycle.
The ten SRAMs are eight CDF SRAMs, one for each lane, and two stream buffers. The chip carries four
blocks, one for each codec pipeline, on one byte-wide configuration ring.

![Routed layout of release 1.5](doc/layout_1600_sram_corners.png)

*Release 1.5 (281.34 x 140.67 um), drawn by `make GRADE=1600 SPARES=1 POWER=1 SRAM_CORNERS=1 image`
from its routed DEF. The CDF SRAMs are flush with the north and south edges, the stream buffers
stand in the hub column, and the clock tree is routed from the south-west corner pin. Supply mesh,
signal wires, fill and decaps are not drawn.*

## Targets and results

Every sign-off figure below comes from release 1.5's release runs on commit 8fd4fc0, one at each
clock (*Sign-off runs*, *Release 1.5*). Figures marked *own* come from `make
grade-1600-sram-corners-own-checks` and `make idle-power-1.5` on the same layout (*Release 1.5
runs*). The SRAMs are black boxes with typical views only, timed at SS and FF by derates scaled from
the kit's flops and buffers, so every slack through an SRAM, the power and the IR drop are estimates
(est.).

| Target | Limit | 1.6 GHz | 1.45 GHz | Source |
| --- | --- | --- | --- | --- |
| Clock at SS, 0.63 V, 100 C | 625 ps / 689.65 ps | met | met | sign-off |
| Setup slack, func, SS, 5% OCV, 20 ps uncertainty | >= 0 | +3.7 ps (TT +70.3, FF +104.8) | +68.3 ps (TT +135.0, FF +169.4) | sign-off |
| Hold slack, func, FF / SS, 8 ps uncertainty | >= 0 | +8.5 / +21.4 ps | the same | sign-off |
| Scan shift (100 MHz), setup / hold | >= 0 | +399.9 / +8.5 ps | the same | sign-off |
| Input delay (stream, parameters), output delay (latents), ring ports | 310, 275 and 345 ps, ring 8 ns of 20 ns | in the SDC, met | the same | sign-off |
| SRAM paths at SS (est.): CDF address, stream address, stall to the SRAM pins, read data | >= 0 | +20.1, +39.7, +24.7, +104.0 ps | +84.7, +104.3, +89.3, +168.7 ps | own `make sram-paths` |
| Least hold at an SRAM input, FF (est.) | >= 6 ps (plan) | +18.7 ps | the same | own `make sram-paths` |
| Power, workload run, func, TT (est.) | <= 49.6 mW at 1.6 GHz (release goal) | 47.55 mW: SRAMs 35.42 (the specification's assumed SRAM power 30.9 of it), clock 5.61, registers 3.56, logic 2.96, leakage 1.48 | 43.82 mW: SRAMs 32.49, clock 5.14 | sign-off |
| Idle power, held for lack of parameters, TT, assumed SRAM power left out (est.) | <= 7.53 mW | 7.15 mW (release 1.4: 7.17) | not measured | own idle-power check |
| Clock insertion delay from the corner pin | <= 380 ps | 252.7 to 287.6 ps at the registers, 303.0 ps at the latest SRAM clock pin, at SS (FF 163.9 to 198.7) | the same | own clock report |
| Clock skew at SS | <= 60 ps | 34.9 ps over the registers, 50.3 ps with the SRAM clock pins | the same | own clock report |
| Clock-pin slew at TT | <= 60 ps | 39.2 ps | the same | sign-off |
| SLVT share | <= 28% of cells | 22.7% (spares counted) | the same | own Vt report |
| Static IR drop per rail (est.) | <= 3% | 0.68% (4.7 mV) on the worst rail (release 1.4: 1.38%) | 0.62% | sign-off |
| Utilization | outline of release 1.4 | 63.5% placed (own floorplan check), 65.1% final (sign-off) | the same | own, sign-off |
| Die | release 1.4's, <= 39,580 um2 | 281.34 x 140.67 um, 39,576 um2, pins and pin order as release 1.4 | the same | sign-off `frozen` |
| Scan | 20 chains | 20 chains, 12,776 scan flops, each shifted in simulation with every SRAM gate open and no CDF SRAM write | the same | own scan check |
| Spare cells | 1 to 2% of the cells, the plan's mix and reach | 1,026 (1.91%) in 128 islands, every kind within 30.3 um of any logic cell (plan 33), the five common kinds within 14.9 um (plan 19) | the same | own spare-cell report |
| Sustained throughput | 8 latents per cycle | 8.00 | 8.00 | bench `workload` |
| Stall, worst of its 280 sinks (SRAM gates and address pins among them) | >= 0 | +22.0 ps at SS, +284.7 ps at FF | +86.7 ps at SS | own stall report |
| Size | 42,155 cells planned, as corrected at the first synthesis (the specification's estimate about 80,000 placed, the limits' ceiling 85,000) | 41,303 synthesized, 53,786 placed | the same | sign-off |

The power figures use the activity of the bench's `workload` run at each clock and leave out
glitches and the decaps' leakage. Most of that run is the table load over the ring, during which the
lanes are idle.

## Status

Release 1.5 is signed off. Both release runs ended in SIGNOFF PASS with `signoff/pending` empty,
every target of the specification and the release's power goal are met, and the project's own checks
pass on its layout at both clocks. Take release 1.5 (commit 8fd4fc0) at 1.6 GHz and at 1.45 GHz.

Open items and estimates, each given in full in *rANS latent decoder: release notes*, section *Open
and estimated items*:

- **SRAM timing** is an estimate, scaled from the kit's cells, with the SRAM's output transition left at its typical value.
- **Earlier releases** (1.0 to 1.4) miss setup at SS on the CDF SRAM address under the scaled SRAM timing.
- **DRC windows.** DRC runs on sampled windows. On release 1.5 the release run's draw and 35 further draws (`make grade-1600-sram-corners-drc-draws`), chosen before the draws, checked all 435 windows with no judged marker, the 42 over SRAMs among them, where the check sees the wires but not the SRAM's own layout (*Release 1.5 runs*). On releases 1.0 and 1.1, 73 windows were never checked, and on release 1.3 eight outside the SRAMs (*Release 1.3 runs*).
- **Input ports' hold buffers.** Release 1.5's worst setup at 1.6 GHz (+3.7 ps) runs through hold buffers on the parameter ports that the router stage added, reading their hold about 10 ps tighter than the sign-off does and overshooting by whole buffers. They leave +34.7 ps of hold at FF, and the plan gives the next layout's fix (*Hold at the input ports*).
- **SRAM layout** is not in the kit, so the GDS holds empty cells and DRC and LVS see black boxes.
- **Gate enable mutant.** A mutant that opens an SRAM clock gate too often changes no output, and only the directed top `sram_clock_tb`, not a sign-off bench, catches it.
- **Two surviving mutants** end undecided in the sign-off's proofs and are proved equal at the lane's outputs by `make mutant-proofs`.
- **Liberty views** as written read up to 9.5 ps too much hold slack at long input nets, so the hand-off pads them. The chip must apply the block's derates and time the SRAMs a corner at a time.
- **Hand-off SDC read-back** allows 0.1 ps, because the router's timer reads release 1.5's worst hold path at SS 0.052 ps above the sign-off.
- **Metal-only fix** through the spares is planned but untried, with no fix stage yet.
- **Decap capacitance** (36.6 pF) was measured on release 1.1 only and is likely low by up to 1.9 times.
- **Ring reset.** A write or commit answered 0x01 can be lost to a reset within its handshake.
- **Clock trunk** uses double spacing, because ASAP7's M6 and M7 do not allow double width.
- **Metal fill** is not inserted.
- **Joint reset** from a random start at time 0 runs in the four-state simulator only.

## Building and testing

The test command, which continuous integration runs, is `make ci`.

| Command | What it does |
| --- | --- |
| `make ci` | the sign-off's function checks, then the flows of releases 1.0, 1.1 and 1.5 with their gates and equivalence proofs |
| `make grade-1600-sram-corners` | release 1.5 to GDS, after releases 1.0 and 1.1, which give the pins |
| `make GRADE=1600 SPARES=1 POWER=1 SRAM_CORNERS=1` | release 1.5's GDS and views once release 1.1 is built (add a target for one stage or check) |
| `make grade-1600-sram-corners-signoff` | release 1.5's whole sign-off at 1.6 GHz, and its project checks at both clocks |
| `make grade-1450-sram-corners-signoff` | release 1.5's whole sign-off at 1.45 GHz |
| `make handoff-1600-sram-corners` | release 1.5's hand-off set at 1.6 GHz |
| `make handoff-1450-sram-corners` | the 1.6 GHz set, then the 1.45 GHz set |
| `make signoff` | all six releases rebuilt from a clean checkout and signed off (release 1.5 at both clocks), each held to its released DEF |

The release runs were `signoff run signoff/rans_decoder_1600_sram_corners.toml --release` and the
same command on `rans_decoder_1450_sram_corners.toml`. The integration notes list every make target,
and the release notes give the figures and the build of each earlier release.

## Tools

The project needs the sign-off command `signoff`, and only its SIGNOFF PASS counts as signed off.
Synthesis, the router, the simulator and equivalence checking are in-house tools. Everything that
names them stands in [`tools/`](tools/), whose `README.rst` gives their versions and steps. The open
tools are OpenROAD with KLayout (pictures and the GDS merge) and its timer `sta` (the idle power),
Verilator, Python 3 with NumPy, `patch` and the z3 solver (the ECO's cone comparison). The mutant
proofs need Yosys with read_slang, sby and Yices, and the decap leakage and capacitance need ngspice
with the OSDI model of the kit. The ASAP7 platform is taken from the installed flow
(`$FLOW_HOME/platforms/asap7`). CI (`.ci/run`) installs make, patch, python3, python3-numpy,
python3-docutils and z3 where they are missing.

## Documents

- [*rANS latent decoder: block plan*](doc/plan.rst)
- [*rANS latent decoder: ports and registers*](doc/interface.rst)
- [*rANS latent decoder: integration notes*](doc/integration.rst)
- [*rANS latent decoder: release notes*](doc/release-notes.rst)
- [*rANS latent decoder: review findings*](doc/design_review.rst)
- [*Runs*](runs/README.rst) and the run records
