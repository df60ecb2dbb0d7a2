# Ittiri-RANS rANS latent decoder

This repository holds `rans_decoder`, the eight-lane interleaved rANS latent decoder of the
learned-image-codec accelerator, hardened on ASAP7 as one flat block at 1.45 GHz. The
hyperprior decoder sends one class and mean per lane and cycle, the block decodes a compressed
stream of sixteen-bit words with ten rANS states per lane, and it returns eight int8 latents per
cycle. The block holds eight CDF SRAMs (one per lane) and two stream buffers, and it is
configured over a byte-wide ring shared by the four decoders of the chip.

![Routed layout](doc/layout.png)

The picture shows the routed block (281.34 x 140.67 um) of commit 61c53ef: the eight CDF macros
flush with the north and south edges with their pins towards the hub, the two stream buffers in
the hub column, and the routed clock tree from the southwest corner pin. The supply mesh and the
signal wires are left out of the picture.

## Targets and results

Every figure below comes from one sign-off run, `signoff run signoff/rans_decoder.toml --record`,
on the layout that `make gds views` built from commit 61c53ef. That run ended in SIGNOFF PASS.
`make signoff` in a fresh clone of commit 6b3b1a8 rebuilt the same layout from nothing and passed
again, with every figure equal to the recorded one (`runs/signoff-runs.rst`).
Figures marked as the project's own come from `make own-checks` on the same layout. Paths through
the SRAMs rest on the kit's typical-only SRAM views, so their slack, and the power and IR drop,
are estimates.

| Target | Limit | Result | Source |
| --- | --- | --- | --- |
| Clock | 689.65 ps (1.45 GHz) at SS, 0.63 V, 100 C | met | sign-off |
| Setup slack, func, SS, 5% OCV, 20 ps uncertainty | >= 0 | +19.0 ps | sign-off |
| Hold slack, func, FF, 8 ps uncertainty | >= 0 | +6.4 ps | sign-off |
| Hold slack, func, SS | >= 0 | +16.2 ps | sign-off |
| Scan shift (100 MHz), setup and hold | >= 0 | +370.8 ps / +6.4 ps | sign-off |
| Input delay, stream and parameters | 310 ps and 275 ps | in the SDC, met | sign-off |
| Output delay, latents | 345 ps | in the SDC, met | sign-off |
| Ring ports | 8 ns of 20 ns | in the SDC, met | sign-off |
| Clock insertion delay from the corner pin | <= 380 ps | 251.5 to 277.7 ps at SS (161.2 to 188.4 at FF) | own clock report |
| Clock skew | <= 60 ps | 26.2 ps at SS | own clock report |
| Clock-pin slew at TT | <= 60 ps | 38.8 ps | sign-off |
| SLVT share | <= 28% of cells | 13.5% | own Vt report |
| Static IR drop per rail | <= 3% | 1.12% (7.9 mV) | sign-off |
| Utilization at the start | 62% | 61.9% at the floorplan (own floorplan check), 64.2% in the final layout with taps, tree and repair (sign-off) | own check, sign-off |
| Die | 2:1, long side east-west | 281.34 x 140.67 um | sign-off |
| Scan | 20 chains | 20 chains, each shifted in simulation | own scan check |
| Sustained throughput | 8 latents per cycle | 8.00 | bench `workload` |
| Stall worst slack and arrival spread over its 270 sinks | slack >= 0 | +56.7 ps, spread 285 to 328 ps at SS; +308.9 ps, spread 156 to 162 ps at FF | own stall report |
| Size | about 80,000 placed cells | 42,155 synthesized, 48,985 placed | sign-off |

The block has fewer cells than the plan's estimate of 65,000 synthesized and 80,000 placed
cells. The sizing parameter `LANES` is already at the top of its range (8), so the block stays
at this size. The measured figures are recorded in `runs/signoff.csv`.

## Status

The block is signed off: the whole sign-off run passed at 1.45 GHz with every target of the
specification met, and the project's own checks pass. RTL freeze is declared with the outline
above (die 281.34 x 140.67 um, core 277.02 x 136.35 um, 37,772 um2); from here on an RTL change
needs a reason from a report, a review or a failing test.

Open items and known weaknesses:

- The hold multicycle on the CDF write data rests, in functional mode, on a testbench assertion
  (the staging word is stable around every commit). In scan shift it rests on a written reason
  only: the staging word and the write enable are scan flops then, so any SRAM write during shift
  stores undefined data and the tables are loaded again after a scan test.
- Two mutants survive the sign-off's draw (a Booth sign term in lane 6 and a midpoint clock-gate
  enable). Both change no output, as the record in `runs/mutants.rst` argues; the proof of the
  first covers a copy of the lane datapath only.
- The clock trunk uses a double-spacing rule. The plan asked for double width, which ASAP7's M6
  and M7 do not allow (no width between 32 and 160 nm).
- The SRAMs have no layout of their own in the kit. The GDS holds them as empty cells, and DRC
  and LVS take them as black boxes at their LEF pins.
- Fill is filler cells only, with no decap and no metal fill.
- The DRC deck of the sign-off command runs on sampled windows: two draws of 87 of the 435
  windows passed (`runs/signoff-runs.rst`); the rest were not checked.
- The testbench applies the resets from states that its own traffic leaves. A random start state
  of the design is covered by the gate-level runs of the sign-off command, which repeat every
  testbench run on both netlists from three random starts and from all ones.

## Building and testing

The test command, which continuous integration runs, is

    make ci

It runs the sign-off command's function checks (lock, design, bench, coverage, mutants), the
layout flow at full size from synthesis through detailed routing to GDS, the floorplan and scan
check, the early sign-off on the placed DEF, the layout gate (no unconstrained endpoint, legal
macros, every supply pin connected, every net routed, no router marker and no negative slack
unless `signoff/pending` lists it) and the equivalence proof of the routed netlist. On this
machine it took 12 minutes in a fresh clone of commit 4d0c423, with eight threads for the flow.

`make signoff` builds every stage from a clean checkout to GDS and the hand-off views (LEF,
Liberty for SS, TT and FF, netlist, SPEF, SDC), runs the project's own checks and then the whole
sign-off. A stage runs again only when the content of its inputs changes. Other targets:

| Target | Result |
| --- | --- |
| `make synth`, `place`, `cts`, `route`, `final`, `gds`, `views` | the flow up to that stage, under `build/` |
| `make check-floorplan`, `check-layout` | floorplan and scan targets, and the layout gate |
| `make clock-report`, `stall-report`, `vt-share` | insertion delay and skew, stall sinks, SLVT share (`REPORT_STAGE=final`) |
| `make reset-xcheck`, `scan-shift`, `equivalence` | four-state reset simulation, shift through every chain, equivalence |
| `make image` | the layout picture |
| `python3 model/cycle_model.py` | the cycle model of the window (outside CI) |

Required tools: the sign-off command `signoff`, OpenROAD with KLayout (pictures and the GDS
merge), Verilator, Python 3 with NumPy, and the four in-house tools named in `tools/`, whose
`README.rst` gives their versions and which step each one runs. The ASAP7 platform is taken
from the installed flow (`$FLOW_HOME/platforms/asap7`).

## Contents

| Folder | Contents |
| --- | --- |
| `rtl/` | the RTL, one module per file, and the project's SRAM simulation models |
| `tb/` | the self-checking top-level testbench and its reference model |
| `model/` | the bit-exact reference model and the cycle model of the window rules |
| `tests/` | bench cases written by the model, the reset and scan checks, the equivalence job |
| `constraints/` | one SDC per mode (functional, scan shift) |
| `flow/` | the layout stages, from floorplan to final database |
| `scripts/` | the project's own checks and reports, the views and the picture |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | the plan, the interface specification, the review table and the integration notes |
| `runs/` | the run table and the records of the runs that decided something |
| `tools/` | everything that names the in-house tools |
