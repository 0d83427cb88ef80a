# Biella-DTX

Biella-DTX is the digital quadrature-polar RF-DAC modulator of a four-chain handset transmitter, in
ASAP7. Each transmit chain has one lane (`dtx_lane`, hardened once and placed four times along the
south edge) that takes 16+16-bit baseband I/Q on AXI4-Stream, interpolates by 12 and drives its
RF-DAC with two samples per 1.47456 GHz lclk cycle (2.949 GS/s). For every sample the lane forms the
squared envelope, reads the AM-AM/AM-PM gain of the sample's sector and bin from its own two-clock
table, interpolates between bins, multiplies, and maps the result onto the two adjacent of eight LO
phases with two amplitude weights. The top (`dtx_top`) holds the four lanes, the APB registers and the
adaptation engine (captures, time alignment, loop-gain estimate, per-bin LMS and table update).

<img src="doc/images/dtx_top.png" width="480" alt="Routed dtx_top">

The routed top (371.0 x 153.4 um, run top-route-5): four lanes along the south edge, the band with the
adaptation engine and its eight RAMs along the north edge, under the M8 and M9 supply straps. The lane
alone is in `doc/images/dtx_lane.png`.

## Targets and results

Each figure names the run that made it and the commit of the database or sources it was measured on.
Runs are recorded in `runs/` (`runs/runs.csv` and a record per run).

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Sign-off, dtx_lane | SIGNOFF PASS | **SIGNOFF PASS** (28 checks) | signoff-dtx_lane-1, 1167afb |
| Sign-off, dtx_top | SIGNOFF PASS | **SIGNOFF PASS** (29 checks, levels included) | signoff-dtx_top-2, e0e5c04 |
| Setup, lane lclk / lclk_div2 / lclk_div4 / bbclk, func SS | >= 0 | +27.6 / +169.9 / +113.4 / +538.1 ps | route-3, 1167afb |
| Hold, lane, func and shift, FF | >= 0 | +14.8 ps | route-3, 1167afb |
| Setup, top, func SS (worst: dac2 outputs) | >= 0 | +30.2 ps | signoff-dtx_top-2, e0e5c04 |
| Hold, top, func and shift, FF | >= 0 | +11.3 ps | signoff-dtx_top-2, e0e5c04 |
| RF-DAC outputs, 270 ps against the lclkN pin, top | met | +30.2 ps worst over the four lanes | signoff-dtx_top-2, e0e5c04 |
| RF-DAC outputs of the lane, 280 ps against the lclk pin | met | +63.9 ps | route-3, 1167afb |
| RF-DAC samples per 1,000 lclk cycles | 2000 | 2000 (lane bench and top bench) | bench, e0e5c04 |
| Last half-band to RF-DAC pins | <= 20 lclk cycles | 16 | `scripts/latency.sh`, e0e5c04 |
| Skew across a lane's lclk, lclk_div2, lclk_div4 flops | <= 60 ps | 11.3 ps | checks-dtx_lane-1, 1167afb |
| Insertion, lane lclk / lclk_div2 / lclk_div4 | <= 650 / 765 / 765 ps | 198.4 / 195.3 / 200.0 ps | checks-dtx_lane-1, 1167afb |
| Skew across all bbclk flops, top and lanes, flat | <= 120 ps | 42.7 ps | checks-dtx_top-1, e0e5c04 |
| Insertion, bbclk, top and lanes, flat | <= 650 ps | 280.9 ps | checks-dtx_top-1, e0e5c04 |
| Flat timing across the hierarchy, both modes, SS and FF | no negative slack | setup +23.4 ps, hold +11.5 ps at FF (176 figures pass) | flat-1, 01695ba |
| Idle standard-cell power, all chains idle, against full load | <= 15% | 5.98% at the top, 3.93% for a lane alone (estimates) | checks-dtx_top-1, checks-dtx_lane-1 |
| SLVT share of cells | <= 32% | lane 15.1%, top 3.3% | checks-dtx_lane-1, checks-dtx_top-1 |
| Static IR drop, lane / top / together | <= 0.5% / 2.5% / 3.0% | 0.26% / 2.19% / 2.45% | signoff-dtx_lane-1, signoff-dtx_top-2 |
| Outline | about 2.4:1 | 371.0 x 153.4 um, 2.42:1 | top-route-5, e0e5c04 |
| Lane utilization at the floorplan | 64% | 64% (74% after the tree and repair) | place-2, route-3 |
| Channels between lanes | <= 12 um | 10.0 um | top-route-5, e0e5c04 |
| Routing layers | lane M6, top M7 | lane M6, top M7 | route-3, top-route-5 |
| Scan chains flushed | every chain | lane 16 of 16, top 72 of 72 | checks-dtx_lane-1, checks-dtx_top-1 |
| Control outputs known after reset, four states | none unknown | none, on RTL and routed netlists | checks-dtx_lane-1, checks-dtx_top-1 |
| Cells, all levels | 310,000 estimated | 140,490 (lane 30,650, top 18,142, from synthesis) | signoff-dtx_top-2 |

## Status

Both levels give SIGNOFF PASS in their whole runs (lane at 1167afb, top at e0e5c04 on that lane).
The project's own checks pass on both routed levels. Figures that rest on the fakeram macros' single typical view (paths through the RAMs,
power and drop) are estimates. `signoff/pending` is empty.

RTL freeze: the RTL is frozen at commit 755d3f7, the last RTL change, which registers the engine's
busy and fill decodes before they cross to pclk (reason: the top's crossings check, run
signoff-dtx_top-1). The die outline that the lanes' 64% utilization and the top band give is derived
in the specification, section 10.

Open points:

* Flat timing reads the flow's parasitics, not the sign-off command's fresh extraction, so its
  figures differ from sign-off's by a few ps; its first run's hold misses were all the check's own
  (`runs/flat-1.rst`).
* The mutant draw leaves 6 survivors in the lane and 5 in the top that no input of the
  specification shows at the ports (`runs/mutants-1.rst`).
* The fractional-lag estimate is biased toward whole samples, so on a full-band signal the
  adaptation error stalls near -11 dB (specification, section 12).

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's self-test, the vector check, the sign-off command's function checks (design,
bench, coverage, mutants) at both levels, the flow at full size through detailed routing at both
levels, the routed-level checks of the sign-off command, its early checks on the placed levels, the
floorplan check, equivalence of the final netlists to the RTL, and the project's own checks.

Other targets:

| Target | Does |
|---|---|
| `make final-dtx_lane`, `make abstract-dtx_lane`, `make final-dtx_top` | the flow of each level to GDS, and the lane's views for the top |
| `make signoff` | rebuilds every level to GDS and runs the sign-off command and the own checks on both |
| `make final-checks-dtx_lane`, `make final-checks-dtx_top` | the own checks on a routed level |
| `make handoff` | the hand-off views in `build/handoff/`: GDS, LEF, Liberty per corner, netlist, SPEF, DEF and both modes' SDC of each level; the top's Liberty carries the RF-DAC outputs against each lclkN pin |
| `make function-dtx_lane`, `make early-dtx_top`, ... | single groups of checks |

The project needs the installed sign-off command `signoff`, OpenROAD-flow-scripts with its ASAP7
platform (`$FLOW_HOME`), OpenROAD and OpenSTA, Verilator, KLayout, Python 3 with NumPy, and the
synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, which also says which
tool runs each step.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL: `common/` wrappers, `lane/`, `top/`, and `macros/` models of the RAMs for simulation |
| `model/` | bit-exact reference model, its self-test and the convergence check |
| `tb/`, `tests/` | the two testbenches, vectors with their generators, and benches of the own checks |
| `constraints/` | SDC of each level and mode, and the additions for flat timing |
| `flow/`, `tools/` | layout settings and scripts, and the tool bindings |
| `signoff/`, `designs/` | sign-off configuration, the specification's limits and the pending list |
| `scripts/` | the project's own checks and CI |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | run table and records |
