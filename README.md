# Biella-DTX

Biella-DTX is the digital quadrature-polar RF-DAC modulator of a four-chain handset transmitter, in
ASAP7. Each chain has one lane (`dtx_lane`, hardened once and placed four times along the south
edge) that takes 16+16-bit baseband I/Q on AXI4-Stream, interpolates by 12 and drives its RF-DAC
with two samples per lclk cycle: 2.949 GS/s at 1.47456 GHz, or 3.2 GS/s in the 1.6 GHz grade. For
every sample the lane forms the squared envelope, reads and interpolates the AM-AM/AM-PM gain of
its sector and bin, multiplies, and maps the result onto the two adjacent of eight LO phases with
two amplitude weights. The top (`dtx_top`) holds the four lanes, the APB registers and the
adaptation engine (captures, time alignment, loop-gain estimate, per-bin LMS and table update).

<img src="doc/images/dtx_top_units.png" width="600" alt="dtx_top of release 1.4 by unit">

The routed top of release 1.4 (371.0 x 153.4 um, run signoff-9) by unit: the four lanes along the
south edge in chain order, and the top's band with its RAMs along the north edge.

## Targets and results

Release 2.2 is signed off: release 1.4 at lclk 1.47456 GHz and the 1.6 GHz grade, both levels of
each, laid out again from one repaired RTL. Every figure comes from run signoff-9 in one clone at
commits 7cbad59 to eaa22da (run record signoff-9), unless the Run column names another run.

| Target | Limit | Release 1.4, 678.168 ps | 1.6 GHz grade, 625 ps | Run |
|---|---|---|---|---|
| Sign-off, lane | SIGNOFF PASS | **PASS**, 29 checks | **PASS**, 29 checks | signoff-9, release bars |
| Sign-off, top | SIGNOFF PASS | **PASS**, 31 checks (ECO'd top) | **PASS**, 31 checks | signoff-9, release bars |
| Sign-off, release 1.0's top (the ECO's start) | SIGNOFF PASS | **PASS**, 30 checks | | signoff-10, release bars |
| One `make signoff`, fresh clone, no RUN or THREADS given | no stop | no stop through the five runs, the own checks of all five levels, the STATUS check and three of four shift coverages; the rest was still running when recorded | | signoff-10 at 6da3fc1 |
| ECO: cells added / removed / resized / moved, nets rerouted | <= 3,200 / 4,600 / 6,500 / 6,500, 14,000 | 2,756 / 4,019 / 4,426 / 4,867, 12,680 | ports, pins and outline kept; 1,368 resized, 109 moved | |
| Full-band adaptation, 20.3 samples | <= -19 dB | -20.49 dB | same function | lag-sweep-1 |
| Setup, lane / top, SS | >= 0 | +24.5 / +23.2 ps | +12.5 / +30.1 ps | |
| Hold, lane / top, FF | >= 0 | +15.1 / +6.9 ps | +15.2 / +7.2 ps | |
| Flat setup / hold across the hierarchy | >= 0 | +22.3 / +7.0 ps | +10.1 / +7.4 ps | |
| RF-DAC outputs, 270 ps at the lclkN pin, flat | met | setup +24.4, hold +147.2 ps | setup +50.0, hold +131.5 ps | |
| RF-DAC samples per 1,000 lclk cycles | 2000 | 2000 | 2000 | |
| Last half-band to RF-DAC pins | <= 20 lclk cycles | 16 | 16 | CI |
| Bench runs together, lane / top | < 40 s | 0.52 / 18.2 s | 0.61 / 16.9 s | |
| Coverage, lines / branches | >= 90% | lane 100% / 98.8%, top 98.1% / 97.1% | same benches | |
| Mutants caught, all / control | >= 85% / 70% | lane 29 of 30 / 19 of 20, top 28 of 30 / 18 of 20 | same draws | |
| Mutants caught, release 1.0's top | >= 85% / 70% | 27 of 30 / 17 of 20 | | signoff-10 |
| lclk skew in a lane | <= 60 ps | 8.3 ps | 29.8 ps | |
| lclk insertion in the top / divided clocks alone | <= 650 / 765 ps | 190.7 / 186.9 ps | 194.7 / 196.3 ps | |
| bbclk skew / insertion, flat | <= 120 / 650 ps | 30.5 / 327.1 ps | 28.0 / 327.3 ps | |
| Clock slew, top | <= 60 ps | 36.9 ps | 36.9 ps | |
| Idle power, lane / top | <= 15% | 4.68% / 7.00% | 3.57% / 5.47% | |
| Power at TT, lane / top with lanes | | 42.5 / 192.7 mW | 45.5 / 204.9 mW | |
| SLVT share, lane / top | <= 32% | 15.7% / 3.3% | 8.9% / 1.5% | |
| Static IR drop, lane / top / both | <= 0.5 / 2.5 / 3.0% | 0.28 / 2.21 / 2.49% | 0.34 / 2.37 / 2.71% | |
| Die area, lane / top | <= 8,150 / 57,000 um2 | 8,132 / 56,902 um2 | same outline | |
| Outline | about 2.4:1 | 371.0 x 153.4 um, 2.42:1 | same | |
| Lane utilization at the floorplan | 64% | outline sized for 64% (release 1.0's netlist), 71.4% placed | same outline | |
| Channels between lanes | <= 12 um | 10.0 um | 10.0 um | signoff-1 |
| Routing layers, lane / top | M6 / M7 | M6 / M7 | M6 / M7 | |
| Router and DRC deck violations | 0 | 0 | 0 | |
| Scan chains flushed, lane / top | all | 16 / 72 | 16 / 72 | |
| Control outputs unknown after reset | none | none | none | |
| Own proof of the final netlists | equivalent | equivalent | equivalent | |
| STATUS read coherently, synchronizer resolving late | every read | 8 of 8 runs | same RTL | signoff-9, CI |
| Registers timed in shift, routed levels | all | all (lane and top) | all (lane and top) | signoff-9, CI |
| Cells after synthesis | about 310,000 | 139,490 | same netlists | |
| Hand-off views load, signed-off files equal | all | 46 of 46 views, 26 of 26 files, both grades | | signoff-9 |
| CI from an empty build folder | about 30 minutes | 34 minutes (2,042 s), both grades, 43 passed, 1 listed miss | | CI run at 9950d9e |

Power and IR drop are estimates through the fakeram macros. The Biella-DTX Release Notes give each
release with its figures before and after, and the run records in `runs/` the detail of each run.

## Status

Every level signs off in both grades in run signoff-9, with the release bars, every own check, the
grade's hand-off and the load check of both grades' views. The run did not go through in one `make
signoff`: it stopped at the ECO'd top's goals for the size of the ECO, which were set again from
this ECO's counts at 8b188da, and the load check's reading of the shift SDC was mended at 3108426.
The rest of `make signoff` then ran in the same clone on the same layouts (run record signoff-9).
Run signoff-10 repeated it at 6da3fc1 in one `make signoff` from a fresh clone with an empty build
folder and neither RUN nor THREADS given. Without a stop, it gave the same verdicts and figures,
signed off release 1.0's top, the ECO's start, as well, and passed the own checks of all five
levels and the STATUS check. The shift coverage of the grade's top and the grade's documents were
still running when its run record was written (run record signoff-10).
`signoff/pending` is empty, and no limit was found to misstate the requirements.

Open, with figure and cause:

* Hold is the smallest margin of both grades: +6.9 ps at release 1.4's top and +7.2 ps at the
  grade's, +7.0 and +7.4 ps flat, all on bbclk at FF.
* The grade's setup margins are small by design: +10.1 ps flat at the top, +12.5 ps in the lane,
  the recovery stage's 10 ps margin.
* The ECO's goals were raised in this release from 2,000 / 2,500 / 12,500 to 3,200 / 4,600 /
  14,000 cells added, removed and nets rerouted, because the ECO now starts from the repaired
  top's database, whose repair put more of the flow's cells on the aligner's nets.
* A `bbrst_n` pulse that only some synchronizers would see cannot be shown in simulation without
  delays; the repair removes the extra samplers, and no test reaches that case. The STATUS check
  samples every second pclk cycle on runs of chain 1 with signal.
* The lanes' `bbrst_n` now comes from the top's synchronizer, and the lane's view has no hold arc
  at that pin, so that path's hold is timed only flat.
* RTL clock gating (up to 1.95 mW of the lane's flop clock power, an estimate), flop drive and
  clock buffer sizes were not tried for power.
* The grade's layout depends on the thread count, so sign-off and CI build it with THREADS=8. Its
  timing is signed off at 1.6 GHz only.
* Six mutant survivors stay with their arguments (lane 9 and 94, top 6, 7, 96 and 109, the last
  two release 2.1's 95 and 110 renumbered), which rest on reading and simulation, not on a proof.
  Release 1.0's top leaves two more in its aligner, which the ECO replaces: 91 (run record
  mutants-1) and 0, argued by reading alone to be equivalent (run record signoff-10).
* The benches never run at a bbclk to lclk ratio of exactly 3.0, since an offset keeps the phases
  sweeping.
* Sign-off's RTL comparison of the ECO'd top leaves 55 of 11,805 compare points to random cycles, with no
  difference. The own proofs prove the netlists equal to the patched RTL.
* Figures through the fakeram macros (power, IR drop, paths into the RAMs) are estimates, since the
  kit gives those macros one typical view.
* Release 1.0's full-band case stays a listed miss in CI, by design.
* `make power-breakdown-record RUN=run` does not build from an empty build folder, and was not run
  for signoff-9. `make check-views` from an empty build folder was shown for release 2.1 (run
  empty-build-2) and not repeated.

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's self-test, the sign-off command's function checks and early checks, the flow
of both grades at full size through detailed routing, the routed-level and floorplan checks,
equivalence of the final netlists to the RTL and the own checks. It takes a build folder of its
own and removes it at the end.

The main targets are below. THREADS sets the thread count of every stage. The grade is always built
with 8, and `make signoff` takes 8 for every level unless THREADS is given. Each target builds what
it reads, from an empty build folder too, except the power breakdown (run record empty-build-1).

| Target | Does |
|---|---|
| `make signoff` | every level of both grades to GDS at eight threads, the sign-off command with the release bars, the own checks, the grade's hand-off and its generated documents in `build/doc/`, under the run name `local-<commit>` |
| `make signoff RUN=run` | the same, with the grade's generated documents in `doc/` under the run's name |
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
| `eco/` | the ECO of the aligner on the top without it: patches and make rules |
| `flow/`, `tools/` | layout settings and scripts of both grades, and the tool bindings |
| `signoff/`, `designs/` | sign-off configurations, the specification's limits and the pending list |
| `scripts/` | the project's own checks, generators of documents, and CI |
| `doc/` | the documents above and their pictures |
| `runs/` | run table, sign-off figures and a record of each run |
