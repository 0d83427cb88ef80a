# Biella-DTX

Biella-DTX is the digital quadrature-polar RF-DAC modulator of a four-chain handset transmitter, in
ASAP7. Each transmit chain has one lane (`dtx_lane`, hardened once and placed four times along the
south edge) that takes 16+16-bit baseband I/Q on AXI4-Stream, interpolates by 12 and drives its
RF-DAC with two samples per 1.47456 GHz lclk cycle (2.949 GS/s). For every sample the lane forms the
squared envelope, reads the AM-AM/AM-PM gain of the sample's sector and bin from its own two-clock
table, interpolates between bins, multiplies, and maps the result onto the two adjacent of eight LO
phases with two amplitude weights. The top (`dtx_top`) holds the four lanes, the APB registers and the
adaptation engine (captures, time alignment, loop-gain estimate, per-bin LMS and table update).

<img src="doc/images/dtx_lane.png" width="240" alt="Routed dtx_lane">

The routed lane (84.2 x 96.6 um, run route-3). The two tables stand against the west and east edges.

## Targets and results

Each figure names the run that made it and the commit of the database or sources it was measured on.
Runs are recorded in `runs/` (`runs/runs.csv` and a record per run).

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Sign-off, dtx_lane | SIGNOFF PASS | **SIGNOFF PASS** (28 checks) | signoff-dtx_lane-1, 1167afb |
| Sign-off, dtx_top | SIGNOFF PASS | pending, see below | |
| Setup, lane lclk / lclk_div2 / lclk_div4 / bbclk, func SS | >= 0 | +27.6 / +169.9 / +113.4 / +538.1 ps | route-3, 1167afb |
| Hold, lane, func and shift FF | >= 0 | +14.8 ps | route-3, 1167afb |
| RF-DAC outputs of the lane, against the lclk pin | 280 ps budget met | +63.9 ps | route-3, 1167afb |
| RF-DAC samples per 1,000 lclk cycles | 2000 | 2000 (lane bench and top bench) | bench, 1167afb |
| Last half-band to RF-DAC pins | <= 20 lclk cycles | 16 | `scripts/latency.sh`, 1167afb |
| Skew across a lane's lclk, lclk_div2, lclk_div4 flops | <= 60 ps | 11.3 ps | checks-dtx_lane-1, 1167afb |
| Insertion, lane lclk / lclk_div2 / lclk_div4 | <= 650 / 765 / 765 ps | 198.4 / 195.3 / 200.0 ps | checks-dtx_lane-1, 1167afb |
| Insertion, lane bbclk | <= 650 ps | 110.7 ps | checks-dtx_lane-1, 1167afb |
| Skew across all bbclk flops, top and lanes | <= 120 ps | pending (flat run after the top routes) | |
| Idle standard-cell power, lane | <= 15% of full load | 3.93% (estimate, typical-only RAM views) | checks-dtx_lane-1, 1167afb |
| SLVT share of cells, lane | <= 32% | 15.1% | checks-dtx_lane-1, 1167afb |
| Static IR drop, lane share | <= 0.5% | 0.26% | signoff-dtx_lane-1, 1167afb |
| Static IR drop, top share | <= 2.5% | pending | |
| Outline | about 2.4:1 | 371.0 x 153.4 um, 2.42:1 | place-2, f0ee5b5 |
| Lane utilization at the floorplan | 64% | 64% (74% after the tree and repair) | place-2, route-3 |
| Channels between lanes | <= 12 um | 10.0 um | place-2, f0ee5b5 |
| Routing layers | lane M6, top M7 | lane M6 | route-3 |
| Lane cells (first synthesis) | 70,000 estimated | 30,670 | synthesis-1, f0ee5b5 |

## Status

The lane is signed off. The top is routed and in sign-off. Open items stand in `signoff/pending` and
`tb/pending` with their figures. Figures that rest on the fakeram macros' single typical view are
estimates.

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
