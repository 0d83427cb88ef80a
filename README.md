# Biella-DTX

Biella-DTX is the digital quadrature-polar RF-DAC modulator of a four-chain handset transmitter, in
ASAP7. Each chain has one lane (`dtx_lane`, hardened once and placed four times along the south
edge) that takes 16+16-bit baseband I/Q on AXI4-Stream, interpolates by 12 and drives its RF-DAC
with two samples per lclk cycle: 2.949 GS/s at 1.47456 GHz, or 3.2 GS/s in the 1.6 GHz grade. For
every sample the lane forms the squared envelope, reads and interpolates the AM-AM/AM-PM gain of
its sector and bin, multiplies, and maps the result onto the two adjacent of eight LO phases with
two amplitude weights. The top (`dtx_top`) holds the four lanes, the APB registers and the
adaptation engine (captures, time alignment, loop-gain estimate, per-bin LMS and table update).

<img src="doc/images/dtx_top_1600_units.png" width="600" alt="dtx_top of the 1.6 GHz grade by unit">

The routed top of the 1.6 GHz grade (371.0 x 153.4 um, run signoff-8) by unit: the four lanes along
the south edge in chain order, and the top's band with its RAMs along the north edge.

## Targets and results

Release 2.1 is signed off: release 1.3 at lclk 1.47456 GHz and the 1.6 GHz grade, both levels of
each. Release 1.3's figures come from run signoff-6 at commit c2d8e2d and equal run signoff-8's.
The grade's come from run signoff-8 at commit a0e1d2e. Both runs are `make signoff` from a fresh
clone, and the Run column names another run where a figure comes from one.

| Target | Limit | Release 1.3, 678.168 ps | 1.6 GHz grade, 625 ps | Run |
|---|---|---|---|---|
| Sign-off, lane | SIGNOFF PASS | **PASS**, 29 checks | **PASS**, 29 checks | signoff-8, release bars |
| Sign-off, top | SIGNOFF PASS | **PASS**, 31 checks (ECO'd top) | **PASS**, 31 checks | signoff-8, release bars |
| ECO: cells added / removed / resized / moved, nets rerouted | <= 2,000 / 2,500 / 6,500 / 6,500, 12,500 | 1,886 / 2,095 / 5,263 / 5,978, 12,154 | ports, pins and outline kept, no cell moved | signoff-6, signoff-8 |
| Full-band adaptation, 20.3 samples | <= -19 dB | -20.49 dB | same function | lag-sweep-1 |
| Setup, lane / top, SS | >= 0 | +27.6 / +30.2 ps | +12.0 / +21.8 ps | |
| Hold, lane / top, FF | >= 0 | +14.8 / +9.2 ps | +11.2 / +10.3 ps | |
| Flat setup / hold across the hierarchy | >= 0 | +23.4 / +10.1 ps | +10.0 / +10.4 ps | |
| RF-DAC outputs, 270 ps at the lclkN pin, flat | met | setup +32.0, hold +153.8 ps | setup +53.4, hold +132.3 ps | |
| RF-DAC samples per 1,000 lclk cycles | 2000 | 2000 | 2000 | |
| Last half-band to RF-DAC pins | <= 20 lclk cycles | 16 | 16 | signoff-1, CI |
| Bench runs together, lane / top | < 40 s | 0.38 / 12.9 s | 0.39 / 16.6 s | |
| Coverage, lines / branches | >= 90% | lane 100% / 98.8%, top 98.0% / 97.0% | same benches | |
| Mutants caught, all / control | >= 85% / 70% | lane 29 of 30 / 19 of 20, top 28 of 30 / 18 of 20 | same draws | |
| lclk skew in a lane | <= 60 ps | 11.3 ps | 34.7 ps | |
| lclk insertion in the top / divided clocks alone | <= 650 / 765 ps | 200.1 / 200.0 ps | 199.1 / 201.0 ps | |
| bbclk skew / insertion, flat | <= 120 / 650 ps | 27.2 / 279.7 ps | 34.9 / 287.5 ps | |
| Clock slew, top | <= 60 ps | 35.4 ps | 35.5 ps | |
| Idle power, lane / top | <= 15% | 3.93% / 5.94% | 3.12% / 4.84% | |
| Power at TT, lane / top with lanes | | 42.0 / 191.0 mW | 44.9 / 202.8 mW | |
| SLVT share, lane / top | <= 32% | 15.1% / 4.7% | 8.2% / 2.0% | |
| Static IR drop, lane / top / both | <= 0.5 / 2.5 / 3.0% | 0.26 / 2.19 / 2.45% | 0.34 / 2.34 / 2.68% | |
| Die area, lane / top | <= 8,150 / 57,000 um2 | 8,132 / 56,902 um2 | same outline | |
| Outline | about 2.4:1 | 371.0 x 153.4 um, 2.42:1 | same | |
| Lane utilization at the floorplan | 64% | 64% | 64.2% | place-2, signoff-8 |
| Channels between lanes | <= 12 um | 10.0 um | 10.0 um | signoff-1 |
| Routing layers, lane / top | M6 / M7 | M6 / M7 | M6 / M7 | |
| Router and DRC deck violations | 0 | 0 | 0 | |
| Scan chains flushed, lane / top | all | 16 / 72 | 16 / 72 | |
| Control outputs unknown after reset | none | none | none | |
| Own proof of the final netlists | equivalent | equivalent | equivalent | signoff-8, CI |
| Cells after synthesis | about 310,000 | 140,034 | same netlists | |
| Hand-off from an empty build folder, `make check-views` alone | builds; design files equal to the signed-off run's | 868 s, both grades; 46 of 46 views load; every DEF, netlist, SPEF, SDC, LEF and Liberty file equal | | empty-build-2 at 9863c4b |
| CI from an empty build folder | about 30 minutes | 30 minutes (1,803 s), both grades, 40 passed, 1 listed miss | | CI run at 1bb42d1 |

Power and IR drop are estimates through the fakeram macros. The Biella-DTX Release Notes give each
release with its figures before and after, and the run records in `runs/` the detail of each run.

## Status

Every level signs off in both grades at commit a0e1d2e in run signoff-8 (163 minutes, exit 0),
with the release bars, every own check, the grade's hand-off and the load check of both grades'
views. Later commits change documents, run records, the generators of documents and, at 2899fff and
9863c4b, the prerequisites and stage checksums of make targets. The sign-off stands on run
signoff-8 because the design files built at 9863c4b match it: run empty-build-2 ran `make
check-views THREADS=8` once from a fresh clone with an empty build folder, its routed DEFs have
signoff-8's checksums, and every DEF, netlist, SPEF, SDC, LEF and Liberty file it built equals,
byte for byte, the rebuild that had shown them (GDS apart from their time stamps).
`signoff/pending` is empty, and no limit was found to misstate the requirements.

Open, with figure and cause:

* The grade's setup margins are small by design: +10.0 ps flat at the top, +12.0 ps in the lane,
  the recovery stage's 10 ps margin.
* Hold is the smallest margin of both grades: +9.2 ps at release 1.3's top, +11.2 ps and +10.3 ps
  in the grade's lane and top.
* RTL clock gating (up to 1.95 mW of the lane's flop clock power, an estimate), flop drive and
  clock buffer sizes were not tried for power.
* The grade's layout depends on the thread count, so sign-off and CI build it with THREADS=8. Its
  timing is signed off at 1.6 GHz only.
* Six mutant survivors stay with their arguments (lane 9 and 94, top 6, 7, 95 and 110), which rest
  on reading and simulation, not on a proof.
* The benches never run at a bbclk to lclk ratio of exactly 3.0, since an offset keeps the phases
  sweeping.
* Sign-off's RTL comparison of the ECO'd top leaves 56 of 11,697 compare points to random cycles,
  with no difference. The own proofs prove the netlists equal to the patched RTL.
* The top's global route keeps one derated edge one track over, with free tracks (run top-route-7).
* Figures through the fakeram macros (power, IR drop, paths into the RAMs) are estimates, since the
  kit gives those macros one typical view.
* Release 1.0's full-band case stays a listed miss in CI, by design.
* `make power-breakdown-record RUN=run` does not build from an empty build folder: it breaks down
  the power check of a sign-off run, which only `make signoff` writes, and stops with a message
  without those folders.

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's self-test, the sign-off command's function checks and early checks, the flow
of both grades at full size through detailed routing, the routed-level and floorplan checks,
equivalence of the final netlists to the RTL and the own checks. It takes a build folder of its
own and removes it at the end.

The main targets are below. THREADS sets the thread count of every stage (8 for the grade). Each
builds what it reads, from an empty build folder too, except the power breakdown (run record
empty-build-1).

| Target | Does |
|---|---|
| `make signoff RUN=run` | every level of both grades to GDS, the sign-off command with the release bars, the own checks, the grade's hand-off and its generated documents |
| `make handoff`, `make handoff-g1600` | the hand-off views of each grade in `build/handoff/` and `build/handoff/g1600/`: GDS, LEF, Liberty at SS, FF and typical, netlist, SPEF, DEF, both modes' SDC, and the top's RF-DAC timing view |
| `make check-views` | loads every hand-off view of both grades, holds them to the signed-off files, and writes the Hand-off Views document |
| `make generated-docs RUN=run`, `make generated-docs-g1600 RUN=run` | the RF-DAC timing, port slacks and layout tables of each grade |
| `make final-dtx_lane abstract-dtx_lane final-dtx_top eco1 g1600-layout` | the layouts in sign-off's order, without the sign-off runs |
| `make final-checks-dtx_lane`, `final-checks-eco1`, `final-checks-g1600-lane`, `final-checks-g1600-top` | the own checks of one routed level |
| `make power-breakdown-record RUN=run` | the grade's power by group, unit and threshold, from the folders of `make signoff` |

The Biella-DTX Integration Notes, section 14, list every target. The sign-off command runs from
`signoff/`, one configuration for each level and grade (`signoff run signoff/dtx_lane_1600.toml`).

## Documents

In `doc/`:

* Biella-DTX Specification, the plan with its floorplan and clocking.
* Biella-DTX Ports and Registers, what is seen at the ports and registers.
* Biella-DTX Integration Notes, with the hand-off views, constraints, clocks and the grade's
  differences (section 12).
* RF-DAC Output Timing, and RF-DAC Output Timing, 1.6 GHz Grade.
* Port Slacks, Port Slacks, 1.6 GHz Grade, and Hand-off Views (generated).
* Biella-DTX Design Review.
* Biella-DTX Release Notes.

## Tools

The project needs the installed sign-off command `signoff`, OpenROAD-flow-scripts with its ASAP7
platform (`$FLOW_HOME`), OpenROAD and OpenSTA, Yosys with ABC, Verilator, KLayout, Python 3 with
NumPy, and the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`,
which also says which tool runs each step.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL: `common/` wrappers, `lane/`, `top/`, and `macros/` models of the RAMs for simulation |
| `model/` | bit-exact reference model, its self-test and the convergence check |
| `tb/`, `tests/` | the two testbenches, vectors with their generators, and benches of the own checks |
| `constraints/` | SDC of each level and mode, and the additions for flat timing |
| `eco/` | the ECO of release 1.1 on release 1.0's top: patches and make rules |
| `flow/`, `tools/` | layout settings and scripts of both grades, and the tool bindings |
| `signoff/`, `designs/` | sign-off configurations, the specification's limits and the pending list |
| `scripts/` | the project's own checks, generators of documents, and CI |
| `doc/` | the documents above and their pictures |
| `runs/` | run table, sign-off figures and a record of each run |
