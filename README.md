# Biella-DTX

Biella-DTX is the digital quadrature-polar RF-DAC modulator of a four-chain handset transmitter, in
ASAP7. Each transmit chain has one lane (`dtx_lane`, hardened once and placed four times along the
south edge) that takes 16+16-bit baseband I/Q on AXI4-Stream, interpolates by 12 and drives its
RF-DAC with two samples per 1.47456 GHz lclk cycle (2.949 GS/s). For every sample the lane forms the
squared envelope, reads the AM-AM/AM-PM gain of the sample's sector and bin from its own two-clock
table, interpolates between bins, multiplies, and maps the result onto the two adjacent of eight LO
phases with two amplitude weights. The top (`dtx_top`) holds the four lanes, the APB registers and the
adaptation engine (captures, time alignment, loop-gain estimate, per-bin LMS and table update).

<img src="doc/images/dtx_top_units.png" width="600" alt="dtx_top by unit">

The routed top (371.0 x 153.4 um, run signoff-1), its cells coloured by unit: the four lanes along the
south edge in chain order, each with its two sample paths beside their tables, and the top's band
along the north edge with the capture RAMs and LMS accumulators at both ends. The lane alone is in
`doc/images/dtx_lane_units.png`, and the routed layers in `doc/images/dtx_top.png` and
`doc/images/dtx_lane.png`.

## Release 1.1 (candidate, not signed off)

Release 1.1 changes the top by a functional ECO on release 1.0's routed database and leaves the lanes
as they were. Release 1.0's fractional-lag estimate fitted a parabola to the envelope correlation,
which picked the wrong eighth of a sample on full-band signals, so the adaptation error stalled near
-11 dB. The ECO replaces it in `u_adapt.u_align` by a search of the nine eighths for the largest
squared correlation coefficient of the delayed reference with the feedback, and runs negative rows
of the fractional-delay filter backwards (specification, section 5.3). Release 1.0's RTL, model,
testbench and scripts stay as they are: the RTL, model and testbench changes are patches in
`eco/eco1/` that make applies to a copy in the build folder, and `eco/eco1.mk` takes the new unit's
cells from the synthesis of that copy onto release 1.0's routed top (`make eco1`).

The delay sweep (`make lag-sweep`, run lag-sweep-1) meets every target of the change. The table
gives the worst case of each band over true delays 20.0 to 20.9375 samples in sixteenths.

| Case | Release 1.0 | ECO |
|---|---|---|
| Full band (+-0.4 Fs0) at 20.3 samples, run 12 | -10.98 dB (d8 = 1) | -20.49 dB (d8 = 2) |
| Found d8 against the best fixed d8, full band | up to 15.9 dB worse | equal in every case |
| Found d8 against the best fixed d8, narrow band | up to 1.3 dB worse | at most 0.41 dB worse |
| Narrow band against release 1.0 | | at most 0.15 dB worse, up to 6.3 dB better |
| Adaptation run, start to done | 27,451 bbclk cycles | 124,222 bbclk cycles |

Run signoff-2 was one `make signoff THREADS=8` from a fresh clone at commit e8565e4 (2,377 s,
`runs/signoff-2.rst`). The lane passes (SIGNOFF PASS, 29 checks). The ECO'd top does not: SIGNOFF
FAIL with 26 checks passing and gatesim, equiv, rtl, clocks and record failing. Its RTL passes the
testbench (10 runs, including full- and narrow-band captures, both ends of the lag window, no signal,
and a bbclk reset and ALIGN reads during the estimate), coverage and mutants, and the frozen
comparison with release 1.0 (ports, pins, pin order, outline, placement), slack, drop, DRC and LVS
pass. The ECO moved no cell outside the unit.

Open, with figure and cause. Do not hand off the ECO'd top: release 1.0 stays the signed-off release.

* The ECO'd netlist computes part of the LMS update in `u_lms` wrongly: 55 registers differ from
  the ECO's synthesized netlist (equiv) and 48 from the RTL (rtl), and the adaptation runs of the
  testbench on the netlist write accumulator words a few units off (0x3fd7d228 for 0x3fd7d240).
  The identity ECO shows the same 55 registers, so the fault lies in how the ECO stage undoes
  release 1.0's logic repair across the unit's border, not in the change. Five attempts brought the
  count from 1,194 to 55 (`runs/eco1-2.rst`). The ECO's synthesized netlist itself is proved equal
  to the patched RTL.
* Clock slew at TT is 70.6 ps against 60 ps on 15 new flops of the unit that hang on an old clock
  leaf far from its buffer.
* The sign-off command's record check needs a row that `signoff run --record` writes.
* The ECO's testbench runs take 52 s, over the 40 s that the sign-off command asks for, because an
  adaptation run is 4.5 times longer.
* These items stand in `signoff/pending`. CI lists the project's own proof of the ECO'd top and
  release 1.0's full-band case as misses that print their figures.

The closure findings of this work: the lclk insertion of a lane in the top read 174.8 ps because the
insertion script timed the lane's lclk feed without its wire. The script is fixed, and the figure is
200.1 ps against 198.4 ps alone, with bbclk skew 16.9 ps (`runs/lclk-insertion-1.rst`). The RF-DAC
window did not rest on that figure and stands. The ECO does not change the RF-DAC view or the dacN
port slacks (`runs/handoff-eco1.rst`).

## Release 1.0

Release 1.0 is the design of commit 59b0e6f, signed off in run signoff-1: one `make signoff` from a
clean checkout with an empty build folder and THREADS=8, which took 56 minutes (3,361 s) and gave
SIGNOFF PASS at both levels with every own check passing (`runs/signoff-1.rst`). Later commits
change documents and run records only. The sign-off command's release bars (`--release`) pass at
both levels on the same databases. `make generated-docs RUN=signoff-1` then built every hand-off
view of both levels from the same checkout and loaded each in the tool that reads it (23 of 23
pass, `doc/handoff_views.rst`).

Signed off: `dtx_lane` and `dtx_top` against every limit and goal of the specification, both modes,
SS and FF, with the RF-DAC timing view (`doc/rfdac_timing.rst`), the constraints of both modes, and the
measured skew, insertion, power, drop and port slacks in the integration notes, section 11.

Open, with figure and cause:

* Full-band adaptation stalls near -11 dB, because the fractional-lag estimate is biased toward whole
  samples. A narrow-band signal converges by 15 dB. The ECO of release 1.1 fixes it in the RTL and
  model, but its layout is not yet signed off.
* Figures through the fakeram macros (paths into the RAMs, power and drop) rest on their single
  typical view and are estimates.
* Mutant survivors: 6 in the lane and 5 in the top that no input of the specification shows at the
  ports (`runs/mutants-1.rst`). Both bars are met (93.3% and 90.0%).
* The sign-off command's RTL-to-netlist comparison is not a full proof at either level: in run
  signoff-1, 1,210 of 16,796 compare points of the lane (products of the sample paths) and 56 of 12,057
  of the top (products in `u_adapt`) rest on 20,000 random cycles in 64 runs, with no difference. The
  project's own equivalence step proves the final netlist of each level equal to the RTL, with
  `scan_en` and `test_mode` at 0 and the RAMs and lanes compared at their pins (CI steps `equiv-lane`
  and `equiv-top` of the CI run at 45d1477, on the same layout as signoff-1, and a proof seen to fail
  on a changed gate, `equiv-fault`).
* Global routing of the top ends with one gcell edge one track over the derated capacity, with free
  tracks, and detailed routing has no violation (`runs/top-route-7.rst`).
* `signoff/pending` is empty, and no limit was found to misstate the requirements.

## Targets and results

The table gives release 1.0, the signed-off release. Every figure comes from run signoff-1 at commit
59b0e6f unless the last column names another run. The ECO'd top's figures are in
`runs/signoff-2.rst`.
Runs are recorded in `runs/` (`runs/runs.csv` and a record per run).

| Target | Limit | Result | Run |
|---|---|---|---|
| Sign-off, dtx_lane | SIGNOFF PASS | **SIGNOFF PASS** (29 checks) | signoff-1 |
| Sign-off, dtx_top | SIGNOFF PASS | **SIGNOFF PASS** (30 checks, levels included) | signoff-1 |
| Setup, lane, func SS | >= 0 | +27.6 ps | signoff-1 |
| Hold, lane, func and shift, FF | >= 0 | +14.8 ps | signoff-1 |
| Setup, top, func SS (worst: dac0 outputs) | >= 0 | +30.2 ps | signoff-1 |
| Hold, top, func and shift, FF | >= 0 | +9.6 ps | signoff-1 |
| RF-DAC outputs, 270 ps against the lclkN pin | met | setup +32.0 ps at SS, hold +153.8 ps at FF, flat (`doc/rfdac_timing.rst`) | signoff-1 |
| Flat timing across the hierarchy, both modes, SS and FF | no negative slack | setup +23.4 ps, hold +9.8 ps at FF | signoff-1 |
| Flat figures against sign-off's extraction | | within 3 ps where it costs slack | flat-2, e0e5c04 |
| RF-DAC samples per 1,000 lclk cycles | 2000 | 2000 (lane bench and top bench) | signoff-1 |
| Last half-band to RF-DAC pins | <= 20 lclk cycles | 16 | signoff-1 (`make checks`) |
| Skew across a lane's lclk, lclk_div2, lclk_div4 flops | <= 60 ps | 11.2 ps in the top, 11.3 ps alone | signoff-1 |
| Insertion, lclk (in the top) / lane alone lclk, lclk_div2, lclk_div4 | <= 650 / 765 ps | 200.1 (174.8 read by the unfixed script) / 198.4, 195.3, 200.0 ps | lclk-insertion-1, signoff-1 |
| Skew across all bbclk flops, top and lanes, flat | <= 120 ps | 16.9 ps (27.8 ps by the unfixed script) | lclk-insertion-1, signoff-1 |
| Insertion, bbclk, top and lanes, flat | <= 650 ps | 279.9 ps | signoff-1 |
| Idle standard-cell power against full load | <= 15% | 5.93% at the top, 3.93% for a lane alone (estimates) | signoff-1 |
| Full-load power at TT | | 191.0 mW top with lanes, 42.0 mW a lane (estimates) | signoff-1 |
| SLVT share of cells | <= 32% | lane 15.1%, top 3.2% | signoff-1 |
| Static IR drop, lane / top / together | <= 0.5% / 2.5% / 3.0% | 0.26% / 2.19% / 2.45% (estimates) | signoff-1 |
| Die area, lane / top | <= 8,150 / 57,000 um2 | 8,132 / 56,902 um2 | signoff-1 |
| Outline | about 2.4:1 | 371.0 x 153.4 um, 2.42:1 | signoff-1 |
| Lane utilization at the floorplan | 64% | 64% (74% after the tree and repair) | place-2, signoff-1 |
| Channels between lanes | <= 12 um | 10.0 um | signoff-1 |
| Routing layers | lane M6, top M7 | lane M6, top M7 | signoff-1 |
| Router and DRC deck violations | 0 | 0 at both levels | signoff-1 |
| Global-route overflow of the top | 0 edges short of tracks | 1 edge over the derated capacity, with free tracks | top-route-7c, 11de665 |
| Scan chains flushed | every chain | lane 16 of 16, top 72 of 72 | signoff-1 |
| Control outputs known after reset, four states | none unknown | none, on RTL and routed netlists | signoff-1 |
| Cells, all levels | 310,000 estimated | 140,490 after synthesis (lane 30,650 x 4, top 17,890 logic cells) | signoff-1 |
| CI from an empty build folder in a fresh clone | about 30 minutes | 27 minutes (1,617 s, 24 passed, 2 listed misses) | CI run at 4497291 |

## Status

Both levels are signed off at one commit (release 1.0 above). RTL freeze: the RTL is frozen at commit
755d3f7. The die outline that the lanes' 64% utilization and the top band give is derived in the
specification, section 10, and stands in the limits as a goal on die area.

CI starts from an empty build folder that it removes at the end. In a fresh clone at commit 4497291
it took 1,617 s with 24 steps passing and 2 listed misses (release 1.0's full-band case and the
proof of the ECO'd top). Most of it is the function checks of the lane, the top and the ECO'd top
with their mutant draws, which run beside the flow.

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
| `make signoff` | rebuilds the lane, release 1.0's top and the ECO on it, and runs the sign-off command and the own checks on the lane and the ECO'd top |
| `make eco1`, `make final-checks-eco1` | the ECO on release 1.0's routed top, and the own checks on its result |
| `make lag-sweep` | the delay sweep of release 1.0's model and the ECO's, held to the ECO's targets |
| `make final-checks-dtx_lane`, `make final-checks-dtx_top` | the own checks on a routed level |
| `make handoff` | the hand-off views in `build/handoff/`: GDS, LEF, Liberty at SS, FF and typical, netlist, SPEF, DEF and both modes' SDC of each level, and the top's RF-DAC timing view |
| `make check-views` | loads every hand-off view in the tool that reads it and writes `doc/handoff_views.rst` |
| `make generated-docs RUN=run` | the load check, RF-DAC timing, port slacks, layout and scan tables, and unit pictures, from the routed levels |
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
